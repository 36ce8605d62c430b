import argparse
import pathlib
import re
import sys

CHUNK = re.compile(r"^(primitive|module)\s+(\S+?)\s*[(;].*?^end\1\b", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--clock-to-q-ns", type=float, default=0.01)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) < 5:
        sys.exit(f"own_cells: found {len(sources)} model files in {folder}, expected 5")
    sources.append(folder / "empty.v")

    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in CHUNK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0))
    if not modules:
        sys.exit("own_cells: no cell model read")

    # Every flop and latch gets a small clock-to-output delay, so that a
    # register whose clock passes more zero-delay buffers than its driver's
    # cannot take the new value at the same edge. Without their specify
    # blocks the models have no delay at all.
    delayed = 0
    cells = []
    for name, text in sorted(modules.items()):
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            text, count = FLOP_OUTPUT.subn(
                rf"\1buf #({args.clock_to_q_ns}) (\2, \3);", text)
            if count != 1:
                sys.exit(f"own_cells: no output buffer found in {name}")
            delayed += 1
        cells.append((name, text))

    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives.values()
    for flavour in FLAVOURS:
        for name, text in cells:
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[: -len("R")] + flavour
            lines.append("`celldefine")
            lines.append(text.replace(name, renamed, 1))
            lines.append("`endcelldefine")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"own_cells: {len(cells)} cells in {len(FLAVOURS)} flavours, "
          f"{delayed} registers delayed by {args.clock_to_q_ns} ns")


if __name__ == "__main__":
    main()
