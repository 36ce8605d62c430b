#!/usr/bin/env python3
"""SRAM clock advance at FF of every macro in a final layout's report."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the final stage's SRAM clock report")
    parser.add_argument("--netlist", required=True, help="final netlist, for the macro count")
    parser.add_argument("--master", default="fakeram7_64x256")
    parser.add_argument("--min-ps", type=float, required=True)
    options = parser.parse_args()

    macros = re.findall(rf"^\s*{re.escape(options.master)}\s+\\?(\S+)", open(options.netlist).read(), re.M)
    advances = {}
    for line in open(options.report):
        if not line.strip():
            continue
        match = re.match(r"^(\S+)\s+registers\s+([\d.]+) ps, SRAM\s+([\d.]+) ps, advance\s+(-?[\d.]+) ps at FF", line)
        if not match:
            sys.exit(f"FAIL  unread line in {options.report}: {line.strip()}")
        advances[match.group(1)] = float(match.group(4))
    missing = [name for name in macros if name not in advances]
    short = {name: value for name, value in advances.items() if value < options.min_ps}
    for name, value in sorted(advances.items()):
        print(f"      {name} {value:.1f} ps")
    if not macros or missing or short:
        if not macros:
            print(f"FAIL  no {options.master} in {options.netlist}")
        for name in missing:
            print(f"FAIL  no advance reported for {name}")
        for name, value in sorted(short.items()):
            print(f"FAIL  {name} leads its registers by {value:.1f} ps, under {options.min_ps:.0f} ps")
        sys.exit(1)
    print(f"PASS  SRAM clock advance {min(advances.values()):.1f} to {max(advances.values()):.1f} ps at FF "
          f"on {len(macros)} of {len(macros)} macros, at least {options.min_ps:.0f} ps")


if __name__ == "__main__":
    main()
