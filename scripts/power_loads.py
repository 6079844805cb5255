#!/usr/bin/env python3
"""Register load fractions and SRAM enables of pnt in the RTL workload run."""

import argparse
import re
import sys

from power_units import bank_of, unit_of

CLOCKS = ["core_clk", "fwd_clk0", "fwd_clk1", "fwd_clk2", "fwd_clk3", "apb_clk"]
CLOCK_SIGNAL = {
    "core_clk": "pnt_tb.core_clk",
    "fwd_clk0": "pnt_tb.fwd_clk[0]",
    "fwd_clk1": "pnt_tb.fwd_clk[1]",
    "fwd_clk2": "pnt_tb.fwd_clk[2]",
    "fwd_clk3": "pnt_tb.fwd_clk[3]",
    "apb_clk": "pnt_tb.apb_clk",
}

# cells that pass a clock on, with their input and output pins
CLOCK_CELLS = [
    (re.compile(r"^ICG"), "CLK", "GCLK"),
    (re.compile(r"^(BUF|HB)"), "A", "Y"),
]
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
MACRO_CELL = re.compile(r"^fakeram")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}; escaped names without their backslash."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^module\s+pnt\b", text, re.M):
        raise SystemExit(f"power_loads: {path} holds no module pnt")
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
    return instances


def trace_clock(net, drivers, instances):
    """Clock port behind a register's clock net, and the clock gates on the way."""
    gates = []
    for _ in range(64):
        if net in CLOCKS:
            return net, gates
        if net not in drivers:
            raise ValueError(f"clock net {net} has no clock cell or port behind it")
        name, input_pin = drivers[net]
        if instances[name][0].startswith("ICG"):
            gates.append(name)
        net = instances[name][1][input_pin]
    raise ValueError(f"clock net {net} runs through more than 64 cells")


def find_banks(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pattern, input_pin, output_pin in CLOCK_CELLS:
            if pattern.match(cell) and output_pin in pins:
                drivers[pins[output_pin]] = (name, input_pin)

    banks = {}
    macros = []
    for name, (cell, pins) in sorted(instances.items()):
        if MACRO_CELL.match(cell):
            macros.append((name, cell))
            continue
        if not REGISTER_CELL.match(cell) or unit_of(name) == "spare cells":
            continue
        found = bank_of(name)
        if found is None:
            raise ValueError(f"register {name} ({cell}) has no RTL variable in its name")
        bank, bit = found
        clock, gates = trace_clock(pins["CLK"], drivers, instances)
        entry = banks.setdefault(bank, {"unit": unit_of(name), "clock": clock, "gates": set(), "bits": set()})
        if entry["clock"] != clock:
            raise ValueError(f"bank {bank} has registers on {entry['clock']} and on {clock}")
        entry["gates"].update(gates)
        entry["bits"].add(bit)
    for bank, entry in banks.items():
        if None in entry["bits"] and len(entry["bits"]) > 1:
            raise ValueError(f"bank {bank} has both a one-bit register and indexed ones")
    return banks, macros


def low_bit(name):
    """Index of a bank's lowest bit in the flop names, as an expression of the probe."""
    # Synthesis names the flops of a vector by its declared index, so one declared [3:1] starts at 1,
    # but it numbers the bits of a packed array of vectors from 0.
    return f"(($dimensions(pnt_tb.dut.{name}) == 1) ? $low(pnt_tb.dut.{name}) : 0)"


def write_probe(banks, macros, path):
    names = sorted(banks)
    lines = [
        "// Register loads and SRAM enables of the RTL, bound into the testbench. Written by",
        "// scripts/power_loads.py from the layout's netlist.",
        "module pnt_power_probe;",
        "  timeunit 1ps;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int BANKS = {len(names)};",
        f"  localparam int MACROS = {len(macros)};",
        "",
        "  // window: whole block periods between output starts, +power_first and +power_blocks",
        "  int first = 1;",
        "  int blocks = 17;",
        "  int starts = 0;",
        "  bit window = 0;",
        "  int resets = 0;",
        "  longint window_from = -1;",
        "  longint window_to = -1;",
        f"  longint cycles[{len(CLOCKS)}];",
        "  longint loads[BANKS];",
        "  longint enabled[MACROS];",
        "  longint written[MACROS];",
        "  longint read[MACROS];",
        "  string counts_file = \"power_counts.txt\";",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"power_first=%d\", first));",
        "    void'($value$plusargs(\"power_blocks=%d\", blocks));",
        "    void'($value$plusargs(\"power_counts=%s\", counts_file));",
        "  end",
        "",
    ]
    for index, name in enumerate(names):
        width = 1 if banks[name]["bits"] == {None} else max(banks[name]["bits"]) + 1
        lines.append(f"  logic [{width - 1}:0] last_{index};")
    lines.append("")

    for clock_index, clock in enumerate(CLOCKS):
        members = [(index, name) for index, name in enumerate(names) if banks[name]["clock"] == clock]
        lines.append(f"  always @(negedge {CLOCK_SIGNAL[clock]}) begin")
        if clock == "core_clk":
            lines += [
                "    if (pnt_tb.out_valid && pnt_tb.out_sob) begin",
                "      starts++;",
                "    end",
                "    window = starts >= first && starts < first + blocks;",
                "    if (window && window_from < 0) window_from = $time;",
                "    if (!window && window_from >= 0 && window_to < 0) window_to = $time;",
                "    if (window && !pnt_tb.core_rst_n) resets++;",
            ]
            for macro_index, (macro, _) in enumerate(macros):
                pins = f"pnt_tb.dut.{macro}"
                lines += [
                    f"    if (window && {pins}.ce_in) enabled[{macro_index}]++;",
                    f"    if (window && {pins}.ce_in && {pins}.we_in) written[{macro_index}]++;",
                    f"    if (window && {pins}.ce_in && !{pins}.we_in) read[{macro_index}]++;",
                ]
        lines.append(f"    if (window) cycles[{clock_index}]++;")
        for index, name in members:
            bits = banks[name]["bits"]
            width = 1 if bits == {None} else max(bits) + 1
            mask = 1 if bits == {None} else sum(1 << bit for bit in bits)
            value = f"{width}'(pnt_tb.dut.{name}) << {low_bit(name)}"
            lines.append(f"    if (window && ((({value}) ^ last_{index}) & {width}'h{mask:x}) != 0) loads[{index}]++;")
            lines.append(f"    last_{index} = {value};")
        lines.append("  end")
        lines.append("")

    lines += [
        "  final begin",
        "    int handle;",
        "    handle = $fopen(counts_file, \"w\");",
        "    $fdisplay(handle, \"window %0d %0d %0d %0d %0d\", first, blocks, window_from, window_to, resets);",
    ]
    for clock_index, clock in enumerate(CLOCKS):
        lines.append(f"    $fdisplay(handle, \"cycles {clock} %0d\", cycles[{clock_index}]);")
    for index, name in enumerate(names):
        lines.append(f"    $fdisplay(handle, \"bank {name} %0d %0d %0d\", loads[{index}], $bits(pnt_tb.dut.{name}), "
                     f"{low_bit(name)});")
    for macro_index, (macro, _) in enumerate(macros):
        lines.append(f"    $fdisplay(handle, \"macro {macro} %0d %0d %0d\", enabled[{macro_index}], "
                     f"written[{macro_index}], read[{macro_index}]);")
    lines += [
        "    $fclose(handle);",
        "  end",
        "",
        "endmodule",
        "",
        "bind pnt_tb pnt_power_probe u_power_probe ();",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_banks(banks, macros, path):
    with open(path, "w") as handle:
        handle.write("bank\tunit\tclock\tgates\tflops\tlowest\thighest\n")
        for name in sorted(banks):
            entry = banks[name]
            gates = ",".join(sorted(entry["gates"])) or "-"
            bits = [0] if entry["bits"] == {None} else sorted(entry["bits"])
            handle.write(f"{name}\t{entry['unit']}\t{entry['clock']}\t{gates}\t{len(entry['bits'])}\t"
                         f"{bits[0]}\t{bits[-1]}\n")
        for macro, cell in macros:
            handle.write(f"{macro}\t{unit_of(macro)}\tcore_clk\tmacro:{cell}\t0\t0\t0\n")


def probe(args):
    instances = read_netlist(args.netlist)
    try:
        banks, macros = find_banks(instances)
    except ValueError as error:
        raise SystemExit(f"power_loads: {error}")
    if not banks or not macros:
        raise SystemExit(f"power_loads: {args.netlist} gives {len(banks)} register banks and {len(macros)} macros")
    write_probe(banks, macros, args.probe)
    write_banks(banks, macros, args.banks)
    flops = sum(len(entry["bits"]) for entry in banks.values())
    print(f"power_loads: {flops} flops in {len(banks)} banks, {len(macros)} macros, probe {args.probe}")


def read_counts(path):
    window = None
    cycles = {}
    loads = {}
    macros = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "window" and len(words) == 6:
                window = tuple(int(word) for word in words[1:])
            elif words[0] == "cycles" and len(words) == 3:
                cycles[words[1]] = int(words[2])
            elif words[0] == "bank" and len(words) == 5:
                loads[words[1]] = tuple(int(word) for word in words[2:])
            elif words[0] == "macro" and len(words) == 5:
                macros[words[1]] = tuple(int(word) for word in words[2:])
            else:
                raise SystemExit(f"power_loads: {path}: unparsed line: {line.rstrip()}")
    return window, cycles, loads, macros


def read_banks(path):
    banks = {}
    macros = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["bank", "unit", "clock", "gates", "flops", "lowest", "highest"]:
            raise SystemExit(f"power_loads: {path}: not a bank table")
        for line in handle:
            bank, unit, clock, gates, flops, lowest, highest = line.rstrip("\n").split("\t")
            if gates.startswith("macro:"):
                macros[bank] = (unit, gates[len("macro:"):])
            else:
                banks[bank] = {"unit": unit, "clock": clock, "gates": gates, "flops": int(flops),
                               "lowest": int(lowest), "highest": int(highest)}
    return banks, macros


def count(args):
    banks, macro_cells = read_banks(args.banks)
    window, cycles, loads, macros = read_counts(args.counts)
    problems = []
    if window is None:
        problems.append("no window line")
    else:
        first, blocks, start, end, resets = window
        if start < 0 or end < 0:
            problems.append(f"the window of {blocks} blocks from output block {first} did not close")
        if resets:
            problems.append(f"reset asserted in {resets} cycles of the window")
    for clock in CLOCKS:
        if cycles.get(clock, 0) <= 0:
            problems.append(f"no {clock} cycles in the window")
    for bank in banks:
        if bank not in loads:
            problems.append(f"no count for bank {bank}")
        else:
            _, bits, low = loads[bank]
            if banks[bank]["lowest"] < low or banks[bank]["highest"] >= low + bits:
                problems.append(f"bank {bank} has flops {banks[bank]['lowest']} to {banks[bank]['highest']}, "
                                f"outside its RTL bits {low} to {low + bits - 1}")
    for macro in macro_cells:
        if macro not in macros:
            problems.append(f"no count for macro {macro}")
    extra = (set(loads) - set(banks)) | (set(macros) - set(macro_cells))
    if extra:
        problems.append(f"counts for {len(extra)} names not in the bank table, such as {sorted(extra)[0]}")
    if problems:
        for problem in problems:
            print(f"power_loads: FAIL {problem}", file=sys.stderr)
        raise SystemExit(1)

    with open(args.output, "w") as handle:
        handle.write("bank\tunit\tclock\tgates\tflops\trtl_bits\tcycles\tloads\tfraction\n")
        for bank in sorted(banks):
            entry = banks[bank]
            total = cycles[entry["clock"]]
            loaded, bits, _ = loads[bank]
            handle.write(f"{bank}\t{entry['unit']}\t{entry['clock']}\t{entry['gates']}\t{entry['flops']}\t{bits}\t"
                         f"{total}\t{loaded}\t{loaded / total:.4f}\n")
    with open(args.macros, "w") as handle:
        handle.write("macro\tcell\tcycles\tenabled\twritten\tread\n")
        for macro in sorted(macro_cells):
            enabled, written, read = macros[macro]
            handle.write(f"{macro}\t{macro_cells[macro][1]}\t{cycles['core_clk']}\t{enabled}\t{written}\t{read}\n")
    print(f"power_loads: {len(banks)} banks and {len(macro_cells)} macros over {cycles['core_clk']} core cycles, "
          f"{args.output}")

    # The same run in the four-state simulator. Reset ends one core cycle later there, so a bank
    # whose timing runs from reset and not from the data may count otherwise.
    if args.other:
        other_window, other_cycles, other_loads, other_macros = read_counts(args.other)
        if other_window is None or other_cycles != cycles:
            raise SystemExit(f"power_loads: {args.other} does not cover the same window")
        differing = [bank for bank in sorted(banks) if other_loads.get(bank) != loads[bank]]
        differing += [macro for macro in sorted(macro_cells) if other_macros.get(macro) != macros[macro]]
        with open(args.differences, "w") as handle:
            handle.write("name\tloads\tother\n")
            for name in differing:
                here = loads.get(name, macros.get(name))
                there = other_loads.get(name, other_macros.get(name))
                handle.write(f"{name}\t{here[0] if here else '-'}\t{there[0] if there else '-'}\n")
        print(f"power_loads: {len(banks) + len(macro_cells) - len(differing)} of {len(banks) + len(macro_cells)} "
              f"banks and macros count the same in {args.other}, the rest in {args.differences}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("probe", help="write the probe and the bank table from a netlist")
    making.add_argument("--netlist", required=True)
    making.add_argument("--probe", required=True)
    making.add_argument("--banks", required=True)
    counting = commands.add_parser("count", help="load fractions from the probe's counts")
    counting.add_argument("--banks", required=True)
    counting.add_argument("--counts", required=True)
    counting.add_argument("--output", required=True)
    counting.add_argument("--macros", required=True)
    counting.add_argument("--other", help="counts of the same run in another simulator")
    counting.add_argument("--differences", help="banks and macros that count otherwise there")
    args = parser.parse_args()
    if args.command == "probe":
        probe(args)
    else:
        count(args)


if __name__ == "__main__":
    main()
