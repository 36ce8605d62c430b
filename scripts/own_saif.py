import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist  # noqa: E402

ITEM = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The timer keeps the brackets of an escaped instance name escaped, and
# every other character of it plain.
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_nets(path, scopes):
    """Activity of the nets in each scope, a scope being a list of instance names."""
    wanted = {tuple(scope): {} for scope in scopes}
    stack = []
    header = {}
    with open(path) as handle:
        text = handle.read()
    tokens = ITEM.findall(text)
    index = 0
    depth_names = []
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                depth_names.append(unescape(tokens[index + 2]))
                stack.append("INSTANCE")
                index += 3
                continue
            if keyword in ("DURATION", "TIMESCALE", "DIVIDER"):
                end = tokens.index(")", index)
                header[keyword] = tokens[index + 2:end]
                index = end + 1
                continue
            scope = tuple(depth_names)
            if keyword == "NET" and scope in wanted:
                index = read_entries(tokens, index + 2, wanted[scope])
                continue
            stack.append(keyword)
            index += 2
            continue
        if token == ")":
            if not stack:
                raise SaifError(f"{path}: unbalanced parentheses")
            if stack.pop() == "INSTANCE":
                depth_names.pop()
        index += 1
    if "DURATION" not in header:
        raise SaifError(f"{path}: no duration")
    return header, wanted


def read_entries(tokens, index, nets):
    """Reads '(name (T0 a) (T1 b) (TX c) (TC d)) ...' up to the closing ')'."""
    while tokens[index] == "(":
        name = unescape(tokens[index + 1])
        index += 2
        values = {}
        while tokens[index] == "(":
            values[tokens[index + 1]] = tokens[index + 2]
            if tokens[index + 3] != ")":
                raise SaifError(f"cannot read the activity of {name}")
            index += 4
        if tokens[index] != ")":
            raise SaifError(f"cannot read the activity of {name}")
        nets[name] = values
        index += 1
    return index + 1


def plain(name):
    """A name as the simulator writes it, without the reader's escape mark."""
    return name[1:] if name.startswith("\\") else name


# The simulator writes the activity of each module's nets and none for the
# cells, while the timer reads activity by cell pin. Each pin therefore takes
# the activity of the net on it.
def pin_entries(module, nets, skip_cells):
    lines = []
    pins = 0
    for instance in module.instances:
        if instance.cell in skip_cells:
            continue
        entries = []
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                values = nets.get(plain(bit))
                if values is None:
                    continue
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                states = " ".join(f"({key} {value})" for key, value in values.items())
                entries.append(f"({name} {states})")
        if entries:
            pins += len(entries)
            lines.append(f"(INSTANCE {escape(plain(instance.name))}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    return lines, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="the top's instance in the bench, as a/b")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--psf-netlist", required=True)
    parser.add_argument("--psf-instance", required=True)
    parser.add_argument("--top-cell", default="ucid_top")
    parser.add_argument("--psf-cell", default="ucid_psf")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    psf_scope = scope + [args.psf_instance]
    header, nets = read_nets(args.saif, [scope, psf_scope])
    top_nets, psf_nets = nets[tuple(scope)], nets[tuple(psf_scope)]
    if not top_nets or not psf_nets:
        raise SaifError(f"{args.saif}: no nets under {args.scope} or its partition")

    top = own_netlist.read(args.top_netlist)[args.top_cell]
    psf = own_netlist.read(args.psf_netlist)[args.psf_cell]
    top_lines, top_pins = pin_entries(top, top_nets, {args.psf_cell})
    ports = []
    for name in top.ports:
        for bit in top.bits(name):
            if bit in top_nets:
                states = " ".join(f"({key} {value})" for key, value in top_nets[bit].items())
                ports.append(f"({bit} {states})")
    top_lines = ["(NET"] + ports + [")"] + top_lines
    top_pins += len(ports)
    psf_lines, psf_pins = pin_entries(psf, psf_nets, set())

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             f"(TIMESCALE {' '.join(header.get('TIMESCALE', ['1', 'ps']))})",
             f"(DURATION {header['DURATION'][0]})", "(DIVIDER / )"]
    for name in scope:
        lines.append(f"(INSTANCE {escape(name)}")
    lines += top_lines
    lines.append(f"(INSTANCE {escape(args.psf_instance)}")
    lines += psf_lines
    lines.append(")")
    lines += [")"] * len(scope)
    lines.append(")")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"own_saif: {top_pins + psf_pins} pins from {len(top_nets) + len(psf_nets)} nets")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, SaifError, own_netlist.NetlistError) as error:
        print(f"own_saif: {error}")
        sys.exit(1)
