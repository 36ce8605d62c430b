#!/usr/bin/env python3
"""Puts the wiring of the routed nets from a scratch DEF into the edited DEF."""
import argparse
import re
import sys


def net_entries(lines, start, end):
    """Net name to (first line, last line) over the NETS section."""
    entries = {}
    index = start
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def nets_section(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    return start + 1, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    names = [line.strip() for line in open(options.nets) if line.strip()]
    edited = open(options.edited).read().split("\n")
    scratch = open(options.scratch).read().split("\n")
    edited_entries = net_entries(edited, *nets_section(edited))
    scratch_entries = net_entries(scratch, *nets_section(scratch))

    def_names = {}
    for name in edited_entries:
        def_names[name.replace("\\", "")] = name
    replacement = {}
    for name in names:
        key = def_names.get(name.replace("\\", ""))
        if key is None or key not in scratch_entries:
            sys.exit(f"eco splice: net {name} is missing from a DEF")
        first, last = scratch_entries[key]
        replacement[edited_entries[key][0]] = (edited_entries[key][1], scratch[first:last + 1])

    output = []
    index = 0
    while index < len(edited):
        if index in replacement:
            last, lines = replacement[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(edited[index])
            index += 1
    open(options.out, "w").write("\n".join(output))
    unrouted = [name for name in names if "+ ROUTED" not in "".join(scratch[scratch_entries[def_names[name.replace('\\', '')]][0]:scratch_entries[def_names[name.replace('\\', '')]][1] + 1])]
    print(f"eco splice: {len(replacement)} nets spliced, {len(unrouted)} without wiring")
    for name in unrouted:
        print(f"eco splice: no wiring for {name}")


if __name__ == "__main__":
    main()
