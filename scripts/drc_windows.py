#!/usr/bin/env python3
# Distinct DRC windows over several sign-off draws of one layout. A window
# is known by the count and extent of its shapes on every layer, so two
# draws of the same window on the same layout match.
import argparse
import pathlib
import sys

import klayout.db as db


def signature(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    shapes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        info = layout.get_info(index)
        box = region.bbox()
        shapes.append((info.layer, info.datatype, region.count(), box.left, box.bottom, box.right, box.top))
    if not shapes:
        sys.exit(f"drc_windows: {path} holds no shapes")
    return tuple(sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description="Count distinct DRC windows over sign-off draws")
    parser.add_argument("folders", nargs="+", type=pathlib.Path, help="drc folders of sign-off runs")
    args = parser.parse_args()
    seen = {}
    drawn = 0
    for folder in args.folders:
        windows = sorted(folder.glob("window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: no window in {folder}")
        fresh = 0
        for window in windows:
            key = signature(window)
            drawn += 1
            if key not in seen:
                seen[key] = window
                fresh += 1
        print(f"{folder}: {len(windows)} windows, {fresh} not drawn before")
    print(f"{drawn} windows drawn, {len(seen)} distinct")


if __name__ == "__main__":
    main()
