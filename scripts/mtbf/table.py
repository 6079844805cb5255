#!/usr/bin/env python3
"""MTBF of every synchronizer at SS, from the flop characterisation and the layout's resolution times."""

import argparse
import csv
import json
import math
import os
import re
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600
GRADE_CLOCKS = {"base": "1.0625", "fast": "1.1875"}

# 10,000 instruments with one acquisition ASIC each, in service for 10 years, with at most one
# synchronizer failure expected over the whole fleet and its life
FLEET = 10_000
SERVICE_YEARS = 10
TRACKERS_PER_CHIP = 4
REQUIRED_YEARS = FLEET * SERVICE_YEARS

# Rate classes, matched on the instance name. A rate is the most changes per second that the
# launching side can make: a Gray counter bit, a fraction of the launching clock (core or apb), or
# the rate of each reset pin (--reset-pin-hz, see the plan, Synchronizer MTBF).
GRAY = "gray"
PIN = "pin"
RESET_PIN_HZ = 1e6
CLASSES = [
    ("write_pointer", r"u_lane\.u_write_pointer_sync$", "Write pointers into core_clk", "core", GRAY),
    ("read_pointer", r"u_lane\.u_read_pointer_sync$", "Read pointers into fwd_clk", "core", GRAY),
    ("lane_handshake", r"u_lane\.u_(write_reset|ack)_sync$", "Lane reset handshake", "core", 1 / 4),
    ("overflow", r"u_lane\.u_overflow_sync$", "Overflow toggles", "core", 1 / 16),
    ("forwarded_edges", r"u_lane\.u_edge_sync$", "Forwarded-edge toggles (lane start fix)", "core", 1),
    ("apb_to_core", r"u_regs\.(u_commit\.u_request|u_status\.u_acknowledge)_sync$",
     "Handshakes into core_clk", "apb", 1 / 2),
    ("core_to_apb", r"u_regs\.u_(busy|config_request|status_request)_sync$",
     "Handshakes into apb_clk", "apb", 1 / 2),
    ("lane_reset", r"u_reset\.u_lane_reset_sync$", "LANE_RESET bits", "apb", 1 / 2),
    ("reset_pins", r"u_reset\.u_(core_reset|apb_reset|apb_reset_core)_sync$", "Reset pins", None, PIN),
]
BEGIN = ".. Tables written by scripts/mtbf/table.py (make mtbf_plan), not edited by hand"
END = ".. End of the tables written by scripts/mtbf/table.py"


def fail(message):
    print(f"mtbf FAIL {message}")
    sys.exit(1)


def rate_class(instance):
    for key, pattern, title, launch, rate in CLASSES:
        if re.search(pattern, instance):
            return key
    fail(f"{instance} has no rate class")


def change_rate(key, bit, width, clock_hz, pin_hz):
    """Most changes per second of one bit.

    A Gray counter's bit k (k < width - 1) changes once in 2^(k+1) steps and its top bit once
    in 2^(width-1), so the bits of one pointer change once per step between them.
    """
    rate = next(entry[4] for entry in CLASSES if entry[0] == key)
    if rate == GRAY:
        return clock_hz / 2 ** min(bit + 1, width - 1)
    if rate == PIN:
        return pin_hz
    return clock_hz * rate


def log10_sum(values):
    """log10 of the sum of numbers given as log10, without overflow."""
    top = max(values)
    return top + math.log10(sum(10 ** (value - top) for value in values))


def years(log10_rate):
    """MTBF in years, from log10 of a failure rate per second, as text for a table."""
    value = -log10_rate - math.log10(SECONDS_PER_YEAR)
    exponent = math.floor(value)
    mantissa = 10 ** (value - exponent)
    if round(mantissa, 1) >= 10:
        mantissa, exponent = mantissa / 10, exponent + 1
    if -2 <= exponent <= 4:
        digits = 2 - exponent
        return f"{round(10 ** value, digits):.{max(digits, 0)}f}"
    return f"{mantissa:.1f}e{exponent}"


def pin_rate(text):
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not a number")
    if not math.isfinite(value) or value <= 0:
        raise argparse.ArgumentTypeError(f"{text} is not a positive rate")
    return value


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--characterisation", required=True)
    parser.add_argument("--grades", nargs="+", choices=list(GRADE_CLOCKS), default=list(GRADE_CLOCKS),
                        help="the speed grades of the product, in the order of --resolution")
    parser.add_argument("--resolution", nargs="+", required=True, help="one resolution report per grade")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--shift-ps", type=float, default=0.0, help="added to every resolution time")
    parser.add_argument("--first-master", help="take this characterised flop for every first stage")
    parser.add_argument("--reset-pin-hz", type=pin_rate, default=RESET_PIN_HZ,
                        help="most edges per second of each reset pin")
    parser.add_argument("--plan", help="check that this plan holds the tables")
    parser.add_argument("--figure", help="check that this figure is there")
    parser.add_argument("--update-plan", action="store_true", help="write the tables into the plan")
    args = parser.parse_args()
    if len(args.resolution) != len(args.grades) or len(set(args.grades)) != len(args.grades):
        parser.error(f"one resolution report for each of the grades {' '.join(args.grades)}")
    grades = [(grade, GRADE_CLOCKS[grade]) for grade in args.grades]

    if not os.path.isfile(args.characterisation):
        fail(f"characterisation {args.characterisation} missing")
    with open(args.characterisation) as handle:
        characterisation = json.load(handle)
    flops = {}
    for case in characterisation["cases"]:
        if case["corner"] == "SS":
            flops.setdefault(case["master"], []).append(case)

    # every bit at each grade
    bits = {}
    for (grade, _), path in zip(grades, args.resolution):
        if not os.path.isfile(path):
            fail(f"resolution report {path} missing")
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            fail(f"no synchronizer bits in {path}")
        periods = {row["clock"]: float(row["period_ps"]) for row in rows}
        if "core_clk" not in periods or "apb_clk" not in periods:
            fail(f"{path} has no core_clk or no apb_clk synchronizer")
        launch_hz = {"core": 1e12 / periods["core_clk"], "apb": 1e12 / periods["apb_clk"]}
        widths = {}
        for row in rows:
            widths[row["instance"]] = widths.get(row["instance"], 0) + 1
        for row in rows:
            instance, bit = row["instance"], int(row["bit"])
            key = rate_class(instance)
            launch = next(entry[3] for entry in CLASSES if entry[0] == key)
            master = args.first_master or row["first_master"]
            if master not in flops or len(flops[master]) != 2:
                fail(f"{master} of {instance} not characterised at SS for both data edges")
            resolution = float(row["resolution_ps"]) + args.shift_ps
            capture_hz = 1e12 / float(row["period_ps"])
            data_hz = change_rate(key, bit, widths[instance], launch_hz.get(launch), args.reset_pin_hz)

            # the worse data edge, as log10 of failures per second
            log10_rate = max(math.log10(capture_hz * data_hz * case["window_ps"] * 1e-12)
                             - resolution / case["tau_ps"] / math.log(10) for case in flops[master])
            bits.setdefault((instance, bit), {"class": key, "clock": row["clock"], "master": master})
            bits[(instance, bit)][grade] = {"resolution": resolution, "data_hz": data_hz, "log10_rate": log10_rate}
    for (instance, bit), entry in bits.items():
        if not all(grade in entry for grade, _ in grades):
            fail(f"{instance} bit {bit} is not in every resolution report")

    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "bits.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "bit", "class", "clock", "master"]
                        + [f"{grade}_{name}" for grade, _ in grades for name in ("resolution_ps", "data_mhz", "mtbf_years")])
        for (instance, bit), entry in sorted(bits.items()):
            writer.writerow([instance, bit, entry["class"], entry["clock"], entry["master"]]
                            + [value for grade, _ in grades for value in (
                                f"{entry[grade]['resolution']:.1f}", f"{entry[grade]['data_hz'] / 1e6:.2f}",
                                years(entry[grade]["log10_rate"]))])

    # per synchronizer, per class, per tracker and per chip
    instances = {}
    for (instance, bit), entry in bits.items():
        instances.setdefault(instance, []).append(entry)
    synchronizer_rows = []
    for instance, entries in sorted(instances.items()):
        row = [f"``{instance}``", len(entries), entries[0]["clock"]]
        row += [f"{min(e[grade]['resolution'] for e in entries):.0f}" for grade, _ in grades]
        row += [years(log10_sum([e[grade]["log10_rate"] for e in entries])) for grade, _ in grades]
        synchronizer_rows.append(row)

    tracker = {grade: log10_sum([e[grade]["log10_rate"] for e in bits.values()]) for grade, _ in grades}
    chip = {grade: tracker[grade] + math.log10(TRACKERS_PER_CHIP) for grade, _ in grades}
    class_rows = []
    misses = []
    for key, _, title, _, _ in CLASSES:
        entries = [e for e in bits.values() if e["class"] == key]
        if not entries:
            continue
        row = [title, len(entries)]
        row += [f"{max(e[grade]['data_hz'] for e in entries) / 1e6:.1f}" for grade, _ in grades[-1:]]
        row += [f"{min(e[grade]['resolution'] for e in entries):.0f}" for grade, _ in grades]
        for grade, _ in grades:
            class_rate = log10_sum([e[grade]["log10_rate"] for e in entries])
            row.append(years(class_rate))
            if -class_rate - math.log10(TRACKERS_PER_CHIP * SECONDS_PER_YEAR) < math.log10(REQUIRED_YEARS):
                misses.append(f"{key} at {grade}")
        class_rows.append(row)
    for grade, _ in grades:
        if -chip[grade] - math.log10(SECONDS_PER_YEAR) < math.log10(REQUIRED_YEARS):
            misses.append(f"the chip at {grade}")
    blank = [""] * (1 + len(grades))
    class_rows.append(["One tracker", len(bits)] + blank + [years(tracker[grade]) for grade, _ in grades])
    class_rows.append([f"Chip, {TRACKERS_PER_CHIP} trackers", TRACKERS_PER_CHIP * len(bits)] + blank
                      + [years(chip[grade]) for grade, _ in grades])

    shift = f", every resolution time shifted by {args.shift_ps:+.0f} ps" if args.shift_ps else ""
    if args.first_master:
        shift += f", {args.first_master} in every first stage"
    if args.reset_pin_hz != RESET_PIN_HZ:
        shift += f", reset pins at {args.reset_pin_hz / 1e6:g} MHz"
    flop_rows = [[case["corner"], f"``{case['master']}``", case["edge"], f"{case['nominal_ps']:.1f}",
                  f"{case['tau_ps']:.2f}", f"{case['window_ps']:.2f}", f"{case['residual_ps']:.2f}"]
                 for case in sorted(characterisation["cases"], key=lambda c: (c["corner"] != "SS", c["master"], c["edge"]))]
    resolution_heads = [f"t_r {clock} (ps)" for _, clock in grades]
    mtbf_heads = [f"MTBF {clock} (years)" for _, clock in grades]
    text = "\n".join([
        BEGIN + shift,
        "",
        rst_table(["Corner", "Flop", "Data", "Clock to QN (ps)", "tau (ps)", "T_w (ps)", "Fit residual (ps)"], flop_rows),
        "",
        rst_table(["Class", "Bits", "Data (MHz)"] + resolution_heads + mtbf_heads, class_rows),
        "",
        rst_table(["Synchronizer", "Bits", "Clock"] + resolution_heads + mtbf_heads, synchronizer_rows),
        "",
        END,
    ]) + "\n"
    with open(os.path.join(args.out_dir, "table.rst"), "w") as handle:
        handle.write(text)

    # the plan's section holds these tables and the figure
    if args.plan:
        with open(args.plan) as handle:
            plan = handle.read()
        section = re.search(r"^Synchronizer MTBF\n-+\n(.*?)(?=^\S[^\n]*\n[-=]{3,}\n|\Z)", plan, re.M | re.S)
        if not section:
            fail(f"{args.plan} has no section Synchronizer MTBF")
        body = section.group(1)
        if BEGIN not in body or END not in body:
            fail(f"the section Synchronizer MTBF of {args.plan} holds no generated tables")
        start, stop = body.index(BEGIN), body.index(END) + len(END) + 1
        if args.update_plan:
            body = body[:start] + text + body[stop:]
            with open(args.plan, "w") as handle:
                handle.write(plan[:section.start(1)] + body + plan[section.end(1):])
        elif body[start:stop] != text:
            fail(f"the tables in {args.plan} differ from {args.out_dir}/table.rst (make mtbf_plan writes them)")
        if args.figure:
            if not os.path.isfile(args.figure):
                fail(f"figure {args.figure} missing")
            if os.path.basename(args.figure) not in body:
                fail(f"the section Synchronizer MTBF does not show {args.figure}")

    # Least spacing of edges on each reset pin that keeps the chip at the requirement. The reset
    # bits' failure rate grows in proportion to the pin rate, and every other class stays as it is.
    spacings = []
    allowed = -math.log10(REQUIRED_YEARS * SECONDS_PER_YEAR * TRACKERS_PER_CHIP)
    if not any(e["class"] == "reset_pins" for e in bits.values()):
        fail("no reset pin synchronizer in the resolution reports")
    for grade, _ in grades:
        pins = log10_sum([e[grade]["log10_rate"] for e in bits.values() if e["class"] == "reset_pins"])
        others = [e[grade]["log10_rate"] for e in bits.values() if e["class"] != "reset_pins"]
        others = log10_sum(others) if others else -math.inf
        if others >= allowed:
            spacings.append(f"{grade} none")
            continue
        margin = allowed + math.log10(1 - 10 ** (others - allowed))
        spacing_s = 10 ** (pins - margin - math.log10(args.reset_pin_hz))
        step = 10 ** (math.floor(math.log10(spacing_s * 1e9)) - 2)
        spacings.append(f"{grade} {math.ceil(spacing_s * 1e9 / step) * step:.3g} ns")
    print(f"mtbf reset pins: least spacing of edges on each pin for {REQUIRED_YEARS:.0e} years, rounded up, "
          f"{', '.join(spacings)}")

    figures = ", ".join(f"{grade} {years(chip[grade])} years" for grade, _ in grades)
    if args.update_plan:
        print(f"mtbf tables written into {args.plan}: chip MTBF {figures}, {len(misses)} misses{shift}")
        return
    if misses:
        fail(f"chip MTBF {figures}, under {REQUIRED_YEARS:.0e} years in {', '.join(misses)}{shift}")
    print(f"mtbf PASS chip MTBF {figures}, requirement {REQUIRED_YEARS:.0e} years{shift}")


if __name__ == "__main__":
    main()
