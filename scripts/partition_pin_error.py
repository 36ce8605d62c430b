#!/usr/bin/env python3
"""Compare the partition's input pins' setup slack from its view and flat.

An analysis behind the threshold recovery's margin (flow/ucid8b/recover.tcl),
on the two files that scripts/partition_pin_slack.tcl writes. Prints, for
bands of the pin's slew, how much better the view reads each pin than flat
timing, and the worst pins. Fails on a file it cannot read in full.
"""
import argparse
import statistics
import sys


def read(path, fields):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[1] == "none":
                pins[words[0]] = None
                continue
            if len(words) != fields:
                sys.exit(f"partition-pin-error: {path}:{number}: cannot read '{line.strip()}'")
            try:
                pins[words[0]] = [float(word) for word in words[1:]]
            except ValueError:
                sys.exit(f"partition-pin-error: {path}:{number}: cannot read '{line.strip()}'")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--band", type=float, default=25.0)
    args = parser.parse_args()
    view = read(args.view, 3)
    flat = read(args.flat, 2)
    rows = []
    untimed = 0
    for pin, entry in view.items():
        if pin not in flat:
            # The view lists the supply pins too, which carry no path.
            if entry is None:
                untimed += 1
                continue
            sys.exit(f"partition-pin-error: {pin} is timed in the view and missing flat")
        if entry is None or flat[pin] is None or abs(entry[0]) > 1e20 or abs(flat[pin][0]) > 1e20:
            untimed += 1
            continue
        view_slack, slew = entry
        rows.append((view_slack - flat[pin][0], view_slack, flat[pin][0], slew, pin))
    if not rows:
        sys.exit("partition-pin-error: no pin timed in both files")
    print(f"pins timed in both: {len(rows)}, untimed in either: {untimed}; the view reads them {min(r[0] for r in rows):.1f} to "
          f"{max(r[0] for r in rows):.1f} ps better than flat (median {statistics.median(r[0] for r in rows):.1f})")
    print(f"worst slack: view {min(r[1] for r in rows):.1f} ps, flat {min(r[2] for r in rows):.1f} ps")
    bands = {}
    for row in rows:
        bands.setdefault(int(row[3] // args.band), []).append(row[0])
    print("slew band (ps)   pins   worst   median  (view minus flat, ps)")
    for band in sorted(bands):
        values = bands[band]
        print(f"{band * args.band:5.0f} to {(band + 1) * args.band:5.0f}  {len(values):5d}  {max(values):6.1f}  "
              f"{statistics.median(values):6.1f}")
    print("worst pins:")
    for row in sorted(rows, reverse=True)[:5]:
        print(f"  {row[4]}  view {row[1]:.1f}  flat {row[2]:.1f}  slew {row[3]:.1f}  difference {row[0]:.1f}")


if __name__ == "__main__":
    main()
