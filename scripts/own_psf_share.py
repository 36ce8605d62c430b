import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist  # noqa: E402

NUMBER = r"(-?\d+(?:\.\d+)?)"


class MeasureError(Exception):
    pass


def lef_sizes(paths):
    """Width and height in um of every site and macro in the LEFs."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("SITE", "MACRO"):
                    name = words[1]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                    name = None
    return sizes


def def_outline(path, sizes):
    """Die area and core area (the rows' bounding box) of a DEF, in um2."""
    units = None
    die = None
    low_x = low_y = high_x = high_y = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                continue
            match = re.match(rf"DIEAREA \( {NUMBER} {NUMBER} \) \( {NUMBER} {NUMBER} \) ;", line)
            if match:
                die = [float(value) for value in match.groups()]
                continue
            if line.startswith("DIEAREA"):
                raise MeasureError(f"{path}: a die outline that is not a rectangle")
            if line.startswith("ROW "):
                match = re.match(rf"ROW \S+ (\S+) {NUMBER} {NUMBER} \S+ DO (\d+) BY (\d+) "
                                 rf"STEP {NUMBER} {NUMBER} ;", line)
                if not match or match.group(1) not in sizes:
                    raise MeasureError(f"{path}: cannot read row '{line.strip()}'")
                site_width, site_height = sizes[match.group(1)]
                x, y = float(match.group(2)), float(match.group(3))
                columns, rows = int(match.group(4)), int(match.group(5))
                step_x, step_y = float(match.group(6)), float(match.group(7))
                right = x + (columns - 1) * step_x + site_width * units
                top = y + (rows - 1) * step_y + site_height * units
                low_x = x if low_x is None else min(low_x, x)
                low_y = y if low_y is None else min(low_y, y)
                high_x = right if high_x is None else max(high_x, right)
                high_y = top if high_y is None else max(high_y, top)
    if units is None or die is None:
        raise MeasureError(f"{path}: no units or die area")
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    core_area = None
    if low_x is not None:
        core_area = (high_x - low_x) * (high_y - low_y) / units ** 2
    return die_area, core_area


def cells(path, top, sizes):
    modules = own_netlist.read(path)
    if top not in modules:
        raise MeasureError(f"{path} defines no {top}")
    found = own_netlist.standard_cells(modules[top])
    missing = {instance.cell for instance, _ in found if instance.cell not in sizes}
    if missing:
        raise MeasureError(f"no LEF size for {', '.join(sorted(missing))}")
    area = sum(sizes[instance.cell][0] * sizes[instance.cell][1] for instance, _ in found)
    return len(found), area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--psf-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--psf-netlist", required=True)
    parser.add_argument("--top-cell", default="ucid_top")
    parser.add_argument("--psf-cell", default="ucid_psf")
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lefs)
        _, core = def_outline(args.top_def, sizes)
        footprint, _ = def_outline(args.psf_def, sizes)
        if not core:
            raise MeasureError(f"{args.top_def}: no rows")
        top_cells, top_area = cells(args.top_netlist, args.top_cell, sizes)
        psf_cells, psf_area = cells(args.psf_netlist, args.psf_cell, sizes)
    except (OSError, MeasureError, own_netlist.NetlistError) as error:
        print(f"own-psf-share: FAIL, cannot measure: {error}")
        return 1

    all_cells = top_cells + psf_cells
    all_area = top_area + psf_area
    print(f"partition footprint {footprint:.0f} um2, top core {core:.0f} um2")
    print(f"standard cells: {psf_cells} in the partition, {top_cells} at the top "
          f"({psf_area:.0f} and {top_area:.0f} um2)")
    print(f"own-psf-share: PASS, footprint {100 * footprint / core:.1f}% of the core, "
          f"cells {100 * psf_cells / all_cells:.1f}% of {all_cells}, "
          f"cell area {100 * psf_area / all_area:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
