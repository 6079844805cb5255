#!/usr/bin/env python3
"""Gated clock edges per block of the workload run against the expected figures."""

import argparse
import re
import sys

TOP = "pnt_tb.dut."
TABLE_HEADER = ["gate", "gates", "edges", "document", "section", "load"]


class Unparsed(Exception):
    pass


def count_of(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def read_counts(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise Unparsed(f"no counts: {error}")

    window = None
    stuck = None
    gates = {}
    end = None
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] == "window" and len(words) == 6:
            window = [int(word) for word in words[1:]]
        elif words[0] == "stuck" and len(words) == 3:
            stuck = (int(words[1]), words[2])
        elif words[0] == "gate" and len(words) == 2 and index + 2 < len(lines):
            edges = lines[index + 1].split()
            clock = lines[index + 2].split()
            if edges[:1] != ["edges"] or clock[:1] != ["clock"]:
                raise Unparsed(f"{path}:{index + 1}: gate {words[1]} without its edge and clock lines")
            gates[words[1]] = ([int(word) for word in edges[1:]], [int(word) for word in clock[1:]])
            index += 2
        elif words[0] == "end" and len(words) == 2:
            end = int(words[1])
        else:
            raise Unparsed(f"{path}:{index + 1}: unparsed line: {lines[index]}")
        index += 1

    if window is None or stuck is None:
        raise Unparsed(f"{path}: no window or stuck line")
    if end is None:
        raise Unparsed(f"{path}: no end line, so the counts are cut off")
    if end != len(gates):
        raise Unparsed(f"{path}: {len(gates)} gates listed, {end} bound")
    return window, stuck, gates


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Unparsed(f"{path}: the first line is not the table's header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER) or not fields[1].isdigit() or not fields[2].isdigit():
                raise Unparsed(f"{path}:{number}: unparsed row: {line.rstrip()}")
            pattern = re.compile(re.escape(fields[0]).replace(r"\*", "[0-9]+") + "$")
            rows.append({"gate": fields[0], "pattern": pattern, "gates": int(fields[1]),
                         "edges": int(fields[2]), "found": []})
    if not rows:
        raise Unparsed(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="the probe's counts")
    parser.add_argument("--table", required=True, help="expected edges per block")
    parser.add_argument("--report", required=True, help="table of counts against figures, written")
    parser.add_argument("--tolerance", type=int, required=True, help="edges per block allowed over a figure")
    parser.add_argument("--block-cycles", type=int, default=512)
    parser.add_argument("--run", default="", help="commit and options of the run, for the report")
    args = parser.parse_args()

    try:
        window, stuck, gates = read_counts(args.counts)
        rows = read_table(args.table)
    except (Unparsed, ValueError) as error:
        print(f"gate_edges FAIL {error}")
        return 1

    faults = []
    first, blocks, start, end, resets = window
    if start < 0 or end < 0:
        faults.append(f"the window of {blocks} blocks from output block {first} did not close")
    if resets:
        faults.append(f"core reset asserted in {resets} cycles of the window")
    if not gates:
        faults.append("no clock gate was bound")
    if stuck[1] != "-" and stuck[0] != 1:
        faults.append(f"the forced enable {stuck[1]} matches {count_of(stuck[0], 'gate')}, not one")

    # every gate in exactly one row, and every row with its number of gates
    for gate in gates:
        name = gate[len(TOP):] if gate.startswith(TOP) else gate
        matched = [row for row in rows if row["pattern"].match(name)]
        if len(matched) != 1:
            faults.append(f"gate {name} is in {len(matched)} rows of the table")
        for row in matched:
            row["found"].append(gate)
    for row in rows:
        if len(row["found"]) != row["gates"]:
            faults.append(f"row {row['gate']} stands for {count_of(row['gates'], 'gate')} and the design has "
                          f"{len(row['found'])}")

    over = []
    lines = []
    for row in rows:
        for gate in sorted(row["found"], key=lambda name: [int(part) if part.isdigit() else part
                                                            for part in re.split(r"(\d+)", name)]):
            edges, clock = gates[gate]
            name = gate[len(TOP):]
            if len(edges) != blocks or len(clock) != blocks:
                faults.append(f"gate {name} has {len(edges)} blocks of counts, not {blocks}")
                continue
            if any(cycles != args.block_cycles for cycles in clock):
                faults.append(f"gate {name} saw {min(clock)} to {max(clock)} clock edges in a block, "
                              f"not {args.block_cycles}")
            if row["edges"] > 0 and sum(edges) == 0:
                faults.append(f"gate {name} passed no edge in the window, so its probe saw nothing")
            verdict = "ok"
            if max(edges) > row["edges"] + args.tolerance:
                verdict = "OVER"
                over.append(name)
            elif max(edges) < row["edges"]:
                verdict = "under"
            lines.append(f"{name}\t{min(edges)}\t{max(edges)}\t{row['edges']}\t{verdict}")

    with open(args.report, "w") as handle:
        handle.write(f"# run {args.run}, {blocks} output blocks from block {first}, tolerance {args.tolerance}\n")
        handle.write("gate\tleast\tmost\texpected\tverdict\n")
        handle.write("\n".join(lines) + "\n")

    for name in over:
        edges = gates[TOP + name][0]
        row = [row for row in rows if TOP + name in row["found"]][0]
        print(f"gate_edges OVER {name}: {max(edges)} edges in a block, {row['edges']} expected")
    for fault in faults:
        print(f"gate_edges FAIL {fault}")
    print(f"gate_edges: {len(gates)} gates, {len(rows)} rows, {len(over)} over their figure, "
          f"{sum(1 for line in lines if line.endswith('under'))} under, report {args.report}")
    if over or faults:
        print(f"gate_edges FAIL {len(over)} of {len(gates)} gates over their figure, "
              f"{count_of(len(faults), 'other fault')}")
        return 1
    print("gate_edges PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
