#!/usr/bin/env python3
"""Power of pnt by unit and class, checked against the sign-off run's report."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

from power_units import UNITS, bank_of, unit_of

CLASSES = ["clock tree", "register clock pins", "register data", "combinational", "hold buffers", "leakage"]

# the sign-off's groups, each the sum of some of our classes with their leakage
GROUPS = {
    "clock_power_mw": "clock",
    "sequential_power_mw": "register",
    "combinational_power_mw": "logic",
}

# The read and write rates that the function needs, per macro and per 512-cycle block: a band's
# block is 128 words of four bins over two 256x128 macros, written once and read once, and a
# correlator writes and reads its 32 crossover bins once.
NEEDED = {"fakeram_256x128": (64, 64), "fakeram_32x46": (32, 32)}
BLOCK_CYCLES = 512

INSTANCE_COLUMNS = ["instance", "cell", "group", "internal", "switching", "leakage", "clock_pin", "leaf_clock"]
LOAD_COLUMNS = ["bank", "unit", "clock", "gates", "flops", "rtl_bits", "cycles", "loads", "fraction"]
MACRO_COLUMNS = ["macro", "cell", "cycles", "enabled", "written", "read"]


class Failure(Exception):
    pass


def read_table(path, columns, empty=False):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise Failure(f"{path}: header {header}, expected {columns}")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise Failure(f"{path} line {number}: {len(row)} fields, expected {len(columns)}")
            rows.append(dict(zip(columns, row)))
    if not rows and not empty:
        raise Failure(f"{path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        raise Failure(f"{path}: {key} of {row['instance']} is not a number: {row[key]}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(instances_path):
    """Power in mW by unit and class, macros apart, and the register rows by bank."""
    rows = read_table(instances_path, INSTANCE_COLUMNS)
    table = {unit: {name: 0.0 for name in CLASSES} for unit in UNITS}
    groups = {group: 0.0 for group in GROUPS.values()}
    counts = {unit: 0 for unit in UNITS}
    macros = []
    banks = {}
    gates = []
    for row in rows:
        name = row["instance"]
        internal, switching, leakage, clock_pin, leaf = (
            number(row, key, instances_path) * 1e3 for key in INSTANCE_COLUMNS[3:])
        unit = unit_of(name)
        counts[unit] += 1
        group = row["group"]
        if group == "macro":
            macros.append((name, row["cell"], internal, switching, leakage, clock_pin))
            continue
        if group not in ("clock", "register", "logic", "physical"):
            raise Failure(f"{instances_path}: unknown group {group} of {name}")
        cells = table[unit]
        cells["leakage"] += leakage
        dynamic = internal + switching
        if group == "clock":
            cells["clock tree"] += dynamic
            if row["cell"].startswith("ICG"):
                gates.append(dynamic)
        elif group == "register":
            cells["register clock pins"] += clock_pin
            cells["register data"] += dynamic - clock_pin
            # spare flops are tied off and belong to no RTL variable, so they form no bank
            if unit != "spare cells":
                found = bank_of(name)
                if found is None:
                    raise Failure(f"register {name} has no RTL variable in its name")
                bank = banks.setdefault(found[0], {"unit": unit, "flops": 0, "clock_pin": 0.0, "data": 0.0,
                                                   "leakage": 0.0, "leaf": 0.0})
                bank["flops"] += 1
                bank["clock_pin"] += clock_pin
                bank["data"] += dynamic - clock_pin
                bank["leakage"] += leakage
                bank["leaf"] += leaf
        elif unit == "hold buffers":
            cells["hold buffers"] += dynamic
        else:
            cells["combinational"] += dynamic
        if group != "physical":
            groups[group] += dynamic + leakage
    if not macros:
        raise Failure(f"{instances_path} has no macros")
    return table, groups, counts, macros, banks, gates


def stated_power(config):
    """Macro power by cell that a sign-off configuration and its includes state, which the sign-off
    adds to Liberty's. The faster grade scales the specification's figures with the clock."""
    stated = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not os.path.isfile(path):
            raise Failure(f"missing input {path}")
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        include = settings.get("include", [])
        pending += [include] if isinstance(include, str) else include
        stated.update(settings.get("power", {}).get("macro_mw", {}))
    return stated


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def table_text(header, rows, widths, left=1):
    """A plain text table, its first left columns flush left and the rest flush right."""
    lines = ["  ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(line, widths)))
             for line in [header] + rows]
    rule = "  ".join("-" * width for width in widths)
    return [rule, lines[0], rule] + lines[1:] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instance table of scripts/power_report.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off run folder")
    parser.add_argument("--report-json", help="the sign-off report to check against (default: its own)")
    parser.add_argument("--database", required=True, help="the layout that the instance table was made from")
    parser.add_argument("--loads", required=True, help="folder of the register load run (power_loads)")
    parser.add_argument("--rtl-root", required=True, help="checkout whose RTL and testbench the load run used")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--output", required=True, help="report")
    parser.add_argument("--banks", required=True, help="bank table, ranked")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the speed grade")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period of the speed grade")
    parser.add_argument("--limit-mw", type=float, required=True, help="standard-cell power limit of the grade")
    args = parser.parse_args()
    try:
        lines, verdict = report(args)
    except Failure as failure:
        print(f"power_report FAIL {failure}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(verdict) - 1:]))
    return 0 if verdict[-1].startswith("power_report PASS") else 1


def report(args):
    report_path = args.report_json or os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        raise Failure(f"missing input {report_path}")
    with open(report_path) as handle:
        signoff = json.load(handle)
    figures = signoff.get("figures", {})
    needed = list(GROUPS) + ["macro_power_mw", "leakage_power_mw", "power_mw"]
    absent = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if absent:
        raise Failure(f"{report_path} lacks the figures {', '.join(absent)}")

    # the sign-off run and the load run must both be of the grade whose limit is applied
    period_path = os.path.join(args.loads, "period")
    if not os.path.isfile(period_path):
        raise Failure(f"missing input {period_path}")
    with open(period_path) as handle:
        load_period = handle.read().strip()
    signed_period = figures.get("period_core_clk_ns")
    mismatched = []
    for run, period in ((f"the sign-off run {args.signoff}", signed_period), (f"the load run {args.loads}", load_period)):
        try:
            matched = abs(float(period) - args.period_ns) <= 1e-4
        except (TypeError, ValueError):
            matched = False
        if not matched:
            mismatched.append(f"{run} clocks core_clk at {period} ns")
    if mismatched:
        raise Failure(f"{' and '.join(mismatched)}, not at the grade's {args.period_ns:g} ns")
    stated_mw = stated_power(args.config)

    # the layout and the RTL must be those that the sign-off run read
    inputs = signoff.get("inputs", {})
    layout_def = os.path.splitext(args.database)[0] + ".def"
    signed_def = [digest for name, digest in inputs.items()
                  if os.path.normpath(name) == os.path.normpath(layout_def)]
    if not os.path.isfile(layout_def) or len(signed_def) != 1:
        raise Failure(f"cannot match the layout: {layout_def} or the DEF entry of {report_path} is missing")
    if sha256(layout_def) != signed_def[0]:
        raise Failure(f"{layout_def} is not the layout of the sign-off run {args.signoff}")
    # The sign-off names the sources from the project's root, and a patched copy lies under the root
    # of the load run.
    # A commit's sources taken out under the load run are named from the root, as the checkout's are.
    prefix = os.path.relpath(args.rtl_root) + "/" if os.path.relpath(args.rtl_root) != "." else ""
    if not any(name.startswith(prefix) for name in inputs):
        prefix = ""
    sources = [name for name in inputs if name[len(prefix):].startswith(("rtl/", "tb/"))
               and name.startswith(prefix)]
    changed = [name for name in sources if not os.path.isfile(os.path.join(args.rtl_root, name[len(prefix):]))
               or sha256(os.path.join(args.rtl_root, name[len(prefix):])) != inputs[name]]
    if not sources or changed:
        raise Failure(f"the load run's RTL and testbench in {args.rtl_root} differ from the sign-off run's: "
                      f"{', '.join(changed[:4]) or 'none listed'}")
    commit_path = os.path.join(args.loads, "commit")
    if not os.path.isfile(commit_path):
        raise Failure(f"missing input {commit_path}")
    with open(commit_path) as handle:
        commit = handle.read().strip()

    table, groups, counts, macros, banks, gates = classify(args.instances)
    loads = read_table(os.path.join(args.loads, "loads.tsv"), LOAD_COLUMNS)
    enables = read_table(os.path.join(args.loads, "macros.tsv"), MACRO_COLUMNS)
    loads = {row["bank"]: row for row in loads}
    enables = {row["macro"]: row for row in enables}
    unmatched = sorted(set(banks) ^ set(loads))
    if unmatched:
        raise Failure(f"{len(unmatched)} register banks are in only one of the power and load tables, "
                      f"such as {unmatched[0]}")
    for bank, row in loads.items():
        if int(row["flops"]) != banks[bank]["flops"]:
            raise Failure(f"bank {bank}: {banks[bank]['flops']} flops in the layout, {row['flops']} in the load run")
    missing = sorted(set(name for name, *_ in macros) ^ set(enables))
    if missing:
        raise Failure(f"macro {missing[0]} is in only one of the power and enable tables")

    lines = [
        f"Power of pnt at SS by unit and class, core_clk period {args.period_ns:g} ns",
        "",
        f"Layout {args.database} (DEF {layout_def} as signed off), sign-off run {args.signoff}",
        f"Slow Liberty of every Vt, the macros' views as the sign-off reads them, the run's SS SPEF and its",
        f"workload activity. Register loads and SRAM enables from the RTL workload run at {commit}.",
        "Figures in mW.",
        "",
        "Classes",
        "",
        "clock tree           internal and switching power of the buffers, inverters and clock gates between",
        "                     a clock port and the clock pins, so also of the clock nets and clock pin loads",
        "register clock pins  internal power of each register recomputed with D, SI, SE and QN quiet",
        "register data        the rest of the registers' internal and switching power",
        "combinational        internal and switching power of every other cell but the hold buffers",
        "hold buffers         internal and switching power of the instances named hold<N>",
        "leakage              leakage of every standard cell",
        "",
    ]

    # unit by class
    header = ["unit", "cells", "clock", "reg clk", "reg data", "comb", "hold", "leakage", "total"]
    rows = []
    totals = {name: 0.0 for name in CLASSES}
    for unit in UNITS:
        cells = table[unit]
        for name in CLASSES:
            totals[name] += cells[name]
        rows.append([unit, counts[unit]] + [fmt(cells[name]) for name in CLASSES] + [fmt(sum(cells.values()))])
    standard = sum(totals.values())
    rows.append(["standard cells", sum(counts[unit] for unit in UNITS) - len(macros)]
                + [fmt(totals[name]) for name in CLASSES] + [fmt(standard)])
    lines += ["By unit and class", ""]
    lines += table_text(header, rows, [14, 6] + [8] * len(CLASSES) + [7])
    lines += ["clock: clock tree, reg clk: register clock pins, reg data: register data, comb: combinational,",
              "hold: hold buffers. The clock gates are counted in the units that hold them."]
    lines += ["", "By class", ""]
    lines += table_text(["class", "mW", "share"],
                        [[name, fmt(totals[name]), f"{100 * totals[name] / standard:.1f}%"] for name in CLASSES]
                        + [["standard cells", fmt(standard), "100.0%"]], [20, 8, 7])

    # SRAMs
    liberty = sum(internal + switching + leakage for _, _, internal, switching, leakage, _ in macros)
    unstated = sorted(set(cell for _, cell, *_ in macros) - set(stated_mw))
    if unstated:
        raise Failure(f"{args.config} states no power for the macro {unstated[0]}")
    stated = sum(stated_mw[cell] for _, cell, *_ in macros)
    lines += ["", "SRAM macros, Liberty power and the stated power that the sign-off adds", ""]
    rows = []
    for name, cell, internal, switching, leakage, clock_pin in sorted(macros):
        enable = enables[name]
        cycles = int(enable["cycles"])
        reads, writes = NEEDED[cell]
        rows.append([name, cell, fmt(clock_pin), fmt(internal + switching - clock_pin), fmt(leakage),
                     fmt(internal + switching + leakage), fmt(stated_mw[cell], 2),
                     f"{int(enable['enabled']) / cycles:.4f}", f"{int(enable['written']) / cycles:.4f}",
                     f"{int(enable['read']) / cycles:.4f}", f"{(reads + writes) / BLOCK_CYCLES:.4f}"])
    lines += table_text(["macro", "cell", "clk pin", "pins", "leakage", "Liberty", "stated", "ce_in", "we_in",
                         "read", "needed"], rows, [40, 15, 7, 7, 7, 7, 6, 6, 6, 6, 6], left=2)
    lines += [f"SRAMs: {fmt(liberty)} mW Liberty and {fmt(stated, 2)} mW stated, {fmt(liberty + stated)} mW.",
              "clk pin: Liberty internal power with every pin but clk quiet. pins: the rest of it. ce_in, we_in",
              "and read: share of core cycles with the enable high, with a write, with a read. needed: the share",
              "of cycles with an access that the function asks for (reads and writes per 512-cycle block), half",
              "of them writes and half reads."]

    # agreement
    tolerance = args.tolerance
    checks = []
    for key, group in GROUPS.items():
        checks.append((key, groups[group], figures[key]))
    checks.append(("clock + sequential + combinational", sum(groups.values()), sum(figures[key] for key in GROUPS)))
    checks.append(("macro_power_mw", liberty + stated, figures["macro_power_mw"]))
    macro_leakage = sum(leakage for _, _, _, _, leakage, _ in macros)
    checks.append(("leakage_power_mw", totals["leakage"] + macro_leakage, figures["leakage_power_mw"]))
    checks.append(("power_mw", standard + liberty + stated, figures["power_mw"]))
    lines += ["", f"Agreement with {report_path}, tolerance {tolerance:g}%", ""]
    rows = []
    failed = []
    for name, ours, theirs in checks:
        deviation = 100.0 * (ours - theirs) / theirs if theirs else float("inf")
        passed = abs(deviation) <= tolerance
        rows.append([name, fmt(ours, 4), fmt(theirs, 4), f"{deviation:+.3f}%", "pass" if passed else "FAIL"])
        if not passed:
            failed.append(f"{name} {ours:.3f} mW against {theirs:.3f} mW ({deviation:+.2f}%)")
    lines += table_text(["figure", "here", "sign-off", "off by", ""], rows, [34, 9, 9, 8, 4])

    # The grade's limit applies to our standard-cell figure and to the sign-off's, whichever is higher.
    signed_cells = figures["power_mw"] - figures["macro_power_mw"]
    cell_power = max(standard, signed_cells)
    lines += ["", f"Standard-cell power: {fmt(standard)} mW here, {fmt(signed_cells)} mW in the sign-off's report "
                  f"(power_mw less macro_power_mw), limit {args.limit_mw:g} mW at a core_clk period of {args.period_ns:g} ns."]

    # register loads
    cycles_note = {row["clock"]: row["cycles"] for row in loads.values()}
    ranked = []
    for bank, entry in banks.items():
        fraction = float(loads[bank]["fraction"])
        gated = loads[bank]["gates"] != "-"
        saving = (entry["clock_pin"] + entry["leaf"]) * (1.0 - fraction)
        ranked.append((saving, bank, entry, fraction, gated, loads[bank]["clock"]))
    ranked.sort(key=lambda item: (-item[0], item[1]))
    with open(args.banks, "w") as handle:
        handle.write("bank\tunit\tclock\tgated\tflops\tload\tclock_pin_mw\tleaf_clock_mw\tdata_mw\tleakage_mw\t"
                     "saving_mw\n")
        for saving, bank, entry, fraction, gated, clock in ranked:
            handle.write(f"{bank}\t{entry['unit']}\t{clock}\t{'yes' if gated else 'no'}\t{entry['flops']}\t"
                         f"{fraction:.4f}\t{entry['clock_pin']:.5f}\t{entry['leaf']:.5f}\t{entry['data']:.5f}\t"
                         f"{entry['leakage']:.5f}\t{saving:.5f}\n")

    lines += ["", "Register loads by unit", "",
              "load: flop-weighted mean of the banks' load fractions, the share of the bank's own clock cycles in",
              "which at least one of its bits takes a new value (a lower bound of the enable rate, since a load",
              f"of the same value is not seen), over {cycles_note.get('core_clk', '?')} core cycles of the workload "
              "after reset and the first block.",
              "saving: (clock-pin power + share of the leaf clock driver) x (1 - load), summed over the banks",
              "without a clock gate, what gating every one of them at its load rate would at most save.", ""]
    rows = []
    for unit in UNITS:
        members = [item for item in ranked if item[2]["unit"] == unit]
        if not members:
            continue
        flops = sum(item[2]["flops"] for item in members)
        mean = sum(item[3] * item[2]["flops"] for item in members) / flops
        gated = sum(item[2]["flops"] for item in members if item[4])
        rows.append([unit, len(members), flops, gated, f"{mean:.3f}",
                     fmt(sum(item[2]["clock_pin"] for item in members)),
                     fmt(sum(item[0] for item in members if not item[4]))])
    lines += table_text(["unit", "banks", "flops", "gated", "load", "clk pin", "saving"], rows,
                        [14, 5, 6, 6, 6, 8, 7])
    lines += ["gated: flops already behind a clock gate of the RTL. clk pin: their register clock-pin power.", ""]
    differing = read_table(os.path.join(args.loads, "differences.tsv"), ["name", "loads", "other"], empty=True)
    lines += [f"The four-state simulator counts {len(loads) + len(enables) - len(differing)} of the "
              f"{len(loads) + len(enables)} banks and macros the same"
              + ("." if not differing else ". These count otherwise there (loads here, there):")]
    lines += [f"  {row['name']}  {row['loads']}, {row['other']}" for row in differing]

    candidates = [item for item in ranked if not item[4] and item[3] < 0.5]
    lines += ["", f"Register banks without a clock gate that load in fewer than half of the cycles "
                  f"({len(candidates)} banks, {sum(item[2]['flops'] for item in candidates)} flops), "
                  "the first 40 by saving", ""]
    rows = [[bank, entry["unit"], clock, entry["flops"], f"{fraction:.4f}", fmt(entry["clock_pin"]),
             fmt(entry["leaf"]), fmt(saving)]
            for saving, bank, entry, fraction, gated, clock in candidates[:40]]
    lines += table_text(["bank", "unit", "clock", "flops", "load", "clk pin", "leaf", "saving"], rows,
                        [44, 13, 8, 5, 6, 7, 6, 6], left=3)
    lines += [f"All of them: {fmt(sum(item[0] for item in candidates))} mW of saving at most, "
              f"the full table in {args.banks}."]

    # The same banks taken together over the instances of a unit and the words of an array, such as
    # g_lane[*].u_lane.storage[*], which one change of the RTL gates at once.
    variables = {}
    for saving, bank, entry, fraction, gated, clock in candidates:
        name = re.sub(r"\[\d+\]", "[*]", bank)
        total = variables.setdefault(name, [0, 0, 0.0, 0.0, 0.0])
        total[0] += 1
        total[1] += entry["flops"]
        total[2] += fraction * entry["flops"]
        total[3] += entry["clock_pin"]
        total[4] += saving
    rows = [[name, count, flops, f"{weighted / flops:.4f}", fmt(clock_pin), fmt(saving)]
            for name, (count, flops, weighted, clock_pin, saving)
            in sorted(variables.items(), key=lambda item: (-item[1][4], item[0]))[:25]]
    lines += ["", "The same banks by RTL variable over every instance and array word, the first 25 by saving", ""]
    lines += table_text(["variable", "banks", "flops", "load", "clk pin", "saving"], rows, [44, 5, 5, 6, 7, 6])
    if gates:
        lines += [f"The layout's {len(gates)} clock gates draw {1e3 * sum(gates) / len(gates):.2f} uW each on average, "
                  "which the savings above leave out."]

    verdict = [""]
    misses = []
    if cell_power > args.limit_mw:
        misses.append(f"standard cells {fmt(cell_power)} mW over the limit of {args.limit_mw:g} mW")
    if failed:
        misses.append(f"{'; '.join(failed)} (tolerance {tolerance:g}%)")
    if misses:
        verdict.append(f"power_report FAIL {'; '.join(misses)}")
    else:
        verdict.append(f"power_report PASS {fmt(standard)} mW in standard cells (limit {args.limit_mw:g} mW) and "
                       f"{fmt(liberty + stated)} mW in SRAMs, every figure within {tolerance:g}% of the sign-off's")
    return lines + verdict, verdict


if __name__ == "__main__":
    sys.exit(main())
