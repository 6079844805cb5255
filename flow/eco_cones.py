#!/usr/bin/env python3
"""Finds what a functional change alters in a synthesized netlist, and the logic to bring in.

Both netlists are flat gate-level Verilog from synthesis, with registers named after the RTL.
Each net gets a structural signature: registers, macros, clock gates, tie cells and ports are
leaves, and a gate's signature is its cell and the signatures on its input pins. A register, clock
gate, macro or output port of the new netlist whose input signatures differ from the start's is
changed, and one that the start lacks is new. The cone behind each changed input is copied from
the new netlist until it meets a net whose signature the start netlist also has and whose driver
the layout still holds. The result is a Tcl file of lists for the layout's ECO stage.
"""
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_directions(lef_files):
    outputs = defaultdict(set)
    master = None
    pin = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        module = text[text.index("module"):]
        header_end = module.index(";")
        body = module[header_end + 1:]
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT_RE.findall(body):
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(min(int(msb), int(lsb)),
                                                                        max(int(msb), int(lsb)) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in CELL_RE.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in PIN_RE.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs_of = outputs

    def is_leaf(self, master):
        return (master.startswith(("DFF", "SDF", "ICG", "TIE", "DHL", "DLL", "fakeram"))
                or master.startswith("ASYNC"))


def function(master):
    """The logic function of a cell, without its drive strength and threshold voltage."""
    return re.sub(r"x(p\d+|\d+(p\d+)?)f?$", "", master.split("_ASAP7")[0])


def base(name):
    return name.split("$", 1)[0]


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(lib_files):
    """Output pin functions of every cell, as Python expressions over its input pins."""
    functions = defaultdict(dict)
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        expression = "0" if text == "0" else "MASK"
                    else:
                        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


def leaf_value(key):
    """The same random patterns for a leaf of the same name in both netlists."""
    seed = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


def signatures(netlist, functions):
    """Net values over random patterns at the leaves."""
    memo = {}

    def leaf(net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in netlist.inputs:
            return leaf_value(("PORT", net))
        if net not in netlist.driver:
            return leaf_value(("UNDRIVEN", net))
        inst, pin = netlist.driver[net]
        master = netlist.cells[inst][0]
        if master.startswith("TIEHI"):
            return MASK
        if master.startswith("TIELO"):
            return 0
        if netlist.is_leaf(master):
            return leaf_value(("LEAF", base(inst), pin))
        return None

    def signature(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            value = leaf(top)
            if value is not None:
                memo[top] = value
                stack.pop()
                continue
            inst, pin = netlist.driver[top]
            master, connections = netlist.cells[inst]
            inputs = {p: n for p, n in connections.items() if p not in netlist.outputs_of[master]}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            expression = functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"eco_cones: no function for {master} pin {pin}")
            values = {p: memo[n] for p, n in inputs.items()}
            values["MASK"] = MASK
            memo[top] = eval(expression, {"__builtins__": {}}, values) & MASK
            stack.pop()
        return memo[net]

    return signature


def structures(netlist):
    """Net hashes from the cells' functions and the hashes on their pins; equal hashes mean equal
    logic, whatever the values over the patterns."""
    memo = {}

    def structure(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key = None
            if top in netlist.inputs:
                key = ("PORT", top)
            elif top not in netlist.driver:
                key = ("OTHER", top)
            else:
                inst, pin = netlist.driver[top]
                master = netlist.cells[inst][0]
                if master.startswith("TIE"):
                    key = ("TIE", master[:5])
                elif netlist.is_leaf(master):
                    key = ("LEAF", base(inst), pin)
            if key is not None:
                memo[top] = hashlib.sha1(repr(key).encode()).hexdigest()
                stack.pop()
                continue
            inst, pin = netlist.driver[top]
            master, connections = netlist.cells[inst]
            inputs = sorted((p, n) for p, n in connections.items() if p not in netlist.outputs_of[master])
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            kind = function(master)
            if kind == "BUF":
                memo[top] = memo[inputs[0][1]]
            else:
                key = (kind, pin, tuple((p, memo[n]) for p, n in inputs))
                memo[top] = hashlib.sha1(repr(key).encode()).hexdigest()
            stack.pop()
        return memo[net]

    return structure


SMALL_SUPPORT = 18


def supports(netlist):
    """Leaves behind each net, for nets with at most SMALL_SUPPORT of them (None for more)."""
    memo = {}

    def leaf_key(net):
        if net in netlist.inputs:
            return ("PORT", net)
        if net not in netlist.driver:
            return ("OTHER", net)
        inst, pin = netlist.driver[net]
        master = netlist.cells[inst][0]
        if master.startswith("TIE"):
            return ()
        if netlist.is_leaf(master):
            return ("LEAF", base(inst), pin)
        return None

    def support(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key = leaf_key(top)
            if key is not None:
                memo[top] = frozenset([key]) if key else frozenset()
                stack.pop()
                continue
            inst, pin = netlist.driver[top]
            master, connections = netlist.cells[inst]
            inputs = [n for p, n in connections.items() if p not in netlist.outputs_of[master]]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            union = frozenset()
            for n in inputs:
                if memo[n] is None:
                    union = None
                    break
                union = union | memo[n]
                if len(union) > SMALL_SUPPORT:
                    union = None
                    break
            memo[top] = union
            stack.pop()
        return memo[net]

    return support


TABLES = {}


def truth_table(netlist, functions, support_of, net):
    """The function of a net over its own small support, in a fixed order of the leaves. The nets
    worked out on the way are kept for the next net of the same netlist and support, since the
    endpoints of one cone, such as the bits of a product, share their support."""
    leaves = sorted(support_of(net))
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        length = 2 * block
        while length < width:
            pattern |= pattern << length
            length *= 2
        values[leaf] = pattern
    memo = TABLES.setdefault((id(netlist), tuple(leaves)), {})
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        if top in ("1'b0", "1'h0"):
            memo[top] = 0
        elif top in ("1'b1", "1'h1"):
            memo[top] = mask
        elif top in netlist.inputs:
            memo[top] = values[("PORT", top)]
        else:
            inst, pin = netlist.driver[top]
            master, connections = netlist.cells[inst]
            if master.startswith("TIEHI"):
                memo[top] = mask
            elif master.startswith("TIELO"):
                memo[top] = 0
            elif netlist.is_leaf(master):
                memo[top] = values[("LEAF", base(inst), pin)]
            else:
                inputs = {p: n for p, n in connections.items() if p not in netlist.outputs_of[master]}
                missing = [n for n in inputs.values() if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                local = {p: memo[n] for p, n in inputs.items()}
                memo[top] = eval(functions[master][pin], {"__builtins__": {}}, local) & mask
        stack.pop()
    return (tuple(leaves), memo[net])


def rich(value):
    """A value that is neither almost always 0 nor almost always 1 over the patterns."""
    ones = bin(value).count("1")
    return PATTERNS // 64 < ones < PATTERNS - PATTERNS // 64


def endpoints(netlist):
    """Registers, clock gates and macros by base name, with their input pins; and the output ports
    but the scan outputs, which the layout's chains drive and the RTL ties low. Spare cells carry no
    function of the design."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if name.startswith("spare_"):
            continue
        if netlist.is_leaf(master) and not master.startswith("TIE"):
            inputs = {p: n for p, n in connections.items() if p not in netlist.outputs_of[master]}
            found[base(name)] = (name, master, inputs)
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found["port:" + port] = (port, "PORT", {"port": port})
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist written from the start layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--layout_cells", required=True, help="instance names of the start layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    start = Netlist(args.start, outputs)
    new = Netlist(args.new, outputs)
    with open(args.layout_cells) as handle:
        layout_cells = set(line.strip() for line in handle if line.strip())

    functions = read_functions(args.lib)
    start_signature = signatures(start, functions)
    new_signature = signatures(new, functions)
    start_support = supports(start)
    new_support = supports(new)

    # nets of the start netlist by signature, where the layout still holds the driver
    anchors = {}
    for net, (inst, pin) in start.driver.items():
        if inst in layout_cells:
            value = start_signature(net)
            master = start.cells[inst][0]
            if start.is_leaf(master) and not master.startswith("TIE"):
                anchors.setdefault(value, ("cell", inst, pin))
    for port in start.inputs:
        anchors.setdefault(start_signature(port), ("port", port, ""))

    # and by structure, for nets that the patterns rarely set or clear, such as address decodes
    start_structure = structures(start)
    new_structure = structures(new)
    structure_anchors = {}
    for port in start.inputs:
        structure_anchors.setdefault(start_structure(port), ("port", port, ""))
    for net, (inst, pin) in start.driver.items():
        if inst in layout_cells and not start.cells[inst][0].startswith("TIE"):
            structure_anchors.setdefault(start_structure(net), ("cell", inst, pin))

    # and by the exact function over a small support, for nets that synthesis built otherwise
    start_by_support = defaultdict(list)
    for net, (inst, pin) in start.driver.items():
        if inst in layout_cells and not start.is_leaf(start.cells[inst][0]):
            support = start_support(net)
            if support:
                start_by_support[support].append((net, inst, pin))
    tables = {}

    def function_anchor(net):
        support = new_support(net)
        if not support or support not in start_by_support:
            return None
        table = truth_table(new, functions, new_support, net)
        for start_net, inst, pin in start_by_support[support]:
            if start_net not in tables:
                tables[start_net] = truth_table(start, functions, start_support, start_net)
            if tables[start_net] == table:
                return ("cell", inst, pin)
        return None

    start_ends = endpoints(start)
    new_ends = endpoints(new)
    removed = sorted(set(start_ends) - set(new_ends))
    if removed:
        sys.exit("eco_cones: the change removes registers, which this ECO does not handle: "
                 + " ".join(removed[:10]))

    # nets of the new netlist that depend on a register, macro or port that the start lacks, which
    # random patterns can miss behind a rare condition such as an address decode
    new_leaves = set(base(new_ends[key][0]) for key in new_ends if key not in start_ends)
    tainted = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in tainted:
                stack.pop()
                continue
            if top not in new.driver:
                tainted[top] = False
                stack.pop()
                continue
            inst, pin = new.driver[top]
            master, connections = new.cells[inst]
            if new.is_leaf(master):
                tainted[top] = base(inst) in new_leaves
                stack.pop()
                continue
            inputs = [n for p, n in connections.items() if p not in new.outputs_of[master]]
            missing = [n for n in inputs if n not in tainted]
            if missing:
                stack.extend(missing)
                continue
            tainted[top] = any(tainted[n] for n in inputs)
            stack.pop()
        return tainted[net]

    changed = []
    added = []
    for key in sorted(new_ends):
        name, master, inputs = new_ends[key]
        if key not in start_ends:
            added.append(key)
            continue
        start_name, start_master, start_inputs = start_ends[key]
        differing = []
        for pin, net in sorted(inputs.items()):
            if key.startswith("port:"):
                pin_net = net
                start_net = start_inputs[pin]
            else:
                pin_net = net
                start_net = start_inputs.get(pin)
            # Random patterns seldom reach a rare condition, such as a count at its limit in a
            # new state, so a small cone whose leaves differ counts as changed too.
            if (start_net is None or new_signature(pin_net) != start_signature(start_net)
                    or depends_on_new(pin_net)):
                differing.append(pin)
            elif (new_support(pin_net) or start_support(start_net)) and (
                    new_support(pin_net) != start_support(start_net)
                    or truth_table(new, functions, new_support, pin_net)
                    != truth_table(start, functions, start_support, start_net)):
                differing.append(pin)
        if differing:
            changed.append((key, differing))

    # cones from the new netlist, up to nets that the layout already has
    copied = {}
    net_names = {}
    boundary = {}
    new_registers = {base(new_ends[key][0]): key for key in added}

    def eco_net(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    def bring(net):
        stack = [net]
        while stack:
            top = stack.pop()
            if top in boundary or top in copied:
                continue
            if top in ("1'b0", "1'b1"):
                boundary[top] = ("const", top[-1], "")
                continue
            signature = new_signature(top)
            if top in new.driver:
                inst, pin = new.driver[top]
                if base(inst) in new_registers:
                    boundary[top] = ("new_register", base(inst), pin)
                    continue
            if not depends_on_new(top):
                if new_structure(top) in structure_anchors:
                    boundary[top] = structure_anchors[new_structure(top)]
                    continue
                anchor = function_anchor(top)
                if anchor:
                    boundary[top] = anchor
                    continue
            if top not in new.driver:
                sys.exit(f"eco_cones: net {top} has no driver and no match in the start")
            inst, pin = new.driver[top]
            master, connections = new.cells[inst]
            if master.startswith("TIE"):
                boundary[top] = ("const", "1" if master.startswith("TIEHI") else "0", "")
                continue
            if new.is_leaf(master):
                sys.exit(f"eco_cones: {inst} ({master}) is neither in the layout nor new")
            copied[top] = inst
            for p, n in connections.items():
                if p not in new.outputs_of[master]:
                    stack.append(n)

    targets = []
    # A changed register keeps the start layout's instance, whose name can differ from the new one
    # in the suffix that names the register's reset.
    for key, pins in changed:
        _, _, inputs = new_ends[key]
        name, master, _ = start_ends[key]
        for pin in pins:
            bring(inputs[pin])
            targets.append(("changed", key, name, master, pin, inputs[pin]))
    # The layout's stage gives a new register or clock gate its clock, and a clock gate its scan
    # enable, from the clock tree and scan enable net near it.
    for key in added:
        name, master, inputs = new_ends[key]
        for pin, net in sorted(inputs.items()):
            if pin == "CLK" or (master.startswith("ICG") and pin == "SE"):
                continue
            bring(net)
            targets.append(("new", key, name, master, pin, net))

    def net_ref(net):
        if net in boundary:
            kind, ref, pin = boundary[net]
            return f"{{{kind} {{{ref}}} {pin}}}"
        return f"{{eco {eco_net(net)} {{}}}}"

    cells = sorted(set(copied.values()))
    with open(args.out, "w") as out:
        out.write("# Written by flow/eco_cones.py from the start and the changed netlist\n")
        out.write(f"# start {args.start}\n# new {args.new}\n\n")
        out.write("# cells of the new netlist brought in: name master {pin net ...}\n")
        out.write("set eco_cells {\n")
        for inst in cells:
            master, connections = new.cells[inst]
            pins = " ".join(f"{p} {net_ref(n)}" for p, n in sorted(connections.items()))
            out.write(f"  {{{{{inst}}} {master} {{{pins}}}}}\n")
        out.write("}\n\n")
        out.write("# inputs to connect: kind, key, name in the new netlist, master, pin, net\n")
        out.write("set eco_targets {\n")
        for kind, key, name, master, pin, net in targets:
            out.write(f"  {{{kind} {{{key}}} {{{name}}} {master} {pin} {net_ref(net)}}}\n")
        out.write("}\n\n")
        out.write("# new registers and clock gates with the registers that share their clock net in the new\n")
        out.write("# netlist, and the new clock gate that drives that net, if one does\n")
        out.write("set eco_new_registers {\n")
        for key in added:
            name, master, inputs = new_ends[key]
            clock = inputs.get("CLK", "")
            gate = ""
            if clock in new.driver:
                driver = base(new.driver[clock][0])
                if driver in new_registers and new.cells[new.driver[clock][0]][0].startswith("ICG"):
                    gate = driver
            stem = re.sub(r"\[\d+\]$", "", key)
            module = key.rsplit(".", 1)[0]
            sharing = [base(i) for i, p in new.loads.get(clock, []) if base(i) in start_ends]
            index = re.search(r"\[(\d+)\]$", key)
            bank = sorted((b for b in sharing if re.sub(r"\[\d+\]$", "", b) == stem),
                          key=lambda b: abs(int(re.search(r"\[(\d+)\]$", b).group(1)) - int(index.group(1)))
                          if index and re.search(r"\[(\d+)\]$", b) else 0)
            if not bank:
                bank = sorted(b for b in sharing if b.rsplit(".", 1)[0] == module)
            # a register of a new instance, such as a new synchronizer, takes its bank from the
            # nearest enclosing module that the layout has registers of on the same clock
            while not bank and "." in module:
                module = module.rsplit(".", 1)[0]
                bank = sorted(b for b in sharing if b.startswith(module + "."))
            bank = bank[:4]
            out.write(f"  {{{{{key}}} {{{name}}} {master} {{{' '.join('{' + b + '}' for b in bank)}}} {{{gate}}}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(changed)} changed endpoints, {len(added)} new, {len(cells)} cells to bring in, "
          f"{len(boundary)} boundary nets")
    for key, pins in changed:
        print(f"eco_cones: changed {key} ({' '.join(pins)})")
    for key in added:
        print(f"eco_cones: new {key}")


if __name__ == "__main__":
    main()
