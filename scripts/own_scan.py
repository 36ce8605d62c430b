import argparse
import collections
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist  # noqa: E402

BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDFH")
REGISTER = re.compile(r"(DFF|SDF)")
EXTRA_CYCLES = 64
PERIOD_NS = 10.0


class TraceError(Exception):
    pass


class Level:
    """Loads of every net of one module, through its assignments."""

    def __init__(self, module, partition_cell=None):
        self.module = module
        self.partition_cell = partition_cell
        self.loads = collections.defaultdict(list)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    self.loads[bit].append((instance, pin, len(bits) - 1 - position))
        self.aliases = collections.defaultdict(list)
        for left, right in module.assigns:
            self.aliases[right].append(left)
        self.outputs = set()
        for name, direction in module.direction.items():
            if direction == "output":
                self.outputs.update(module.bits(name))

    def pin_net(self, instance, pin, index=0):
        bits = instance.pins.get(pin)
        if not bits:
            raise TraceError(f"{instance.name} has nothing on {pin}")
        return bits[len(bits) - 1 - index]

    def ends(self, net, inverted, seen):
        """Scan inputs, partition inputs and scan outputs that a net reaches
        through buffers and inverters."""
        found = []
        for alias in self.aliases.get(net, []):
            found += self.ends(alias, inverted, seen)
        if net in self.outputs and net.startswith("scan_out"):
            found.append(("port", net, inverted))
        for instance, pin, index in self.loads.get(net, []):
            if (instance.name, pin) in seen:
                raise TraceError(f"loop through {instance.name}")
            seen.add((instance.name, pin))
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif instance.cell == self.partition_cell and pin == "scan_in":
                found.append(("partition", (instance, index), inverted))
            elif BUFFER.match(instance.cell) and pin == "A":
                found += self.ends(self.pin_net(instance, "Y"), inverted, seen)
            elif INVERTER.match(instance.cell) and pin == "A":
                found += self.ends(self.pin_net(instance, "Y"), not inverted, seen)
        return found


def trace(level, start, partition=None, visited=None):
    """Follows one chain from a scan_in bit to its scan_out bit. Returns the
    port reached, the flop count and whether the output is inverted."""
    net = start
    inverted = False
    length = 0
    if visited is None:
        visited = set()
    while True:
        ends = level.ends(net, inverted, set())
        if len(ends) != 1:
            names = ", ".join(describe(end) for end in ends) or "nothing"
            raise TraceError(f"{net} reaches {len(ends)} scan inputs or outputs: {names}")
        kind, target, inverted = ends[0]
        if kind == "port":
            return target, length, inverted
        if kind == "flop":
            key = (id(level), target.name)
            if key in visited:
                raise TraceError(f"{target.name} is met twice")
            visited.add(key)
            length += 1
            # The scan flop keeps SI and shows it inverted on QN.
            inverted = not inverted
            net = level.pin_net(target, "QN")
            continue
        if partition is None:
            raise TraceError("the chain enters the partition, whose netlist was not given")
        instance, index = target
        port, inner, inner_inverted = trace(partition, f"scan_in[{index}]", visited=visited)
        length += inner
        inverted ^= inner_inverted
        outer_index = int(re.search(r"\[(\d+)\]", port).group(1))
        net = level.pin_net(instance, "scan_out", outer_index)


def describe(end):
    kind, target, _ = end
    if kind == "flop":
        return target.name
    if kind == "partition":
        return f"{target[0].name}/scan_in[{target[1]}]"
    return target


def harness(module, chains):
    """A testbench that shifts a pattern through every chain at once."""
    width = len(module.bits("scan_in"))
    longest = max(length for _, length, _ in chains)
    cycles = longest + EXTRA_CYCLES
    ties = []
    for name in module.ports:
        if module.direction.get(name) != "input":
            continue
        if name in ("core_clk", "apb_clk", "scan_en", "test_mode", "scan_in"):
            continue
        value = "'1" if name.endswith("_rst_n") else "'0"
        ties.append(f"    .{name}({value}),")
    outputs = [f"    .{name}()," for name in module.ports
               if module.direction.get(name) == "output" and name != "scan_out"]
    clocks = [name for name in ("core_clk", "apb_clk") if name in module.ports]
    half = PERIOD_NS / 2
    lines = [
        "`timescale 1ns/1ps",
        "module own_scan_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int PORT [CHAINS] = '{" + ", ".join(str(c[0]) for c in chains) + "};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c[1]) for c in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(c[2])) for c in chains) + "};",
        "",
        "  // CLOCKS AT 100 MHZ",
    ]
    for clock in clocks:
        lines += [f"  logic {clock} = 1'b0;", f"  always #{half} {clock} = ~{clock};"]
    lines += [
        "",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
        f"  {module.name} dut (",
    ]
    lines += [f"    .{clock}({clock})," for clock in clocks]
    lines += ties + outputs
    lines += [
        "    .scan_en(1'b1),",
        "    .test_mode(1'b1),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out)",
        "  );",
        "",
        "  // PATTERN",
        "  bit sent [CHAINS][CYCLES + 1];",
        "  int unsigned state [CHAINS];",
        "",
        "  function automatic bit next_bit(int chain);",
        "    state[chain] = state[chain] * 1664525 + 1013904223;",
        "    return state[chain][23];",
        "  endfunction",
        "",
        "  // SHIFT AND COMPARE",
        "  // Every flop starts unknown, so a chain output must stay X for",
        "  // exactly LENGTH cycles and then return the pattern.",
        "  int errors [CHAINS];",
        "  int matched [CHAINS];",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h2545_F491 + 977 * PORT[chain];",
        "      sent[chain][0] = next_bit(chain);",
        "      scan_in[PORT[chain]] = sent[chain][0];",
        "    end",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        logic seen;",
        "        seen = scan_out[PORT[chain]];",
        "        if (cycle < LENGTH[chain]) begin",
        "          if (seen !== 1'bx) begin",
        "            if (errors[chain] < 5)",
        "              $display(\"chain %0d: %b after %0d cycles, before the pattern can arrive\","
        " PORT[chain], seen, cycle);",
        "            errors[chain]++;",
        "          end",
        "        end else if (seen !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin",
        "          if (errors[chain] < 5)",
        "            $display(\"chain %0d: %b after %0d cycles, expected %b\", PORT[chain], seen,"
        " cycle, sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);",
        "          errors[chain]++;",
        "        end else begin",
        "          matched[chain]++;",
        "        end",
        "        sent[chain][cycle] = next_bit(chain);",
        "        scan_in[PORT[chain]] = sent[chain][cycle];",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"CHAIN %0d %s length %0d matched %0d errors %0d\", PORT[chain],",
        "               errors[chain] == 0 && matched[chain] > 0 ? \"PASS\" : \"FAIL\",",
        "               LENGTH[chain], matched[chain], errors[chain]);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="stitched netlist of the top")
    parser.add_argument("--partition", help="stitched netlist of the partition")
    parser.add_argument("--top-cell", default="ucid_top")
    parser.add_argument("--psf-cell", default="ucid_psf")
    parser.add_argument("--files", nargs="*", default=[], help="SRAM models and other sources")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--sim", required=True, help="simulator command line")
    parser.add_argument("--sim-library", required=True, help="option naming a cell library, with {file}")
    parser.add_argument("--sim-top", required=True, help="option naming the top, with {name}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Copies keep the trace and the simulation on the same netlists while
    # the flow may be writing new ones.
    for name in ("top", "partition"):
        source = getattr(args, name)
        if source:
            copy = out / f"{name}.v"
            try:
                shutil.copyfile(source, copy)
            except OSError as error:
                print(f"own-scan: FAIL, cannot read {source}: {error}")
                return 1
            setattr(args, name, str(copy))

    try:
        chains = chains_of(args)
    except (own_netlist.NetlistError, TraceError) as error:
        print(f"own-scan: FAIL, cannot trace the chains: {error}")
        return 1

    for port, length, inverted in chains:
        print(f"chain {port}: {length} flops{', inverted' if inverted else ''}")
    (out / "own_scan_tb.sv").write_text(harness(chains.module, chains))

    command = shlex.split(args.sim) + [str(out / "own_scan_tb.sv"), args.top]
    if args.partition:
        command.append(args.partition)
    command += args.files
    command += shlex.split(args.sim_library.format(file=args.cells))
    command += shlex.split(args.sim_top.format(name="own_scan_tb"))
    log = out / "sim.log"
    (out / "sim.cmd").write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"own-scan: FAIL, the simulation ran past {args.timeout} s")
        return 1

    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"CHAIN (\d+) (PASS|FAIL) length (\d+) matched (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
        elif line.startswith("chain "):
            print(line)
    failed = [port for port, _, _ in chains if results.get(port, ("FAIL",))[0] != "PASS"]
    flops = sum(length for _, length, _ in chains)
    if status != 0 or failed:
        reason = f"simulator exit {status}" if status != 0 else ""
        if failed:
            reason = (reason + ", " if reason else "") + "chains " + " ".join(map(str, failed))
        print(f"own-scan: FAIL, {reason} (log {log})")
        return 1
    print(f"own-scan: PASS, {len(chains)} chains, {flops} flops shifted at 100 MHz, "
          f"longest {max(length for _, length, _ in chains)}, {chains.off_chain} flops on no chain")
    return 0


class Chains(list):
    module = None
    off_chain = 0


def chains_of(args):
    top = own_netlist.read(args.top)
    if args.top_cell not in top:
        raise TraceError(f"{args.top} defines no {args.top_cell}")
    module = top[args.top_cell]
    level = Level(module, args.psf_cell)
    partition = None
    if args.partition:
        modules = own_netlist.read(args.partition)
        if args.psf_cell not in modules:
            raise TraceError(f"{args.partition} defines no {args.psf_cell}")
        partition = Level(modules[args.psf_cell])

    chains = Chains()
    chains.module = module
    visited = set()
    ends = set()
    for start in module.bits("scan_in"):
        port = int(re.search(r"\[(\d+)\]", start).group(1)) if "[" in start else 0
        try:
            end, length, inverted = trace(level, start, partition, visited)
        except TraceError as error:
            raise TraceError(f"chain {port}: {error}") from None
        if end != start.replace("scan_in", "scan_out"):
            raise TraceError(f"chain {port} ends at {end}")
        if end in ends:
            raise TraceError(f"two chains end at {end}")
        ends.add(end)
        if length == 0:
            raise TraceError(f"chain {port} holds no flop")
        chains.append((port, length, inverted))

    chains.sort()
    flops = [instance for instance in module.instances if REGISTER.match(instance.cell)]
    if partition is not None:
        flops += [instance for instance in partition.module.instances if REGISTER.match(instance.cell)]
    chains.off_chain = len(flops) - len(visited)
    return chains


if __name__ == "__main__":
    sys.exit(main())
