#!/usr/bin/env python3
"""Functional ECO: the cones of changed and new registers, as edits to a layout's netlist."""
import argparse
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "fakeram", "ucid")
BUFFERS = ("BUF", "HB")


# NETLISTS
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|[().,;]|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        yield word


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        words = list(tokens(open(path).read()))
        position = 0
        while words[position] != "module":
            position += 1
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "wire", "inout"):
                width = None
                position += 1
                if words[position].startswith("["):
                    width = [int(value) for value in words[position][1:-1].split(":")]
                    position += 1
                names = []
                while words[position] != ";":
                    if words[position] != ",":
                        names.append(words[position])
                    position += 1
                if word in ("input", "output"):
                    for name in names:
                        if width:
                            high, low = max(width), min(width)
                            bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                        else:
                            bits = [name]
                        (self.inputs if word == "input" else self.outputs).update(bits)
                position += 1
                continue
            master = word
            name = words[position + 1]
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    if words[position] == "{":
                        bits = []
                        position += 1
                        while words[position] != "}":
                            if words[position] != ",":
                                bits.append(words[position])
                            position += 1
                        position += 2
                        for offset, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                        continue
                    net = None
                    if words[position] != ")":
                        net = words[position]
                        position += 1
                    position += 1
                    if net is not None:
                        pins[pin] = net
                else:
                    position += 1
            position += 2
            self.cells[name] = (master, pins)
        self.drivers = {}
        self.loads = {}

    def index(self, directions):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco cones: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                directions.setdefault(macro, {})
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
    return directions


def sequential(master):
    return master.startswith(SEQUENTIAL)


def tcl_word(text):
    return "{" + text + "}"


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--changed", required=True, nargs="+", help="registers whose next state changed")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    directions = lef_directions(options.lefs)
    old = Netlist(options.old)
    new = Netlist(options.new)
    old.index(directions)
    new.index(directions)

    # Registers pair by name without the suffix that synthesis gives the
    # kind of flop, which can differ between two runs.
    layout_names = {register_base(name): name for name, (master, _) in old.cells.items() if sequential(master)}
    layout_name = {name: layout_names[register_base(name)] for name, (master, _) in new.cells.items()
                   if sequential(master) and register_base(name) in layout_names}
    new_registers = [name for name, (master, _) in new.cells.items()
                     if sequential(master) and name not in layout_name]
    changed = []
    for pattern in options.changed:
        # Brackets are the names' own, and only * and ? are wildcards.
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        matches = [name for name in new.cells if expression.match(name)]
        if not matches:
            sys.exit(f"eco cones: no register matches {pattern}")
        changed += [name for name in matches if name in layout_name]
    for name in new_registers:
        if not new.cells[name][0].startswith("DFFHQN"):
            sys.exit(f"eco cones: new sequential cell {name} is a {new.cells[name][0]}")

    # Walk each register's data pin back to registers, macros and ports.
    cone = []
    seen = set()
    boundary = {}
    stack = []
    for name in new_registers + changed:
        stack.append(new.cells[name][1]["D"])
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.inputs:
            boundary[net] = ("port", net)
            continue
        if net not in new.drivers:
            sys.exit(f"eco cones: net {net} has no driver")
        driver, pin = new.drivers[net]
        master, pins = new.cells[driver]
        if sequential(master):
            boundary[net] = ("pin", driver, pin)
            continue
        cone.append(driver)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] != "OUTPUT":
                stack.append(input_net)
    cone = sorted(set(cone))
    print(f"eco cones: {len(cone)} gates in the patched synthesis's cones")

    # Boundary nets in the layout
    mapping = {}
    port_buffers = []
    direct_ports = []
    for net, where in sorted(boundary.items()):
        if where[0] == "pin":
            _, cell, pin = where
            if cell in new_registers:
                mapping[net] = ("new", f"{options.prefix}_{cell_net_name(net)}")
            elif cell in layout_name or cell in old.cells:
                old_net = old.cells[layout_name.get(cell, cell)][1].get(pin)
                if old_net is None:
                    sys.exit(f"eco cones: {cell}/{pin} is open in the layout")
                mapping[net] = ("old", old_net)
            else:
                sys.exit(f"eco cones: {cell} is in neither netlist")
        else:
            port = where[1]
            loads = old.loads.get(port, [])
            if len(loads) == 1 and old.cells[loads[0][0]][0].startswith(BUFFERS):
                mapping[net] = ("old", buffered_end(old, port))
            elif not loads:
                buffered = f"{options.prefix}_{cell_net_name(port)}_buffered"
                port_buffers.append((port, buffered))
                mapping[net] = ("new", buffered)
            else:
                mapping[net] = ("old", port)
                direct_ports.append(port)

    # The new registers' outputs
    for name in new_registers:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                mapping[net] = ("new", f"{options.prefix}_{cell_net_name(net)}")

    # Gates that the layout already has
    # A cone gate whose inputs are all nets of the layout is taken from the
    # layout when a gate of the same function there reads the same nets,
    # buffers and hold cells seen through.
    layout_gates = {}
    for name, (master, pins) in old.cells.items():
        if sequential(master) or master.startswith(BUFFERS):
            continue
        key = gate_key(master, pins, directions, lambda net: buffered_root(old, net))
        if key:
            layout_gates.setdefault(key, [name, pins])
    reused = {}
    remaining = list(cone)
    progress = True
    while progress:
        progress = False
        for name in list(remaining):
            master, pins = new.cells[name]
            inputs = [net for pin, net in pins.items() if directions[master][pin] != "OUTPUT"]
            if any(net not in mapping for net in inputs):
                continue
            remaining.remove(name)
            progress = True
            outputs = sorted((pin, net) for pin, net in pins.items() if directions[master][pin] == "OUTPUT")
            output = outputs[0][1]
            key = None
            if all(mapping[net][0] == "old" for net in inputs):
                if master.startswith(BUFFERS):
                    mapping[output] = mapping[inputs[0]]
                    reused[name] = None
                    continue
                key = gate_key(master, pins, directions, lambda net: buffered_root(old, mapping[net][1]))
            found = layout_gates.get(key) if key else None
            found_outputs = []
            if found:
                found_master = old.cells[found[0]][0]
                found_outputs = sorted((pin, net) for pin, net in found[1].items()
                                       if directions[found_master][pin] == "OUTPUT")
            if found and [pin for pin, _ in found_outputs] == [pin for pin, _ in outputs]:
                for (_, net), (_, found_net) in zip(outputs, found_outputs):
                    mapping[net] = ("old", found_net)
                reused[name] = found[0]
            else:
                for _, net in outputs:
                    mapping[net] = ("new", f"{options.prefix}_{cell_net_name(net)}")
    if remaining:
        sys.exit(f"eco cones: {len(remaining)} cone gates in a loop, such as {remaining[0]}")
    cone = [name for name in cone if name not in reused]
    read_nets = {mapping[net][1] for name in cone + new_registers for net in new.cells[name][1].values() if net in mapping}
    direct_ports = [port for port in direct_ports if port in read_nets]

    with open(options.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the layout's and the patched synthesis's netlists.\n")
        out.write("set eco_new_nets {\n")
        for net in sorted({target for kind, target in mapping.values() if kind == "new"}):
            out.write(f"    {tcl_word(net)}\n")
        out.write("}\n")
        out.write("set eco_port_buffers {\n")
        for port, buffered in port_buffers:
            out.write(f"    {tcl_word(port)} {tcl_word(buffered)}\n")
        out.write("}\n")
        out.write("# name master {pin kind net ...}\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(cone):
            master, pins = new.cells[name]
            out.write(f"    {tcl_word(options.prefix + '_' + str(index))} {master} {{{connections(pins, mapping, new)}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = new.cells[name]
            kept = {pin: net for pin, net in pins.items() if pin != "CLK"}
            clock = pins["CLK"]
            siblings = [layout_name[cell] for cell, pin in new.loads.get(clock, [])
                        if pin == "CLK" and cell in layout_name][:64]
            if not siblings:
                sys.exit(f"eco cones: {name} has no register of the layout on its clock {clock}")
            out.write(f"    {tcl_word(name)} {master} {{{connections(kept, mapping, new)}}} {{{' '.join(tcl_word(s) for s in siblings)}}}\n")
        out.write("}\n")
        out.write("# register data-pin net\n")
        out.write("set eco_changed {\n")
        for name in changed:
            net = new.cells[name][1]["D"]
            kind, target = mapping[net]
            out.write(f"    {tcl_word(layout_name[name])} {kind} {tcl_word(target)}\n")
        out.write("}\n")

    # Layout gates that only the changed registers' data pins read, which
    # the ECO can remove at most.
    exclusive = set()
    frontier = [old.drivers.get(old.cells[layout_name[name]][1]["D"]) for name in changed]
    frontier = [driver[0] for driver in frontier if driver]
    while frontier:
        cell = frontier.pop()
        master, pins = old.cells[cell]
        if cell in exclusive or sequential(master):
            continue
        outputs = [net for pin, net in pins.items() if directions[master][pin] == "OUTPUT"]
        readers = [load for net in outputs for load in old.loads.get(net, [])]
        targets = {layout_name[name] for name in changed}
        if any(not (reader in exclusive or (reader in targets and pin == "D")) for reader, pin in readers) \
                or any(net in old.outputs for net in outputs):
            continue
        exclusive.add(cell)
        for pin, net in pins.items():
            if directions[master][pin] != "OUTPUT" and net in old.drivers:
                frontier.append(old.drivers[net][0])
    new_nets = {target for kind, target in mapping.values() if kind == "new"}
    read_old = set()
    for name in cone + new_registers:
        for pin, net in new.cells[name][1].items():
            if net in mapping and mapping[net][0] == "old":
                read_old.add(mapping[net][1])

    with open(options.summary, "w") as summary:
        kinds = {}
        for name in cone:
            master = new.cells[name][0]
            kinds[master] = kinds.get(master, 0) + 1
        summary.write(f"new registers {len(new_registers)}\n")
        summary.write(f"changed registers {len(changed)}\n")
        summary.write(f"cone cells {len(cone)}\n")
        summary.write(f"port buffers {len(port_buffers)}\n")
        summary.write(f"boundary nets {len(boundary)}\n")
        summary.write(f"gates taken from the layout {len(reused)}\n")
        summary.write(f"new nets {len(new_nets)}\n")
        summary.write(f"layout nets read {len(read_old)}\n")
        summary.write(f"layout gates read only by the changed data pins {len(exclusive)}\n")
        for port in direct_ports:
            summary.write(f"port read without its own buffer {port}\n")
        for master in sorted(kinds):
            summary.write(f"  {master} {kinds[master]}\n")
        for name in new_registers:
            summary.write(f"new {name}\n")
        for name in changed:
            summary.write(f"changed {name}\n")
    print(open(options.summary).read().split("\n  ")[0])


def gate_key(master, pins, directions, canonical):
    match = re.match(r"^([A-Z0-9]+?)(x\d+|xp\d+)(p\d+)?_ASAP7_75t_", master)
    if not match:
        return None
    inputs = tuple(sorted((pin, canonical(net)) for pin, net in pins.items()
                          if directions[master][pin] != "OUTPUT"))
    if not inputs:
        return None
    return (match.group(1),) + inputs


# The driver's side of a net that buffers, hold cells and inverter pairs
# carry on.
def buffered_root(netlist, net):
    while net in netlist.drivers:
        cell, _ = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        if master.startswith(BUFFERS):
            net = pins["A"]
            continue
        if master.startswith("INV") and pins["A"] in netlist.drivers:
            first, _ = netlist.drivers[pins["A"]]
            first_master, first_pins = netlist.cells[first]
            if first_master.startswith("INV"):
                net = first_pins["A"]
                continue
        return net
    return net


# A port's net in the layout ends after its hold and port buffers.
def buffered_end(netlist, net):
    while True:
        loads = netlist.loads.get(net, [])
        if len(loads) != 1 or not netlist.cells[loads[0][0]][0].startswith(BUFFERS):
            return net
        net = netlist.cells[loads[0][0]][1]["Y"]


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def cell_net_name(net):
    return re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


def connections(pins, mapping, netlist):
    words = []
    for pin, net in sorted(pins.items()):
        if net not in mapping:
            sys.exit(f"eco cones: net {net} at pin {pin} was not mapped")
        kind, target = mapping[net]
        words.append(f"{pin} {kind} {tcl_word(target)}")
    return " ".join(words)


if __name__ == "__main__":
    main()
