#!/usr/bin/env python3
"""Latency report from the log of the testbench's workload run (RTL)."""

import argparse
import os
import re
import sys

LIMIT = 288
BANDS = 4

ROW = re.compile(r"^LATENCY block (\d+) band (\d+) pin_end (-?\d+) fifo_read (\d+) east_sob (\d+) "
                 r"from_pins (-?\d+) from_fifo (-?\d+)$")
FIGURE = re.compile(r"^FIGURE (latency_cycles|latency_fifo_cycles|cycles_per_block) (\S+)$")


def read_log(path):
    rows = {}
    figures = {}
    passed = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = ROW.match(line)
            if match:
                block, band, pin_end, fifo_read, east, from_pins, from_fifo = map(int, match.groups())
                rows[(block, band)] = (pin_end, fifo_read, east, from_pins, from_fifo)
                continue
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
                continue
            if line == "BENCH PASS":
                passed = True
    return rows, figures, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the run +test=workload on the RTL")
    parser.add_argument("-o", "--output", help="report file (default: standard output)")
    args = parser.parse_args()

    rows, figures, passed = read_log(args.log)

    # a log without every figure gives no report
    problems = []
    if not passed:
        problems.append("the run did not end with BENCH PASS")
    for name in ("latency_cycles", "latency_fifo_cycles"):
        if name not in figures:
            problems.append(f"no FIGURE {name}")
    blocks = sorted({block for block, _ in rows})
    if not blocks:
        problems.append("no LATENCY rows")
    for block in blocks:
        for band in range(BANDS):
            if (block, band) not in rows:
                problems.append(f"no row for block {block} band {band}")
    if problems:
        for problem in problems:
            print(f"latency_report: {args.log}: {problem}", file=sys.stderr)
        return 1

    from_pins = {key: row[3] for key, row in rows.items()}
    from_fifo = {key: row[4] for key, row in rows.items()}
    pin_figure = int(figures["latency_cycles"])
    fifo_figure = int(figures["latency_fifo_cycles"])

    # the log's figures must be what its rows give
    if pin_figure != max(from_pins.values()):
        print(f"latency_report: latency_cycles {pin_figure} is not the largest row, {max(from_pins.values())}",
              file=sys.stderr)
        return 1
    if {fifo_figure} != set(from_fifo.values()):
        print(f"latency_report: latency_fifo_cycles {fifo_figure} against rows {sorted(set(from_fifo.values()))}",
              file=sys.stderr)
        return 1

    lines = []
    lines.append("Fersmite-PNT latency report")
    lines.append("")
    lines.append(f"Written by scripts/latency_report.py from {os.path.relpath(args.log)}.")
    lines.append(f"Blocks {blocks[0]} to {blocks[-1]} of the workload run, latency in core_clk cycles,"
                 f" limit {LIMIT}.")
    lines.append("Block n is measured to its out_sob at the east pins from the last bin (511) of block n+1,")
    lines.append("  from the lane pins:      the forwarded-clock edge that presents it at the west pins")
    lines.append("  from the FIFO read side: the cycle that reads it from the lane FIFO (the requirement's reference)")
    lines.append("")

    lines.append(f"{'reference':<16}{'band':>6}{'min':>6}{'max':>6}{'limit':>7}  result")
    for name, values in (("lane pins", from_pins), ("FIFO read side", from_fifo)):
        for band in range(BANDS):
            band_values = [values[(block, band)] for block in blocks]
            low = min(band_values)
            high = max(band_values)
            result = "within" if high <= LIMIT else "OVER"
            lines.append(f"{name:<16}{band:>6}{low:>6}{high:>6}{LIMIT:>7}  {result}")
    lines.append("")

    lines.append(f"{'block':>5}  " + "  ".join(f"band {band} pins/FIFO" for band in range(BANDS)))
    for block in blocks:
        cells = [f"{from_pins[(block, band)]:>9} /{from_fifo[(block, band)]:>4}" for band in range(BANDS)]
        lines.append(f"{block:>5}  " + "  ".join(f"{cell:>16}" for cell in cells))
    lines.append("")

    fifo_values = set(from_fifo.values())
    aligned = len(fifo_values) == 1
    lines.append(f"From the lane pins:      largest {pin_figure} cycles (latency_cycles), "
                 f"{LIMIT - pin_figure} under the limit.")
    lines.append(f"From the FIFO read side: {fifo_figure} cycles (latency_fifo_cycles) on every band and block, "
                 f"{LIMIT - fifo_figure} under the limit.")
    lines.append(f"Bands aligned and latency fixed: {'yes' if aligned else 'no'}.")
    verdict = aligned and fifo_figure <= LIMIT and pin_figure <= LIMIT
    lines.append(f"Result: {'PASS' if verdict else 'FAIL'}")

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as report:
            report.write(text)
    else:
        sys.stdout.write(text)
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
