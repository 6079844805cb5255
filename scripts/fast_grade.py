#!/usr/bin/env python3
"""Writes the faster speed grade's inputs from those of the 1.0625 GHz grade, so that the two grades
differ only in what follows from the clock period:

  constraints/pnt_fast_func.sdc  mode func at 1.1875 GHz (842.1 ps): the core and forwarded clock
                                 periods, the receive window's late edge (period less 200 ps), the
                                 asynchronous reset bound (one core cycle) and the crossing bound
                                 (two thirds of a core cycle)
  design_fast.json               the design description with the core and forwarded clocks at the
                                 fast period, which the bench applies through +period_ns

With --check, compares the committed files with what it would write and fails on any difference."""
import argparse
import json
import re
import sys

BASE_PERIOD = "941.18"
BASE_WINDOW = "741.18"
BASE_CROSSING = "600"
FAST_PERIOD_PS = 842.1
FAST_PERIOD_NS = 0.8421
FAST_CLOCKS = {"core_clk", "fwd_clk0", "fwd_clk1", "fwd_clk2", "fwd_clk3"}


def fast_sdc(text):
    period = f"{FAST_PERIOD_PS:.1f}"
    window = f"{FAST_PERIOD_PS - 200:.1f}"
    crossing = f"{round(FAST_PERIOD_PS * 2 / 3 / 10) * 10:d}"
    counts = {"period": 0, "window": 0, "crossing": 0}
    out = []
    for line in text.splitlines():
        if line.startswith("# Fersmite-PNT, mode func"):
            line = ("# Fersmite-PNT, mode func, faster speed grade at 1.1875 GHz (times in ps, capacitance in fF)\n"
                    "# Written by scripts/fast_grade.py from constraints/pnt_func.sdc: do not edit.")
        elif re.match(r"create_clock -name (core_clk|fwd_clk\d) -period " + re.escape(BASE_PERIOD) + " ", line):
            line = line.replace(f"-period {BASE_PERIOD}", f"-period {period}")
            counts["period"] += 1
        elif "set_max_delay -ignore_clock_latency " + BASE_PERIOD in line:
            line = line.replace(BASE_PERIOD, period)
            counts["period"] += 1
        elif "-max " + BASE_WINDOW in line:
            line = line.replace(BASE_WINDOW, window)
            counts["window"] += 1
        elif line.startswith("set_max_delay -ignore_clock_latency " + BASE_CROSSING + " "):
            line = line.replace(f"latency {BASE_CROSSING} ", f"latency {crossing} ")
            counts["crossing"] += 1
        elif BASE_PERIOD in line or BASE_WINDOW in line:
            sys.exit(f"fast_grade.py: a line with a period figure that this script does not know: {line}")
        out.append(line)
    expected = {"period": 6, "window": 4, "crossing": 10}
    if counts != expected:
        sys.exit(f"fast_grade.py: replaced {counts}, expected {expected}")
    return "\n".join(out) + "\n"


def fast_design(text):
    design = json.loads(text)
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in FAST_CLOCKS:
            clock["period_ns"] = FAST_PERIOD_NS
            clock["target_ns"] = FAST_PERIOD_NS
            seen.add(clock["port"])
    if seen != FAST_CLOCKS:
        sys.exit(f"fast_grade.py: clocks missing from the design description: {FAST_CLOCKS - seen}")
    design["flow"]["sdc"] = ["constraints/pnt_fast_func.sdc"]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    args = parser.parse_args()
    outputs = {
        "constraints/pnt_fast_func.sdc": fast_sdc(open("constraints/pnt_func.sdc").read()),
        "design_fast.json": fast_design(open("design.json").read()),
    }
    failed = False
    for path, text in outputs.items():
        if args.check:
            try:
                same = open(path).read() == text
            except FileNotFoundError:
                same = False
            print(f"fast_grade: {path}: {'equal' if same else 'DIFFERS from its generator'}")
            failed |= not same
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"fast_grade: wrote {path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
