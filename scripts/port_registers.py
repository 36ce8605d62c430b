#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

# PORT GROUPS
# Scan and test ports reach every flop, so they are left out.
GROUPS = [
    ("s_desc", "west", r"s_desc_"),
    ("s_llr", "west", r"s_llr_"),
    ("m_res", "east", r"m_res_"),
    ("apb", "east", r"apb_(?!clk|rst_n)"),
    ("reset", "south", r"core_rst_n$"),
]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def is_flop(master):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master))


def parse(path):
    comps = {}
    pins = {}
    nets = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    for block in re.finditer(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M):
        for m in re.finditer(r"- (\S+) (\S+)[^;]*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block.group(1)):
            comps[m.group(1)] = (m.group(2), int(m.group(3)) / units, int(m.group(4)) / units)
    for block in re.finditer(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M):
        for entry in block.group(1).split(";")[:-1]:
            m = re.search(r"- (\S+) \+ NET (\S+)", entry)
            p = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if m and p and "USE POWER" not in entry and "USE GROUND" not in entry:
                pins[m.group(1)] = (int(p.group(1)) / units, int(p.group(2)) / units)
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body or not comps or not pins:
        sys.exit("port_registers: no COMPONENTS, PINS or NETS section in " + path)
    for entry in body.group(1).split(";"):
        m = re.search(r"- (\S+)", entry)
        if not m:
            continue
        head = entry.split("+ ROUTED")[0]
        nets[m.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return comps, pins, nets, [d / units for d in die]


def main():
    ap = argparse.ArgumentParser(description="Where the first flops behind each interface's ports lie in a DEF")
    ap.add_argument("def_file")
    ap.add_argument("--depth", type=int, default=4)
    args = ap.parse_args()
    comps, pins, nets, die = parse(args.def_file)
    # pin -> nets, instance pin -> net
    inst_nets = defaultdict(list)
    pin_net = {}
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                inst_nets[inst].append((pin, net))
    drivers = {}
    loads = defaultdict(list)
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst == "PIN" or inst not in comps:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = inst
            else:
                loads[net].append(inst)

    def forward(net):
        seen, frontier, flops = set(), [net], set()
        for _ in range(args.depth):
            nxt = []
            for n in frontier:
                for inst in loads.get(n, []):
                    if inst in seen:
                        continue
                    seen.add(inst)
                    if is_flop(comps[inst][0]):
                        flops.add(inst)
                    else:
                        nxt += [o for p, o in inst_nets[inst] if p in OUTPUT_PINS]
            frontier = nxt
        return flops

    def backward(net):
        seen, frontier, flops = set(), [net], set()
        for _ in range(args.depth):
            nxt = []
            for n in frontier:
                inst = drivers.get(n)
                if inst is None or inst in seen:
                    continue
                seen.add(inst)
                if is_flop(comps[inst][0]):
                    flops.add(inst)
                else:
                    nxt += [i for p, i in inst_nets[inst] if p not in OUTPUT_PINS]
            frontier = nxt
        return flops

    x0, y0, x1, y1 = die
    print(f"die {x1 - x0:.1f} x {y1 - y0:.1f} um; flops within {args.depth} cells of each port")
    print(f"{'interface':10} {'edge':6} {'ports':>5} {'flops':>5} {'along p10':>9} {'p50':>6} {'p90':>6} {'depth p50':>9}")
    for name, edge, pattern in GROUPS:
        ports = [p for p in pins if re.match(pattern, p)]
        flops = set()
        for port in ports:
            net = pin_net.get(port)
            if net is None:
                sys.exit(f"port_registers: port {port} has no net")
            flops |= forward(net) | backward(net)
        if not flops:
            sys.exit(f"port_registers: no flop found for {name}")
        along = sorted(comps[f][2] if edge in ("west", "east") else comps[f][1] for f in flops)
        depth = sorted(comps[f][1] - x0 if edge == "west" else x1 - comps[f][1] if edge == "east"
                       else comps[f][2] - y0 for f in flops)
        q = lambda s, p: s[int(p * (len(s) - 1))]
        print(f"{name:10} {edge:6} {len(ports):5} {len(flops):5} {q(along, .1):9.1f} {q(along, .5):6.1f} "
              f"{q(along, .9):6.1f} {statistics.median(depth):9.1f}")


if __name__ == "__main__":
    main()
