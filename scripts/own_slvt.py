import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("netlists", nargs="+", help="one netlist a level, each module counted once")
    args = parser.parse_args()

    counts = collections.Counter()
    for path in args.netlists:
        try:
            modules = own_netlist.read(path)
        except (OSError, own_netlist.NetlistError) as error:
            print(f"own-slvt: FAIL, cannot read {path}: {error}")
            return 1
        for module in modules.values():
            level = collections.Counter(flavour for _, flavour in own_netlist.standard_cells(module))
            print(f"{module.name}: {sum(level.values())} cells, "
                  f"{level['R']} RVT, {level['L']} LVT, {level['SL']} SLVT")
            counts += level

    total = sum(counts.values())
    if total == 0:
        print("own-slvt: FAIL, no standard cell found")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"own-slvt: {verdict}, SLVT {share:.1f}% of {total} cells "
          f"({counts['SL']} SLVT, limit {args.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
