#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

STAGES = [
    ("floorplan", "floorplan/floorplan.odb"),
    ("place", "place/placed.odb"),
    ("cts", "cts/cts.odb"),
    ("grt", "grt/grt.odb"),
    ("route", "route/routed.odb"),
    ("eco", "eco/eco.odb"),
    ("trim", "trim/trim.odb"),
]

KINDS = [
    ("clock", "clock tree builder"),
    ("sram_clock", "SRAM clock cells"),
    ("hold", "hold repair"),
    ("reset_delay", "reset pin delay cells"),
    ("setup", "setup repair buffers"),
    ("rules_gpl", "design rules, global placement"),
    ("rules", "design rules, repair_design"),
    ("buffer_tree", "planned buffer trees, placement"),
    ("ports", "port buffers"),
    ("tie", "tie cells"),
    ("eco_logic", "ECO cones from the patched synthesis"),
    ("other", "other"),
]
KIND_LABEL = dict(KINDS)

REMOVED = [
    ("removed_buffer", "synthesized buffers and inverters removed"),
    ("removed_tie", "synthesized tie cells removed"),
    ("removed_other", "other synthesized cells removed"),
]

SERVED_KINDS = [("clock", "clock"), ("sram_clock", "clock"), ("hold", "hold"), ("reset_delay", "hold"),
                ("setup", "setup"), ("rules_gpl", "rules"), ("rules", "rules"), ("buffer_tree", "rules"),
                ("ports", "ports"),
                ("tie", "tie"), ("eco_logic", "other"), ("other", "other")]
SERVED_COLUMNS = ["clock", "hold", "setup", "rules", "ports", "tie", "other"]

SETUP_PREFIXES = {"rebuffer", "split", "clone", "gate_clone"}
RULE_PREFIXES = {"load_slew", "max_cap", "max_length", "fanout", "wire", "slew", "cap", "repair"}

CELL_NAME = re.compile(r"^(?P<function>.+?)x(?P<drive>[0-9p]+f?)_ASAP7_75t_(?P<vt>R|L|SL)$")


def plain(name):
    return name.replace("\\", "")


def name_key(name):
    match = re.match(r"^([A-Za-z][A-Za-z_]*?)_?(\d+)$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def physical(master, master_type):
    if master_type in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master_type.startswith("ENDCAP"):
        return True
    return re.match(r"(FILLER|DECAP|TAPCELL)", master) is not None


def physical_group(name, master):
    if master.startswith("DECAP"):
        return "decaps"
    if master.startswith("FILLER"):
        return "fillers"
    if name.startswith("PHY_EDGE"):
        return "end caps"
    return "taps"


# DUMPS
def dump_current(database, dump):
    if not os.path.exists(dump) or os.path.getmtime(dump) < os.path.getmtime(database):
        return False
    with open(dump) as text:
        return text.readline().startswith("U\t")


def dump_stage(database, dump, pnr, script, threads):
    os.makedirs(os.path.dirname(dump), exist_ok=True)
    environment = dict(os.environ, DB=os.path.abspath(database), DUMP=os.path.abspath(dump) + ".part")
    command = shlex.split(pnr) + ["-exit", "-no_init", "-threads", str(threads), script]
    with open(dump + ".log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(dump + ".part"):
        sys.exit(f"added_cells: the dump of {database} failed, see {dump}.log")
    os.replace(dump + ".part", dump)


class Design:
    def __init__(self, path, connections):
        self.cells = {}
        self.sizes = {}
        self.units_per_micron = 1000
        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.cells[plain(fields[1])] = (fields[2], fields[3], fields[4])
                    self.sizes[fields[2]] = (int(fields[5]), int(fields[6]))
                elif fields[0] == "U":
                    self.units_per_micron = int(fields[1])
                elif not connections:
                    continue
                elif fields[0] == "P":
                    name, term, direction, net = plain(fields[1]), fields[2], fields[3], fields[4]
                    self.pins[name].append((term, direction, net))
                    if direction == "OUTPUT":
                        self.driver[net] = (name, term)
                    else:
                        self.loads[net].append((name, term))
                elif fields[0] == "B":
                    port, direction, net = fields[1], fields[2], fields[3]
                    self.ports[port] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "INPUT":
                        self.driver[net] = ("", port)
                    else:
                        self.loads[net].append(("", port))

    def area(self, master):
        width, height = self.sizes[master]
        return width * height / self.units_per_micron ** 2

    def inputs(self, name):
        return [(term, net) for term, direction, net in self.pins[name] if direction == "INPUT"]

    def outputs(self, name):
        return [net for term, direction, net in self.pins[name] if direction == "OUTPUT"]


def read_verilog_cells(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2)
        cells[plain(name[1:] if name.startswith("\\") else name)] = match.group(1)
    return cells


# UNITS
def unit_of(name):
    if re.match(r"^_\d+_$", name):
        return None
    parts = name.split(".")
    unit = re.split(r"[\[$]", parts[0])[0]
    if len(parts) > 2 or (len(parts) == 2 and re.match(r"^(u|g)_", parts[1])):
        unit += "." + re.split(r"\$", parts[1])[0]
    return unit or None


def label_units(design):
    # Synthesis flattens the gates into unnamed cells, which take the unit of
    # the named cells they drive, and failing that of those that drive them.
    # Macros vote for no gate, so that the glue in front of the partition or
    # an SRAM stays with the unit that feeds it.
    macros = {name for name, (master, master_type, source) in design.cells.items() if master_type == "BLOCK"}
    label = {}
    for name, (master, master_type, source) in design.cells.items():
        if not physical(master, master_type):
            unit = unit_of(name)
            if unit:
                label[name] = unit
    unlabelled = [name for name, (master, master_type, source) in design.cells.items()
                  if name not in label and not physical(master, master_type)]
    for direction in ("loads", "drivers"):
        changed = True
        while changed and unlabelled:
            changed = False
            votes = {}
            for name in unlabelled:
                count = collections.Counter()
                if direction == "loads":
                    for net in design.outputs(name):
                        for load, term in design.loads[net]:
                            if load in label and load not in macros:
                                count[label[load]] += 1
                else:
                    for term, net in design.inputs(name):
                        driver = design.driver.get(net, ("", ""))[0]
                        if driver in label and driver not in macros:
                            count[label[driver]] += 1
                if count:
                    votes[name] = count.most_common(1)[0][0]
            if votes:
                label.update(votes)
                unlabelled = [name for name in unlabelled if name not in votes]
                changed = True
    return label


# KINDS
def kind_of(name, master, master_type, stage, first_port_number):
    prefix, number = name_key(name)
    if master_type.startswith("CORE_TIE") or master.startswith("TIE"):
        return "tie"
    if stage == "cts" and re.match(r"^(clkbuf|clkload|clkinv|clock_insertion)", name):
        return "clock"
    if stage == "place" and re.match(r"^tree_\d+_\d+_", name):
        return "buffer_tree"
    if re.match(r"^sram_clk(buf|root|rep)_", name) or (name.endswith("_sram") and master.startswith("ICG")):
        return "sram_clock"
    if prefix == "hold":
        return "hold"
    if prefix == "reset_delay":
        return "reset_delay"
    if stage == "place" and prefix in ("input", "output"):
        return "ports"
    if prefix in SETUP_PREFIXES:
        # Timing-driven global placement keeps its repair_design buffers under
        # the same prefix as setup repair, and only the name counter, which
        # runs through a stage, tells them apart.
        if stage == "place" and first_port_number is not None and number < first_port_number:
            return "rules_gpl"
        return "setup"
    if prefix in RULE_PREFIXES:
        return "rules"
    return "other"


def removed_kind(master):
    if master.startswith("TIE"):
        return "removed_tie"
    if re.match(r"^(BUF|INV|HB|CKINV)", master):
        return "removed_buffer"
    return "removed_other"


def master_change(old, new):
    old_match, new_match = CELL_NAME.match(old), CELL_NAME.match(new)
    if not old_match or not new_match:
        return "function"
    old_function, new_function = old_match.group("function"), new_match.group("function")
    if old_function == "DFFHQN" and new_function == "SDFH":
        return "scan swap"
    if old_function != new_function:
        return "function"
    if old_match.group("drive") == new_match.group("drive"):
        return "Vt"
    return "drive"


def scan_twin(master):
    return re.sub(r"^DFFHQNx", "SDFHx", master)


# LOGS
# Cell counts that the repair and tree commands print, each with the sign it
# gives the stage's net change (0 for figures that move no count).
LOG_COUNTS = [
    (r"RSZ-0027\] Inserted (\d+) .*input buffers", "port buffers", 1),
    (r"RSZ-0028\] Inserted (\d+) .*output buffers", "port buffers", 1),
    (r"RSZ-0038\] Inserted (\d+) buffers", "repair_design buffers", 1),
    (r"RSZ-0040\] Inserted (\d+) buffers", "setup repair buffers", 1),
    (r"RSZ-0059\] Removed (\d+) buffers", "setup repair removals", -1),
    (r"RSZ-0026\] Removed (\d+) buffers", "buffers removed", -1),
    (r"RSZ-0032\] Inserted (\d+) hold buffers", "hold buffers", 1),
    (r"CTS-0018\]\s+Created (\d+) clock buffers", "clock buffers", 1),
    (r"^flow: inserted (\d+) buffers", "buffers inserted by the flow's scripts", 1),
    (r"^flow: destroyed (\d+) buffers", "buffers destroyed by the flow's scripts", -1),
    (r"RSZ-0039\] Resized (\d+) instances", "resized by repair_design", 0),
    (r"RSZ-0051\] Resized (\d+) instances", "resized by setup repair", 0),
    (r"RSZ-0034\] Found (\d+) slew", "slew violations", 0),
    (r"RSZ-0035\] Found (\d+) fanout", "fanout violations", 0),
    (r"RSZ-0036\] Found (\d+) capacitance", "capacitance violations", 0),
    (r"RSZ-0037\] Found (\d+) long wires", "long wires", 0),
]


def log_figures(path):
    figures = collections.Counter()
    net = 0
    srams = set()
    if not os.path.exists(path):
        return figures, net, srams
    for line in open(path, errors="replace"):
        for pattern, key, sign in LOG_COUNTS:
            match = re.search(pattern, line)
            if match:
                figures[key] += int(match.group(1))
                net += sign * int(match.group(1))
        match = re.match(r"sram clock: (\S+) from ", line)
        if match:
            srams.add(match.group(1))
        if re.match(r"scan chain \d+ ", line):
            figures["scan chains stitched"] += 1
    return figures, net, srams


# SERVED
class Service:
    def __init__(self, design, added, units):
        self.design = design
        self.added = added
        self.units = units
        self.leaves = {}
        self.sources = {}
        self.blocks = {name for name, (master, master_type, source) in design.cells.items() if master_type == "BLOCK"}
        self.srams = {name for name in self.blocks if design.cells[name][0].startswith("fakeram")}
        self.resets = self.reset_sources()

    def single_input(self, name):
        if name == "" or name not in self.design.cells or self.design.cells[name][1] == "BLOCK":
            return None
        inputs = self.design.inputs(name)
        outputs = self.design.outputs(name)
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0][1]
        return None

    def clock_input(self, name):
        gate = any(term == "GCLK" for term, direction, net in self.design.pins[name])
        return self.main_net(name) if gate else None

    def walk_up(self, net, through_gates=False):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "":
                return driver, net
            previous = self.single_input(driver[0])
            if previous is None and through_gates:
                previous = self.clock_input(driver[0])
            if previous is None:
                return driver, net
            net = previous
        return self.design.driver.get(net), net

    def reset_sources(self):
        # A reset synchronizer is a flop pair whose first stage takes a port
        # named for a reset. Its second stage and the ports are reset roots.
        ports = {port for port, (direction, net) in self.design.ports.items()
                 if direction == "INPUT" and "rst" in port}
        roots = {("", port) for port in ports}
        for name in self.design.cells:
            if ".stage2" not in name:
                continue
            first = name.replace(".stage2", ".stage1")
            if first not in self.design.cells:
                continue
            for term, net in self.design.inputs(first):
                if term != "D":
                    continue
                driver = self.walk_up(net)[0]
                if driver and driver[0] == "" and driver[1] in ports:
                    roots.add((name, ""))
        return roots

    def is_reset(self, driver):
        if driver is None:
            return False
        if driver[0] == "":
            return ("", driver[1]) in self.resets
        if (driver[0], "") in self.resets:
            return True
        for term, net in self.design.inputs(driver[0]):
            up = self.walk_up(net)[0]
            if up and up[0] and (up[0], "") in self.resets:
                return True
        return False

    def source(self, name):
        if name in self.sources:
            return self.sources[name]
        chain = []
        current = name
        result = None
        while True:
            if current in self.sources:
                result = self.sources[current]
                break
            chain.append(current)
            net = self.main_net(current)
            if net is None:
                result = (("tie", current), None)
                break
            driver = self.design.driver.get(net)
            if driver is None or driver[0] not in self.added:
                result = (driver, net)
                break
            current = driver[0]
        for cell in chain:
            self.sources[cell] = result
        return result

    # A clock gate copy is followed through its clock pin, any other cell
    # through its only input.
    def main_input(self, name):
        terms = [term for term, net in self.design.inputs(name)]
        if "CLK" in terms and any(term == "GCLK" for term, direction, net in self.design.pins[name]):
            return "CLK"
        return terms[0] if terms else None

    def main_net(self, name):
        term = self.main_input(name)
        return next((net for pin, net in self.design.inputs(name) if pin == term), None)

    def net_of(self, pin):
        name, term = pin
        if name == "":
            net = self.design.ports.get(term, ("", "-"))[1]
            return None if net == "-" else net
        return next((net for pin_term, direction, net in self.design.pins[name] if pin_term == term), None)

    # Pins of a logical net, seen through the buffers and inverters of both
    # synthesis and the layout.
    def logical_pins(self, pin):
        net = self.net_of(pin) if pin and pin[0] not in ("(undriven)", "tie cells") else None
        if net is None:
            return 0
        count = 0
        stack, seen = [net], {net}
        while stack:
            for load, term in self.design.loads[stack.pop()]:
                if self.single_input(load) is None:
                    count += 1
                    continue
                for output in self.design.outputs(load):
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
        return count

    # The clock port's own net and the net of the tree's root buffer.
    def root_clock_nets(self, port):
        nets = set()
        net = self.design.ports.get(port, ("", "-"))[1]
        if net != "-":
            nets.add(net)
            for load, term in self.design.loads[net]:
                if self.single_input(load) is not None:
                    nets.update(self.design.outputs(load))
        if f"clknet_0_{port}" in self.design.driver:
            nets.add(f"clknet_0_{port}")
        return nets

    def top_of_chain(self, name):
        driver, net = self.source(name)
        if driver is None or driver[0] == "tie":
            return True
        return self.main_net(name) == net

    def leaf_class(self, load, term):
        if load == "":
            return "port:" + bus(term)
        if term in ("CLK", "clk") or (load in self.blocks and "clk" in term):
            return "sram clock" if load in self.srams else "clock"
        if load in self.srams:
            return "sram"
        if load in self.blocks:
            return "partition:" + bus(term)
        if term == "SI":
            return "scan"
        return "logic"

    def leaves_of(self, name):
        order = [name]
        found = {name}
        stack = [name]
        while stack:
            cell = stack.pop()
            for net in self.design.outputs(cell):
                for load, term in self.design.loads[net]:
                    if load in self.added and load not in self.leaves and load not in found \
                            and term == self.main_input(load):
                        found.add(load)
                        order.append(load)
                        stack.append(load)
        for cell in reversed(order):
            if cell in self.leaves:
                continue
            units, classes = collections.Counter(), collections.Counter()
            for net in self.design.outputs(cell):
                for load, term in self.design.loads[net]:
                    if load in self.added and term != self.main_input(load):
                        units[self.units.get(load) or unit_of(load) or "(unnamed)"] += 1
                        classes["logic"] += 1
                    elif load in self.added:
                        if load in self.leaves and load != cell:
                            units.update(self.leaves[load][0])
                            classes.update(self.leaves[load][1])
                    else:
                        units[self.units.get(load, "(ports)" if load == "" else "(unnamed)")] += 1
                        classes[self.leaf_class(load, term)] += 1
            self.leaves[cell] = (units, classes)
        return self.leaves[name]

    def serve(self, name, kind, top_level):
        (driver, net) = self.source(name)
        units, classes = self.leaves_of(name)
        cell_units = collections.Counter({unit: count for unit, count in units.items() if unit != "(ports)"})
        if cell_units:
            unit = cell_units.most_common(1)[0][0]
        elif driver and driver[0] not in ("", "tie"):
            unit = self.units.get(driver[0], "(unnamed)")
        else:
            unit = "(ports)"
        ports_label = "top ports" if top_level else "block ports"
        root = None if driver is None or driver[0] == "tie" else self.walk_up(net)[0]
        clock_root = None if root is None else self.walk_up(net, through_gates=True)[0]
        root_port = root[1] if root and root[0] == "" else None
        ports = collections.Counter({key[5:]: count for key, count in classes.items() if key.startswith("port:")})
        pins = collections.Counter({key[10:]: count for key, count in classes.items() if key.startswith("partition:")})
        detail = ""
        if kind in ("clock", "sram_clock") or classes["clock"] or classes["sram clock"]:
            clock = clock_root[1] if clock_root and clock_root[0] == "" else "clock"
            if kind == "sram_clock" or (classes["sram clock"] and not classes["clock"]):
                served = "SRAM clock pins"
            else:
                served = "clock tree"
            detail = clock
        elif driver and driver[0] == "tie":
            served = "tie-off"
        elif root_port in ("scan_en", "test_mode"):
            served = root_port
        elif self.is_reset(root):
            served = "reset"
        elif (classes and set(classes) <= {"scan", "port:scan_out"} and classes["scan"]) or \
                (root_port or "").startswith("scan_in") or ports.get("scan_out"):
            served = "scan chains"
        elif root and root[0] in self.srams:
            served = "SRAM outputs"
        elif root and root[0] in self.blocks:
            served, detail = "partition ports", bus(root[1])
        elif root_port:
            served, detail = ports_label, bus(root_port)
        else:
            leaf = collections.Counter({"SRAM inputs": classes["sram"], "partition ports": sum(pins.values()),
                                        ports_label: sum(ports.values()), "scan chains": classes["scan"],
                                        "logic": classes["logic"]})
            served = leaf.most_common(1)[0][0] if sum(leaf.values()) else "logic"
            if served == "partition ports":
                detail = pins.most_common(1)[0][0]
            elif served == ports_label:
                detail = ports.most_common(1)[0][0]
        if driver is None:
            group = ("(undriven)", "")
        elif driver[0] == "tie":
            group = ("tie cells", "")
        else:
            group = root
        return unit, served, detail, group, sum(classes.values())


# TABLES
def table(rows, header, out):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    line = "  ".join(("{:<%d}" if index == 0 else "{:>%d}") % width for index, width in enumerate(widths))
    out.append(line.format(*header))
    out.append("  ".join("-" * width for width in widths))
    for row in rows:
        out.append(line.format(*row))
    out.append("")


def bus(term):
    return re.sub(r"\[\d+\]$", "", term)


def pin_name(pin):
    if pin is None:
        return "(undriven)"
    name, term = pin
    if name == "":
        return f"port {term}"
    if term == "":
        return name
    return f"{name}/{term}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--work", required=True, help="folder for this level's database dumps")
    parser.add_argument("--pnr", help="place and route command that runs the dump script")
    parser.add_argument("--dump-script", default=os.path.join(os.path.dirname(__file__), "added_cells_dump.tcl"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--nets", type=int, default=12, help="largest nets listed")
    parser.add_argument("--eco-base", help="level whose stages a functional ECO's stage follows")
    parser.add_argument("--eco-name", help="the functional ECO, which names its stage and its cone cells")
    arguments = parser.parse_args()
    eco = arguments.eco_name
    if bool(eco) != bool(arguments.eco_base):
        sys.exit("added_cells: --eco-base and --eco-name go together")

    # A functional ECO's level is its base's stages and then its own, against
    # its patched synthesis, in which the ECO renamed the registers after the
    # base's layout.
    level = os.path.join(arguments.build, arguments.level)
    base = os.path.join(arguments.build, arguments.eco_base) if eco else level
    stages = [(stage, os.path.join(base, path)) for stage, path in STAGES
              if os.path.exists(os.path.join(base, path))]
    if eco:
        stages.append((eco, os.path.join(level, "eco", "eco.odb")))
    synth_path = os.path.join(level, "eco" if eco else "synth", "synth.v")
    base_synth_path = os.path.join(base, "synth", "synth.v")
    final_path = os.path.join(level, "final", "final.v")
    if not stages or stages[0][0] != "floorplan":
        sys.exit(f"added_cells: no floorplan database in {base}")
    for path in [synth_path, base_synth_path, final_path] + [database for stage, database in stages]:
        if not os.path.exists(path):
            sys.exit(f"added_cells: no {path}")
    for stage, database in stages:
        dump = os.path.join(arguments.work, stage + ".tsv")
        if not dump_current(database, dump):
            if not arguments.pnr:
                sys.exit(f"added_cells: {dump} is missing or stale and no --pnr command was given")
            dump_stage(database, dump, arguments.pnr, arguments.dump_script, arguments.threads)

    names = [stage for stage, database in stages]
    last = names[-1]
    designs = {}
    for stage in names:
        designs[stage] = Design(os.path.join(arguments.work, stage + ".tsv"),
                                stage in ("floorplan", last))
    failures = []

    # SYNTHESIZED AND FINAL NETLISTS
    synthesized = read_verilog_cells(synth_path)
    base_synthesized = read_verilog_cells(base_synth_path) if eco else synthesized
    final_netlist = read_verilog_cells(final_path)
    final = designs[last].cells
    floorplan = designs["floorplan"].cells

    def logic(cells):
        return {name: master for name, (master, master_type, source) in cells.items()
                if master_type != "BLOCK" and not physical(master, master_type)}

    block_masters = {master for master, master_type, source in final.values() if master_type == "BLOCK"}
    synth_logic = {name: master for name, master in synthesized.items() if master not in block_masters}
    base_synth_logic = {name: master for name, master in base_synthesized.items() if master not in block_masters}
    floorplan_logic = logic(floorplan)
    final_logic = logic(final)
    netlist_logic = {name: master for name, master in final_netlist.items()
                     if master not in block_masters and not physical(master, "")}
    if set(base_synth_logic) != set(floorplan_logic):
        label = f"{arguments.eco_base}'s synth.v" if eco else "synth.v"
        failures.append(f"{label} and the floorplan database differ in "
                        f"{len(set(base_synth_logic) ^ set(floorplan_logic))} cells")
    if netlist_logic != final_logic:
        failures.append(f"final.v and the {last} database differ in {len(set(netlist_logic) ^ set(final_logic))} cells")
    macros = sum(1 for name, value in final.items() if value[1] == "BLOCK")

    # STAGE OF EACH CELL
    present = {stage: set(logic(designs[stage].cells)) for stage in names}
    # Kinds come from the databases, the totals from the netlists.
    added = [name for name in final_logic if name not in floorplan_logic]
    first_stage = {}
    for name in added:
        stage_index = len(names) - 1
        while stage_index > 0 and name in present[names[stage_index - 1]]:
            stage_index -= 1
        first_stage[name] = names[stage_index]
    removed = [name for name in floorplan_logic if name not in final_logic]
    removed_stage = {}
    for name in removed:
        removed_stage[name] = next(stage for stage in names if name not in present[stage])

    port_numbers = [name_key(name)[1] for name in present.get("place", set()) - set(floorplan_logic)
                    if name_key(name)[0] in ("input", "output") and name_key(name)[1] is not None]
    first_port_number = min(port_numbers) if port_numbers else None

    def stage_master(name, stage):
        return designs[stage].cells[name]

    # The ECO's stage adds its cone gates under its own name and its new
    # registers under the patched synthesis's names.
    def kind_at(name, stage):
        master, master_type, source = stage_master(name, stage)
        if eco and stage == eco:
            if re.match(rf"^{re.escape(eco)}_(input|output)_", name):
                return "ports"
            if name_key(name)[0] == eco or name in synth_logic:
                return "eco_logic"
        return kind_of(name, master, master_type, stage, first_port_number)

    kind = {}
    for name in added:
        kind[name] = kind_at(name, first_stage[name])

    # Cells that a stage added and a later one removed
    transient = collections.Counter()
    seen = set(floorplan_logic) | set(final_logic)
    for index, stage in enumerate(names):
        for name in present[stage] - seen:
            seen.add(name)
            gone = next(later for later in names[index:] if name not in present[later])
            transient[(kind_at(name, stage), stage, gone)] += 1

    out = []
    out.append(f"Cells added after synthesis: {arguments.level}")
    out.append(f"build {os.path.abspath(level)}, stages {' '.join(names)}")
    if eco:
        out.append(f"stages up to {names[-2]} from {os.path.abspath(base)}, synthesis from {synth_path}")
    out.append("")

    # TOTALS
    physical_final = collections.Counter(physical_group(name, master)
                                         for name, (master, master_type, source) in final.items()
                                         if physical(master, master_type))
    total_added = len(netlist_logic) - len(synth_logic)
    out.append("TOTALS (standard logic cells, macros and physical-only cells aside)")
    synth_area = sum(designs["floorplan"].area(master) for master in floorplan_logic.values())
    final_area = sum(designs[last].area(master) for master in final_logic.values())
    out.append(f"standard cell area {synth_area:.1f} um2 at the floorplan (scan flops in), {final_area:.1f} um2 final "
               f"({final_area - synth_area:+.1f} um2, resizing included)")
    rows = [["synthesized (synth.v)", len(synth_logic)],
            ["final (final.v)", len(netlist_logic)],
            ["added", f"{total_added} ({100.0 * total_added / len(synth_logic):+.1f}%)"]]
    if eco:
        rows[0][0] = "synthesized, patched (eco/synth.v)"
        base_added = len(netlist_logic) - len(base_synth_logic)
        rows[1:1] = [[f"synthesized, {arguments.eco_base} (synth.v)", len(base_synth_logic)]]
        rows += [[f"added against {arguments.eco_base}'s synthesis",
                  f"{base_added} ({100.0 * base_added / len(base_synth_logic):+.1f}%)"]]
    table(rows + [
           ["new cells in the final netlist", len(added)],
           ["synthesized cells gone", len(removed)],
           ["macros", macros],
           ["physical-only cells (final)", sum(physical_final.values())]],
          ["", "cells"], out)

    # BY KIND
    columns = [stage for stage in names if stage != "floorplan"
               or any(first_stage[name] == "floorplan" for name in added)]
    counts = collections.Counter((kind[name], first_stage[name]) for name in added)
    counts.update((removed_kind(floorplan_logic[name]), removed_stage[name]) for name in removed)
    areas = collections.Counter()
    for name in added:
        areas[kind[name]] += designs[last].area(final_logic[name])
    for name in removed:
        areas[removed_kind(floorplan_logic[name])] -= designs["floorplan"].area(floorplan_logic[name])
    rows = []
    total = 0
    for key, label in KINDS + REMOVED:
        sign = -1 if key.startswith("removed") else 1
        values = [sign * counts[(key, stage)] for stage in columns]
        if any(values):
            rows.append([label] + values + [sum(values), f"{areas[key]:.1f}"])
            total += sum(values)
    rows.append(["total"] + [sum(row[1 + index] for row in rows) for index in range(len(columns))]
                + [total, f"{sum(areas.values()):.1f}"])
    out.append("BY KIND (final netlist against synthesis, by the stage whose database first holds the cell;")
    out.append("area in um2 of the final masters)")
    table(rows, ["kind"] + columns + ["total", "area"], out)
    if eco and total == base_added:
        # The patched synthesis restructured logic far from the patch, and
        # only the ECO's cones of it went into the layout.
        out.append(f"check: the kinds, from the databases, add up to final.v - {arguments.eco_base}'s synth.v = "
                   f"{base_added} exactly")
        out.append(f"the patched synthesis holds {len(synth_logic) - len(base_synth_logic):+d} cells against "
                   f"{arguments.eco_base}'s, of which the layout took the ECO's cones alone")
    elif eco:
        failures.append(f"the kinds add up to {total}, final.v - {arguments.eco_base}'s synth.v is {base_added}")
    elif total == total_added:
        out.append(f"check: the kinds, from the databases, add up to final.v - synth.v = {total_added} exactly")
    else:
        failures.append(f"the kinds add up to {total}, final.v - synth.v is {total_added}")
    out.append("")
    others = [name for name in added if kind[name] == "other"]
    if others:
        out.append("cells of kind other: " + ", ".join(sorted(others)[:20]) + (" ..." if len(others) > 20 else ""))
        out.append("")

    if transient:
        rows = [[KIND_LABEL[key], stage, gone, count] for (key, stage, gone), count in sorted(
            transient.items(), key=lambda item: (names.index(item[0][1]), -item[1]))]
        out.append("ADDED AND REMOVED AGAIN (in no final count)")
        table(rows, ["kind", "added at", "removed at", "cells"], out)

    # RESIZING
    rows = []
    previous_masters = base_synth_logic
    previous_name = "synth"
    for stage in names:
        current = logic(designs[stage].cells)
        changes = collections.Counter(master_change(previous_masters[name], master)
                                      for name, master in current.items()
                                      if name in previous_masters and previous_masters[name] != master)
        rows.append([f"{previous_name} to {stage}", sum(changes.values()), changes["Vt"], changes["drive"],
                     changes["function"], changes["scan swap"]])
        previous_masters, previous_name = current, stage
    out.append("MASTER CHANGES BETWEEN DATABASES (resizing adds no cell)")
    table(rows, ["stages", "cells", "Vt only", "drive", "function", "scan swap"], out)

    kept = collections.Counter()
    for name, master in base_synth_logic.items():
        if name in final_logic and scan_twin(master) != final_logic[name]:
            kept[master_change(scan_twin(master), final_logic[name])] += 1
    resized_added = collections.Counter()
    for name in added:
        start = stage_master(name, first_stage[name])[0]
        if start != final_logic[name]:
            resized_added[kind[name]] += 1
    out.append(f"synthesized cells whose final master differs (scan twin taken as unchanged): "
               f"{sum(kept.values())} ({kept['Vt']} Vt only, {kept['drive']} drive, {kept['function']} function)")
    if resized_added:
        out.append("added cells resized after their stage: " + ", ".join(
            f"{KIND_LABEL[key]} {count}" for key, count in resized_added.most_common()))
    out.append("")

    # LOGS
    rows = []
    folders = dict((stage, os.path.dirname(database)) for stage, database in stages)
    for index, stage in enumerate(names):
        if stage == "floorplan":
            continue
        log = os.path.join(folders[stage], "edit.log" if stage == eco else stage + ".log")
        figures, logged, srams = log_figures(log)
        before, after = present[names[index - 1]], present[stage]
        database_net = len(after) - len(before)

        # The SRAM clock step makes one cell for each SRAM and names it in the log.
        # Reset delay cells and tie cells made by repair are counted from the
        # database, since no log line counts them, and scan stitching drops
        # the tie cell of every chain's scan_out port.
        logged += len(srams)
        if stage == "place":
            logged -= figures["scan chains stitched"]
        unlogged = collections.Counter()
        for name in after - before:
            if name in floorplan_logic:
                continue
            key = kind_at(name, stage)
            if key in ("reset_delay", "tie", "rules_gpl"):
                unlogged[key] += 1
        from_database = unlogged["reset_delay"] + unlogged["tie"]

        # The ECO's edit lists every cell that it added and removed, repair's
        # among them, and the list stands for the log.
        if stage == eco:
            listed = {}
            for change in ("added", "removed"):
                path = os.path.join(folders[stage], f"eco_{change}.txt")
                if not os.path.exists(path):
                    sys.exit(f"added_cells: no {path}")
                listed[change] = {plain(line.split()[0]) for line in open(path) if line.strip()}
            logged, from_database = len(listed["added"]) - len(listed["removed"]), 0
            if listed["added"] != after - before or listed["removed"] != before - after:
                failures.append(f"{stage}: eco_added.txt and eco_removed.txt name other cells than the database")
        if stage == "place":
            verdict = "not closed: global placement logs no count"
        elif database_net == logged + from_database:
            verdict = "agrees"
        else:
            verdict = f"differs by {database_net - logged - from_database}"
            failures.append(f"{stage}: the database adds {database_net} cells, the log {logged + from_database}")
        detail = [f"{key} {value}" for key, value in sorted(figures.items()) if value]
        if srams:
            detail.append(f"SRAM clock cells {len(srams)}")
        for key in ("reset_delay", "tie", "rules_gpl"):
            if unlogged[key]:
                detail.append(f"{KIND_LABEL[key]} {unlogged[key]} (from the database)")
        if stage == eco:
            detail.append(f"eco_added.txt {len(listed['added'])}, eco_removed.txt {len(listed['removed'])}")
        rows.append([stage, database_net, logged + from_database, verdict])
        out.append(f"{os.path.basename(log) if stage == eco else stage + '.log'}: "
                   + ("; ".join(detail) if detail else "no cell counts"))
        runs = []
        for number, prefix in sorted((name_key(name)[1], name_key(name)[0]) for name in after - before
                                     if name_key(name)[1] is not None and stage_master(name, stage)[2] == "TIMING"):
            if runs and runs[-1][0] == prefix:
                runs[-1][2:] = [number, runs[-1][3] + 1]
            else:
                runs.append([prefix, number, number, 1])
        if runs:
            out.append(f"{stage} name counter: " + ", ".join(
                f"{prefix} {first}-{last} ({count})" for prefix, first, last, count in runs))
    out.append("")
    out.append("STAGE NET CHANGE, DATABASE AGAINST LOG")
    table(rows, ["stage", "database", "log", ""], out)

    # PHYSICAL-ONLY
    out.append("PHYSICAL-ONLY CELLS IN THE FINAL DATABASE (counted aside)")
    table([[group, physical_final[group]] for group in ("taps", "end caps", "fillers", "decaps")
           if physical_final[group]], ["", "cells"], out)

    # SERVED
    units = label_units(designs["floorplan"])
    eco_cells = {name for name in added if kind[name] == "eco_logic"}
    service = Service(designs[last], set(added) - eco_cells, units)
    top_level = bool(service.blocks)
    column_of = dict(SERVED_KINDS)
    by_served = collections.defaultdict(collections.Counter)
    by_detail = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(collections.Counter)
    by_group = collections.defaultdict(collections.Counter)
    group_served = collections.defaultdict(collections.Counter)
    group_unit = collections.defaultdict(collections.Counter)
    group_fanout = collections.Counter()
    served_of = {}
    for name in added:
        unit, served, detail, group, fanout = service.serve(name, kind[name], top_level)
        column = column_of[kind[name]]
        if name in eco_cells:
            by_served["ECO cones"][column] += 1
            by_unit[unit][column] += 1
            continue
        served_of[name] = (served, group)
        if service.top_of_chain(name):
            group_fanout[group] += fanout
        by_served[served][column] += 1
        if detail:
            by_detail[(served, detail)][column] += 1
        by_unit[unit][column] += 1
        by_group[group][column] += 1
        group_served[group][served + (f" ({detail})" if detail else "")] += 1
        group_unit[group][unit] += 1

    def row(label, values):
        return [label] + [values[column] for column in SERVED_COLUMNS] + [sum(values.values())]

    def largest_first(grouped):
        return sorted(grouped.items(), key=lambda item: (-sum(item[1].values()), str(item[0])))

    header = SERVED_COLUMNS + ["total"]
    order = ["clock tree", "SRAM clock pins", "scan_en", "test_mode", "scan chains", "reset", "SRAM outputs",
             "SRAM inputs", "partition ports", "top ports", "block ports", "tie-off", "logic", "ECO cones"]
    rows = [row(served, by_served[served]) for served in order if served in by_served]
    rows.append(row("total", sum(by_served.values(), collections.Counter())))
    out.append("BY WHAT THEY SERVE (net kind; columns are the kinds above, rules both design rule rows)")
    table(rows, ["net"] + header, out)
    if by_detail:
        out.append("CLOCKS AND PORTS BY NAME")
        table([row(f"{served}: {detail}", values) for (served, detail), values in largest_first(by_detail)],
              ["net"] + header, out)
    out.append("BY UNIT (unit of the cells that each added cell drives)")
    table([row(unit, values) for unit, values in largest_first(by_unit)], ["unit"] + header, out)
    out.append(f"LARGEST NETS (the {arguments.nets} logical nets with the most added cells, by root driver)")
    rows = []
    for group, values in largest_first(by_group)[:arguments.nets]:
        master = designs[last].cells.get(group[0], ("",))[0] if group and group[0] else ""
        rows.append([pin_name(group), master, group_served[group].most_common(1)[0][0], group_unit[group].most_common(1)[0][0],
                     group_fanout[group]] + row("", values)[1:])
    table(rows, ["root driver", "cell", "net", "unit", "pins"] + header, out)
    if sum(sum(values.values()) for values in by_served.values()) != len(added):
        failures.append("the served table does not hold every added cell")

    # FINER KINDS
    ports_label = "top ports" if top_level else "block ports"
    finer_of = {"SRAM outputs": "SRAM read data", "scan chains": "scan-in paths", "top ports": ports_label,
                "block ports": ports_label, "partition ports": "partition ports", "reset": "reset",
                "SRAM inputs": "SRAM inputs"}
    finer_order = ["SRAM read data", "scan-in paths", ports_label, "partition ports", "reset", "SRAM inputs",
                   "other logic"]
    out.append("FINER KINDS")
    out.append("")

    hold_cells = [name for name in added if kind[name] in ("hold", "reset_delay")]
    hold_served = {name: finer_of.get(served_of[name][0], "other logic") for name in hold_cells}
    hold_columns = [stage for stage in columns if any(first_stage[name] == stage for name in hold_cells)]
    hold_counts = collections.Counter((hold_served[name], first_stage[name]) for name in hold_cells)
    hold_areas = collections.Counter()
    for name in hold_cells:
        hold_areas[hold_served[name]] += designs[last].area(final_logic[name])
    totals = collections.Counter(hold_served.values())
    rows = [[served] + [hold_counts[(served, stage)] for stage in hold_columns]
            + [totals[served], f"{hold_areas[served]:.1f}"]
            for served in finer_order if totals[served] or served != "SRAM inputs"]
    rows.append(["total"] + [sum(hold_counts[(served, stage)] for served in finer_order) for stage in hold_columns]
                + [len(hold_cells), f"{sum(hold_areas.values()):.1f}"])
    out.append("HOLD AND DELAY CELLS BY WHAT THEY SERVE (hold repair and reset pin delay cells, by the stage")
    out.append("that added them; area in um2)")
    table(rows, ["served"] + hold_columns + ["total", "area"], out)
    read_bits = {served_of[name][1] for name in hold_cells if hold_served[name] == "SRAM read data"}
    sram_bits = sum(1 for sram in service.srams for term, direction, net in designs[last].pins[sram]
                    if direction == "OUTPUT")
    if service.srams:
        out.append(f"SRAM read data: {totals['SRAM read data']} cells on {len(read_bits)} of {sram_bits} "
                   f"SRAM output bits")
    out.append(f"hold and delay cells: {len(hold_cells)} ("
               + ", ".join(f"{served} {totals[served]}" for served in finer_order) + ")")
    out.append("")

    # Design rule buffers go by the logical net that they split, sized by its pins.
    rule_cells = [name for name in added if kind[name] in ("rules_gpl", "rules")]
    net_pins = {}
    for name in rule_cells:
        group = served_of[name][1]
        if group not in net_pins:
            net_pins[group] = service.logical_pins(group)
    sizes = ["over 1,000 pins", "100 to 1,000 pins", "under 100 pins"]

    def size_of(pins):
        return sizes[0] if pins > 1000 else sizes[1] if pins >= 100 else sizes[2]

    by_size = collections.defaultdict(collections.Counter)
    size_nets = collections.defaultdict(set)
    size_areas = collections.Counter()
    for name in rule_cells:
        group = served_of[name][1]
        label = size_of(net_pins[group])
        by_size[label][kind[name]] += 1
        size_nets[label].add(group)
        size_areas[label] += designs[last].area(final_logic[name])
    rows = [[label, len(size_nets[label]), by_size[label]["rules_gpl"], by_size[label]["rules"],
             sum(by_size[label].values()), f"{size_areas[label]:.1f}"] for label in sizes]
    rows.append(["total", len(net_pins), sum(row[2] for row in rows), sum(row[3] for row in rows), len(rule_cells),
                 f"{sum(size_areas.values()):.1f}"])
    out.append("DESIGN RULE BUFFERS BY NET SIZE (pins of the logical net; area in um2)")
    table(rows, ["net size", "nets", "global placement", "repair_design", "total", "area"], out)

    by_net = collections.defaultdict(collections.Counter)
    net_served = {}
    for name in rule_cells:
        served, group = served_of[name]
        by_net[group][kind[name]] += 1
        net_served[group] = served
    ranked = sorted(by_net.items(), key=lambda item: (-item[1]["rules_gpl"], -sum(item[1].values()), str(item[0])))
    rows = [[pin_name(group), net_served[group], net_pins[group], values["rules_gpl"], values["rules"]]
            for group, values in ranked[:arguments.nets] if values["rules_gpl"]]
    rest = ranked[len(rows):]
    if rest:
        rows.append([f"{len(rest)} other nets", "", "", sum(values["rules_gpl"] for group, values in rest),
                     sum(values["rules"] for group, values in rest)])
    out.append(f"DESIGN RULE BUFFERS OF GLOBAL PLACEMENT BY NET (the {arguments.nets} nets with the most)")
    if rows:
        table(rows, ["root driver", "net", "pins", "global placement", "repair_design"], out)
    else:
        out.append("none")
        out.append("")

    # Each SRAM clock cell with the net that it hangs on
    root_nets = service.root_clock_nets("core_clk")
    clock_cells = sorted(name for name in added if kind[name] == "sram_clock")
    rows = []
    on_root = []
    for name in clock_cells:
        term = service.main_input(name)
        net = service.main_net(name)
        driver = designs[last].driver.get(net) if net else None
        if net in root_nets:
            on_root.append(name)
        rows.append([name, final_logic[name], term or "", net or "(none)", pin_name(driver),
                     "yes" if net in root_nets else ""])
    out.append(f"SRAM CLOCK CELLS (core_clk root nets: {', '.join(sorted(root_nets)) or 'none'})")
    if rows:
        table(rows, ["cell", "master", "pin", "net", "driver", "root net"], out)
    else:
        out.append("none")
        out.append("")
    out.append(f"SRAM clock cells on the core_clk root net: {len(on_root)} of {len(clock_cells)}"
               + (f" ({', '.join(on_root)})" if on_root else ""))
    out.append("")

    print("\n".join(out))
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(1)
    print(f"PASS  {arguments.level}: {len(added)} new cells, {len(removed)} gone, "
          f"{total_added:+d} against synthesis")


if __name__ == "__main__":
    main()
