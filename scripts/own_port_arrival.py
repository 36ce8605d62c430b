import argparse
import re
import sys


def mean_arrival(path, corner):
    pattern = re.compile(rf"^FIGURE {corner} core_clk\s+mean port register arrival (-?[\d.]+) ps over (\d+) pins$")
    found = [pattern.match(line) for line in open(path)]
    found = [match for match in found if match]
    if len(found) != 1:
        raise ValueError(f"{path} has {len(found)} mean port register arrivals of core_clk at {corner}")
    return float(found[0].group(1)), int(found[0].group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True, help="clock figures at SS")
    parser.add_argument("--ff", required=True, help="clock figures at FF")
    parser.add_argument("--ss-ps", type=float, required=True, help="the reference mean at SS")
    parser.add_argument("--ff-ps", type=float, required=True, help="the reference mean at FF")
    parser.add_argument("--within-ps", type=float, required=True)
    parser.add_argument("--reference", default="release 1.2")
    args = parser.parse_args()

    status = 0
    for corner, path, reference in (("ss", args.ss, args.ss_ps), ("ff", args.ff, args.ff_ps)):
        try:
            mean, pins = mean_arrival(path, corner)
        except (OSError, ValueError) as error:
            print(f"own-port-arrival: FAIL, {error}")
            status = 1
            continue
        difference = mean - reference
        verdict = "PASS" if abs(difference) <= args.within_ps else "FAIL"
        status |= verdict == "FAIL"
        print(f"own-port-arrival: {verdict}, {corner} mean core_clk arrival {mean:.1f} ps at {pins} port registers, "
              f"{difference:+.1f} ps against {args.reference}'s {reference:.1f} ps, within {args.within_ps:g} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
