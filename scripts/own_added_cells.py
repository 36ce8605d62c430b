import argparse
import re
import sys


def limit(text):
    if text.strip() == "":
        raise argparse.ArgumentTypeError("no target set for this level")
    return int(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", required=True, help="a level's count from scripts/added_cells.py")
    parser.add_argument("--hold-max", type=limit, required=True)
    parser.add_argument("--sram-hold-max", type=limit, required=True)
    parser.add_argument("--scan-hold-max", type=limit, required=True)
    try:
        args = parser.parse_args()
    except SystemExit:
        print("own-added-cells: FAIL, the targets or the count are not given")
        return 1

    try:
        text = open(args.count).read()
    except OSError as error:
        print(f"own-added-cells: FAIL, cannot read {args.count}: {error}")
        return 1

    # A count that failed its own checks is judged on nothing.
    failures = re.findall(r"^FAIL  (.*)$", text, re.M)
    if failures or not re.search(r"^PASS  \S+: ", text, re.M):
        print(f"own-added-cells: FAIL, the count in {args.count} did not pass"
              + (f" ({failures[0]})" if failures else ""))
        return 1
    hold = re.search(r"^hold and delay cells: (\d+) \((.*)\)$", text, re.M)
    clock = re.search(r"^SRAM clock cells on the core_clk root net: (\d+) of (\d+)(?: \((.*)\))?$", text, re.M)
    if not hold or not clock:
        print(f"own-added-cells: FAIL, no hold cell or SRAM clock figures in {args.count}")
        return 1
    served = {label: int(count) for label, count in re.findall(r"([a-zA-Z -]+?) (\d+)(?:, |$)", hold.group(2))}
    if "SRAM read data" not in served or "scan-in paths" not in served:
        print(f"own-added-cells: FAIL, unread hold cell figures: {hold.group(0)}")
        return 1

    rows = [("hold and delay cells", int(hold.group(1)), args.hold_max),
            ("hold and delay cells on SRAM read data", served["SRAM read data"], args.sram_hold_max),
            ("hold and delay cells on scan-in paths", served["scan-in paths"], args.scan_hold_max)]
    status = 0
    for label, value, most in rows:
        verdict = "PASS" if value <= most else "FAIL"
        status |= verdict == "FAIL"
        print(f"own-added-cells: {verdict}, {label} {value}, at most {most}")
    on_root = int(clock.group(1))
    verdict = "PASS" if on_root == 0 else "FAIL"
    status |= verdict == "FAIL"
    print(f"own-added-cells: {verdict}, {on_root} of {clock.group(2)} SRAM clock cells on the core_clk root net"
          + (f" ({clock.group(3)})" if clock.group(3) else "") + ", none allowed")
    return status


if __name__ == "__main__":
    sys.exit(main())
