#!/usr/bin/env python3
"""Gives a patched synthesis's registers the names that the layout's registers have."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z0-9_]+)\s+\\(\S+)\s+\(", re.M)


def base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    flops = ("DFF", "SDF")
    layout = {}
    for _, master, name in INSTANCE.findall(open(options.layout).read()):
        if master.startswith(flops):
            layout[base(name)] = name
    text = open(options.synth).read()
    renamed = 0
    kept = 0

    def rename(match):
        nonlocal renamed, kept
        indent, master, name = match.groups()
        if not master.startswith(flops):
            return match.group(0)
        target = layout.get(base(name))
        if target is None:
            kept += 1
            return match.group(0)
        if target != name:
            renamed += 1
        return f"{indent}{master} \\{target}  ("

    text = INSTANCE.sub(rename, text)
    if not layout:
        sys.exit("eco register names: the layout's netlist has no register")
    open(options.out, "w").write(text)
    print(f"eco register names: {renamed} registers renamed to the layout's names, {kept} new")


if __name__ == "__main__":
    main()
