#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BUMP_PITCH = 25.0
BUMP_SIZE = 16.0
POINT_STEP = 6.0


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    straps = {"VDD": [], "VSS": []}
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for x0, y0, x1, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            if x0 == x1:
                straps[net].append(int(x0) / units)
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    return units, die, straps, components


def partition_pins(lef_path, cell):
    text = pathlib.Path(lef_path).read_text()
    macro = re.search(rf"^MACRO {cell}\b.*?^END {cell}\b", text, re.M | re.S).group(0)
    pins = {}
    for net in ("VDD", "VSS"):
        body = re.search(rf"PIN {net}\b.*?END {net}\b", macro, re.S).group(0)
        rows = set()
        for layer_block in re.split(r"LAYER ", body)[1:]:
            if not layer_block.startswith("M8"):
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", layer_block):
                rows.add(round((float(y0) + float(y1)) / 2, 3))
        pins[net] = sorted(rows)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", macro).groups()
    return pins, float(size[0]), float(size[1])


def top_sources(die, straps):
    x_low, y_low, x_high, y_high = die
    centre_x = (x_low + x_high) / 2
    centre_y = (y_low + y_high) / 2
    half = BUMP_SIZE / 2
    reach_x = int((x_high - x_low) / 2 // BUMP_PITCH) + 1
    reach_y = int((y_high - y_low) / 2 // BUMP_PITCH) + 1
    sources = {"VDD": [], "VSS": []}
    for i in range(-reach_x, reach_x + 1):
        for j in range(-reach_y, reach_y + 1):
            bump_x = centre_x + i * BUMP_PITCH
            bump_y = centre_y + j * BUMP_PITCH
            if bump_x - half < x_low or bump_x + half > x_high or bump_y - half < y_low or bump_y + half > y_high:
                continue
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            for strap in straps[net]:
                if abs(strap - bump_x) <= half:
                    for step in (-POINT_STEP, 0.0, POINT_STEP):
                        sources[net].append((strap, bump_y + step))
    return sources


def psf_sources(straps, origin, size, pins):
    origin_x, origin_y = origin
    width, _ = size
    sources = {"VDD": [], "VSS": []}
    for net in sources:
        for strap in straps[net]:
            local_x = strap - origin_x
            if 0 < local_x < width:
                for row in pins[net]:
                    sources[net].append((local_x, row))
    return sources


def toml_lines(layer, sources):
    lines = []
    for net in ("VDD", "VSS"):
        points = sorted(set((round(x, 3), round(y, 3)) for x, y in sources[net]))
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 4])
            lines.append(f"    {row},")
        lines.append("]")
    return lines


def replace_sources(config, lines, marker):
    text = pathlib.Path(config).read_text().splitlines()
    if marker not in text:
        raise SystemExit(f"power_sources: no line '{marker}' in {config}")
    start = text.index(marker) + 1
    end = start
    while end < len(text) and (text[end].startswith("sources.") or text[end].startswith("    [")
                               or text[end] == "]"):
        end += 1
    text[start:end] = lines
    pathlib.Path(config).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's layout")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-cell", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--partition-config", required=True)
    args = parser.parse_args()

    units, die, straps, components = read_def(args.def_file)
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"power_sources: no M9 straps of both nets in {args.def_file}")
    found = re.search(rf"- \S+ {args.partition_cell} \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) N ;", components)
    if not found:
        sys.exit(f"power_sources: no {args.partition_cell} placed R0 in {args.def_file}")
    origin = (int(found.group(1)) / units, int(found.group(2)) / units)
    pins, width, height = partition_pins(args.partition_lef, args.partition_cell)

    marker = "# SOURCES (scripts/power_sources.py)"
    top = top_sources(die, straps)
    psf = psf_sources(straps, origin, (width, height), pins)
    for net in ("VDD", "VSS"):
        if not top[net] or not psf[net]:
            sys.exit(f"power_sources: no {net} source found")
    replace_sources(args.top_config, toml_lines("M9", top), marker)
    replace_sources(args.partition_config, toml_lines("M8", psf), marker)
    print("power_sources: top %d VDD and %d VSS points, partition %d VDD and %d VSS points" % (
        len(top["VDD"]), len(top["VSS"]), len(psf["VDD"]), len(psf["VSS"])))


if __name__ == "__main__":
    main()
