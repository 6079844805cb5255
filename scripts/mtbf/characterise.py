#!/usr/bin/env python3
"""Metastability of the synchronizer flops in SPICE: resolution time constant and window."""

import argparse
import concurrent.futures
import csv
import json
import math
import os
import re
import shutil
import statistics
import subprocess
import sys

CORNERS = {
    "SS": {"model": "7nm_SS.pm", "vdd": 0.63, "temp": 100},
    "TT": {"model": "7nm_TT.pm", "vdd": 0.70, "temp": 25},
}
NETLISTS = {"R": "asap7sc7p5t_28_R.sp", "L": "asap7sc7p5t_28_L.sp", "SL": "asap7sc7p5t_28_SL.sp"}

# stimulus and run, in seconds: the first clock edge loads the old data, the third is measured
FIRST_EDGE = 100e-12
FALL_EDGE = 500e-12
TEST_EDGE = 900e-12
WINDOW = 1e-9
MAX_STEP = 1e-12
SETUP_FAR = 200e-12
HOLD_FAR = -100e-12

# The supply ramps up from 0 with every node at 0 in place of an operating point, which failed
# to converge for the R flop at TT (NaN in the first Newton step).
POWER_UP = 20e-12

# Bisection stops at 0.1 as, so that the sweep's offsets from 1 as up are known to 10%.
RESOLUTION = 1e-19
SWEEP_EXPONENTS = [k / 2 for k in range(-38, -19)]
FIT_RANGE = (1e-16, 1e-14)
RUN_TIMEOUT = 600


def fail(message):
    print(f"mtbf FAIL {message}")
    sys.exit(1)


def cell_netlist(pdk, master, out_dir):
    """The flop's extracted subcircuit, made readable for ngspice's BSIM-CMG.

    The kit's devices are M cards, and ngspice binds OSDI models to N cards only, so the kit's
    file cannot be included as it stands. We copy the one subcircuit and its parasitic
    subcircuits into the build folder with N cards, without W (BSIM-CMG takes nfin), without
    the extractor's $ annotations, and with resistors under 1 ohm set to 1 ohm: the extraction
    holds 1e-5 ohm links, which made every time step take some 20 Newton iterations.
    """
    flavour = master.rsplit("_", 1)[1]
    if flavour not in NETLISTS:
        fail(f"no netlist for the threshold flavour of {master}")
    source = os.path.join(pdk, "netlist", NETLISTS[flavour])
    if not os.path.isfile(source):
        fail(f"cell netlist {source} missing")
    with open(source) as handle:
        lines = handle.read().split("\n")

    start = next((i for i, line in enumerate(lines) if line.startswith("* Design:") and line.split()[-1] == master), None)
    if start is None:
        fail(f"{master} not in {source}")
    top = next(i for i in range(start, len(lines)) if lines[i].lower().startswith(f".subckt {master.lower()} "))
    end = next(i for i in range(top, len(lines)) if lines[i].lower().startswith(".ends"))

    out = [f"* {master} from {source}, subcircuit only, devices as N cards for OSDI"]
    for line in lines[start:end + 1]:
        line = re.sub(r"\s\$.*$", "", line)
        if line.strip() in ("", "+"):
            continue
        if re.match(r"[Mm]\S*\s", line):
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
        fields = line.split()
        if line[:1] in "rR" and len(fields) >= 4 and float(fields[3]) < 1.0:
            fields[3] = "1"
            line = " ".join(fields)
        out.append(line)
    path = os.path.join(out_dir, f"{master}.sp")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    ports = lines[top].split()[2:]
    return path, ports


def smooth_edge(t_mid, slew):
    """A rising edge from 0 to 1 through t_mid with a 10-90% slew, as a B-source expression.

    The edges are smooth functions rather than PWL corners, whose breakpoints moved the time steps
    with the offset and made the outcome jump by the equivalent of a femtosecond or more. For the
    same reason the Newton iterations stop at 0.1 nV (vntol) instead of 1 uV.
    """
    scale = slew / (2 * math.atanh(0.8))
    return f"(1+tanh((time-{t_mid!r})/{scale!r}))/2"


class Case:
    def __init__(self, args, corner, master, netlist, ports, edge, conditions):
        self.corner = corner
        self.master = master
        self.netlist = netlist
        self.ports = ports
        self.edge = edge
        self.conditions = conditions
        self.pdk = args.pdk
        self.folder = os.path.join(args.out_dir, f"{corner}_{master}_{edge}")
        self.runs = 0
        os.makedirs(self.folder, exist_ok=True)

    def deck(self, offset, name):
        corner = CORNERS[self.corner]
        vdd = corner["vdd"]
        clock_slew = self.conditions["clock_slew_ps"] * 1e-12
        data_slew = self.conditions["data_slew_ps"] * 1e-12
        clock = f"{vdd}*({smooth_edge(FIRST_EDGE, clock_slew)}-{smooth_edge(FALL_EDGE, clock_slew)}+{smooth_edge(TEST_EDGE, clock_slew)})"
        data = smooth_edge(TEST_EDGE - offset, data_slew)
        data = f"{vdd}*{data}" if self.edge == "rise" else f"{vdd}*(1-{data})"
        stop = TEST_EDGE + WINDOW
        nodes = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "D": "d", "SE": "0", "SI": "0", "QN": "qn"}
        try:
            pins = " ".join(nodes[port.upper()] for port in self.ports)
        except KeyError as error:
            fail(f"{self.master} has an unexpected port {error}")
        text = f"""{self.master} at {self.corner}, data {self.edge} {offset!r} s before the clock
.include {os.path.join(self.pdk, "models", "ngspice", corner["model"])}
.include {os.path.abspath(self.netlist)}
.temp {corner["temp"]}
.options reltol=1e-6 vntol=1e-10
vdd vdd 0 pwl(0 0 {POWER_UP!r} {vdd})
bclk clk 0 v={{{clock}}}
bdata d 0 v={{{data}}}
x1 {pins} {self.master}
cload qn 0 {self.conditions["load_ff"] * 1e-15!r}
.tran {MAX_STEP!r} {stop!r} uic
.control
run
meas tran crossing when v(qn)={vdd / 2} cross=LAST
meas tran final find v(qn) at={stop - MAX_STEP!r}
.endc
.end
"""
        path = os.path.join(self.folder, f"{name}.sp")
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def simulate(self, offset, name):
        """Clock-to-output in seconds (None where the old value stays) for one data offset."""
        deck = self.deck(offset, name)
        log = deck[:-3] + ".log"
        try:
            result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=self.folder,
                                    capture_output=True, text=True, timeout=RUN_TIMEOUT)
        except subprocess.TimeoutExpired:
            fail(f"ngspice ran past {RUN_TIMEOUT} s on {deck}")
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        self.runs += 1
        final = re.search(r"^final\s*=\s*([-+0-9.eE]+)", result.stdout, re.M)
        if not final:
            fail(f"no result from ngspice in {log}")
        vdd = CORNERS[self.corner]["vdd"]
        final = float(final.group(1))
        if 0.1 * vdd < final < 0.9 * vdd:
            fail(f"output unresolved at the end of {deck}")
        captured = final < vdd / 2 if self.edge == "rise" else final > vdd / 2
        if not captured:
            return None
        crossing = re.search(r"^crossing\s*=\s*([-+0-9.eE]+)", result.stdout, re.M)
        if not crossing:
            fail(f"no output edge measured in {log}")
        return float(crossing.group(1)) - TEST_EDGE

    def run(self):
        nominal = self.simulate(SETUP_FAR, "nominal")
        if nominal is None:
            fail(f"{self.folder}: data {SETUP_FAR * 1e12:.0f} ps ahead of the clock is not captured")
        if self.simulate(HOLD_FAR, "late") is not None:
            fail(f"{self.folder}: data {-HOLD_FAR * 1e12:.0f} ps after the clock is captured")

        # the offset at which the flop stops capturing the new value
        late, early = HOLD_FAR, SETUP_FAR
        step = 0
        while early - late > RESOLUTION:
            middle = (late + early) / 2
            if self.simulate(middle, f"bisect_{step:02d}") is None:
                late = middle
            else:
                early = middle
            step += 1
        balance = (late + early) / 2

        # Below about 1 as from the balance point the outcome is numerical noise, and a point
        # there may miss the capture. Every point in the fit range must capture.
        sweep = []
        for index, exponent in enumerate(SWEEP_EXPONENTS):
            distance = 10 ** exponent
            delay = self.simulate(balance + distance, f"sweep_{index:02d}")
            if delay is None and FIT_RANGE[0] <= distance <= FIT_RANGE[1]:
                fail(f"{self.folder}: offset {distance:.1e} s past the balance point is not captured")
            sweep.append((distance, delay))

        # least squares of delay against ln(distance) over the fit range
        points = [(math.log(d), t) for d, t in sweep if FIT_RANGE[0] <= d <= FIT_RANGE[1]]
        mean_x = statistics.fmean(x for x, _ in points)
        mean_y = statistics.fmean(y for _, y in points)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x, _ in points)
        tau = -slope
        intercept = mean_y - slope * mean_x
        residual = max(abs(y - (intercept + slope * x)) for x, y in points)
        if tau <= 0 or residual > 0.2 * tau:
            fail(f"{self.folder}: no logarithmic range, tau {tau * 1e12:.2f} ps, residual {residual * 1e12:.2f} ps")

        # Both sides of the balance point count, so the window is twice the one-sided offset at
        # which the fitted delay comes down to the nominal clock-to-output.
        window = 2 * math.exp((intercept - nominal) / tau)
        return {
            "corner": self.corner,
            "vdd": CORNERS[self.corner]["vdd"],
            "temperature": CORNERS[self.corner]["temp"],
            "master": self.master,
            "edge": self.edge,
            "nominal_ps": nominal * 1e12,
            "balance_ps": balance * 1e12,
            "bracket_as": (early - late) * 1e18,
            "tau_ps": tau * 1e12,
            "intercept_ps": intercept * 1e12,
            "window_ps": window * 1e12,
            "fit_from_s": FIT_RANGE[0],
            "fit_to_s": FIT_RANGE[1],
            "fit_points": len(points),
            "residual_ps": residual * 1e12,
            "sweep": [[d, None if t is None else t * 1e12] for d, t in sweep],
            "runs": self.runs,
        }


def layout_conditions(paths):
    """Median slews and load of the first stages, from the resolution reports."""
    rows = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"resolution report {path} missing")
        with open(path) as handle:
            rows += list(csv.DictReader(handle))
    if not rows:
        fail("no synchronizer bits in the resolution reports")
    masters = sorted({row["first_master"] for row in rows} | {row["second_master"] for row in rows})
    conditions = {
        "clock_slew_ps": round(statistics.median(float(row["clock_slew_ps"]) for row in rows)),
        "data_slew_ps": round(statistics.median(float(row["data_slew_ps"]) for row in rows)),
        "load_ff": round(statistics.median(float(row["load_ff"]) for row in rows), 1),
    }
    return masters, conditions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--resolution", nargs="+", required=True, help="resolution reports of the layout")
    parser.add_argument("--pdk", default="/opt/pdk/asap7")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not shutil.which("ngspice"):
        fail("ngspice not on PATH")
    version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout
    version = re.search(r"ngspice-\S+", version)
    if not version:
        fail("ngspice gives no version")
    osdi = os.path.join(args.pdk, "models", "osdi", "bsimcmg.osdi")
    for path in [osdi] + [os.path.join(args.pdk, "models", "ngspice", c["model"]) for c in CORNERS.values()]:
        if not os.path.isfile(path):
            fail(f"model {path} missing")

    masters, conditions = layout_conditions(args.resolution)
    os.makedirs(args.out_dir, exist_ok=True)

    # ngspice reads .spiceinit from the folder it runs in; one thread each, four runs side by side
    cells = os.path.join(args.out_dir, "cells")
    os.makedirs(cells, exist_ok=True)
    cases = []
    for master in masters:
        netlist, ports = cell_netlist(args.pdk, master, cells)
        for corner in CORNERS:
            for edge in ("rise", "fall"):
                cases.append(Case(args, corner, master, netlist, ports, edge, conditions))
    for case in cases:
        with open(os.path.join(case.folder, ".spiceinit"), "w") as handle:
            handle.write(f"set num_threads=1\nosdi {osdi}\n")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(case.run) for case in cases]
        try:
            results = [future.result() for future in futures]
        except SystemExit:
            for future in futures:
                future.cancel()
            raise

    with open(args.json, "w") as handle:
        json.dump({"ngspice": version.group(0), "conditions": conditions, "cases": results}, handle, indent=1)
    for result in results:
        print(f"{result['corner']} {result['master']} data {result['edge']}: nominal {result['nominal_ps']:.1f} ps, "
              f"tau {result['tau_ps']:.2f} ps, window {result['window_ps']:.3g} ps, residual {result['residual_ps']:.2f} ps, "
              f"{result['runs']} runs")


if __name__ == "__main__":
    main()
