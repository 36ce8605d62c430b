#!/usr/bin/env python3
"""Arcs and pin loads that differ between two Liberty views of one block."""
import argparse
import re
import sys


def read_liberty(path):
    """(pin, related pin, timing type, table) to values, and pin to capacitance."""
    tables = {}
    loads = {}
    pin = related = kind = table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin, pin_depth = match.group(1), depth
        elif re.match(r"timing\(\)\s*\{", text):
            related, kind, timing_depth = "", "", depth
        elif pin and timing_depth is not None and re.match(r"(\w+)\([^)]*\)\s*\{", text):
            table, table_depth = re.match(r"(\w+)\(", text).group(1), depth
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            kind = match.group(1)
        match = re.match(r"capacitance\s*:\s*([-\d.]+)", text)
        if match and pin and timing_depth is None:
            loads[pin] = float(match.group(1))
        match = re.match(r'values\("([^)]*)"\)', text)
        if match and table:
            values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(1))]
            tables[(pin, related, kind, table)] = values
        depth += text.count("{") - text.count("}")
        if table and depth <= table_depth:
            table = None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin and depth <= pin_depth:
            pin = None
    return tables, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=0.05)
    parser.add_argument("--tolerance-ff", type=float, default=0.001)
    options = parser.parse_args()

    before, before_loads = read_liberty(options.before)
    after, after_loads = read_liberty(options.after)
    if not before or not after:
        sys.exit("lib compare: FAIL, a view holds no timing table")
    changed = 0
    for key in sorted(set(before) | set(after)):
        pin, related, kind, table = key
        if key not in before or key not in after:
            print(f"{'added' if key in after else 'removed'}  {pin} from {related or '-'} {kind} {table}")
            changed += 1
            continue
        old, new = before[key], after[key]
        if len(old) != len(new):
            print(f"resized  {pin} from {related or '-'} {kind} {table}")
            changed += 1
            continue
        worst = max(range(len(old)), key=lambda index: abs(new[index] - old[index]))
        if abs(new[worst] - old[worst]) > options.tolerance_ps:
            print(f"arc  {pin} from {related or '-'} {kind} {table}: {old[worst]:.2f} -> {new[worst]:.2f} ps "
                  f"({new[worst] - old[worst]:+.2f}) at entry {worst}")
            changed += 1
    for pin in sorted(set(before_loads) | set(after_loads)):
        old, new = before_loads.get(pin), after_loads.get(pin)
        if old is None or new is None or abs(new - old) > options.tolerance_ff:
            print(f"load  {pin}: {old} -> {new} fF")
            changed += 1
    print(f"lib compare: {changed} arcs and loads differ of {len(after)} tables and {len(after_loads)} pins")


if __name__ == "__main__":
    main()
