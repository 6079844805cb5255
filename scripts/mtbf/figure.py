#!/usr/bin/env python3
"""Clock-to-output against data offset from the metastable point, drawn with ImageMagick."""

import argparse
import json
import math
import os
import shutil
import subprocess
import sys

WIDTH, HEIGHT = 720, 460
LEFT, RIGHT, TOP, BOTTOM = 70, 200, 40, 60
X_RANGE = (-19, -10)
Y_RANGE = (0, 500)
COLOURS = {("SS", "R"): "#c0392b", ("SS", "L"): "#e67e22", ("TT", "R"): "#2471a3", ("TT", "L"): "#17a589"}
FONT = "DejaVu-Sans"


def fail(message):
    print(f"mtbf FAIL {message}")
    sys.exit(1)


def x_of(exponent):
    return LEFT + (exponent - X_RANGE[0]) / (X_RANGE[1] - X_RANGE[0]) * (WIDTH - LEFT - RIGHT)


def y_of(delay):
    return HEIGHT - BOTTOM - (delay - Y_RANGE[0]) / (Y_RANGE[1] - Y_RANGE[0]) * (HEIGHT - TOP - BOTTOM)


def text(x, y, words, size=13, anchor="start"):
    return (f"push graphic-context stroke none fill black font {FONT} font-size {size} text-anchor {anchor} "
            f"text {x:.1f},{y:.1f} '{words}' pop graphic-context")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--characterisation", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="the run named under the figure")
    args = parser.parse_args()

    if not shutil.which("magick"):
        fail("ImageMagick (magick) not on PATH")
    with open(args.characterisation) as handle:
        cases = json.load(handle)["cases"]
    if not cases:
        fail(f"no cases in {args.characterisation}")

    draw = [f"viewbox 0 0 {WIDTH} {HEIGHT}", f"fill white rectangle 0,0 {WIDTH},{HEIGHT}"]

    # axes and grid
    plot_right = WIDTH - RIGHT
    for exponent in range(X_RANGE[0], X_RANGE[1] + 1):
        x = x_of(exponent)
        draw.append(f"stroke #dddddd stroke-width 1 line {x:.1f},{TOP} {x:.1f},{HEIGHT - BOTTOM}")
        draw.append(text(x, HEIGHT - BOTTOM + 18, f"1e{exponent}", 11, "middle"))
    for delay in range(Y_RANGE[0], Y_RANGE[1] + 1, 100):
        y = y_of(delay)
        draw.append(f"stroke #dddddd stroke-width 1 line {LEFT},{y:.1f} {plot_right},{y:.1f}")
        draw.append(text(LEFT - 8, y + 4, str(delay), 11, "end"))
    draw.append(f"stroke black stroke-width 1 fill none rectangle {LEFT},{TOP} {plot_right},{HEIGHT - BOTTOM}")
    draw.append(text((LEFT + plot_right) / 2, HEIGHT - 18, "data offset past the metastable point (s)", 13, "middle"))
    draw.append(f"push graphic-context translate 20,{(TOP + HEIGHT - BOTTOM) / 2:.0f} rotate -90 "
                + text(0, 0, "clock to QN (ps)", 13, "middle") + " pop graphic-context")
    draw.append(text(LEFT, 24, "SDFHx1 synchronizer flops: SS 0.63 V 100 C and TT 0.7 V 25 C", 14))

    # fitted lines under the measured points, rising data solid and falling data dashed
    cases = sorted(cases, key=lambda c: (c["corner"] != "SS", c["master"][-1] != "R", c["edge"]))
    for case in cases:
        fit = [math.log10(case["fit_from_s"]), math.log10(case["fit_to_s"])]
        ends = [case["intercept_ps"] - case["tau_ps"] * math.log(10 ** e) for e in fit]
        draw.append(f"push graphic-context stroke black stroke-width 5 stroke-opacity 0.25 "
                    f"line {x_of(fit[0]):.1f},{y_of(ends[0]):.1f} {x_of(fit[1]):.1f},{y_of(ends[1]):.1f} pop graphic-context")
    legend_y = TOP + 10
    for case in cases:
        flavour = case["master"].rsplit("_", 1)[1]
        colour = COLOURS.get((case["corner"], flavour), "#555555")
        dash = "stroke-dasharray 6 4 " if case["edge"] == "fall" else ""
        points = [(math.log10(d), t) for d, t in case["sweep"] if t is not None and X_RANGE[0] <= math.log10(d) <= X_RANGE[1]]
        line = " ".join(f"{x_of(x):.1f},{y_of(t):.1f}" for x, t in points)
        draw.append(f"push graphic-context stroke {colour} stroke-width 2 {dash}fill none polyline {line} pop graphic-context")

        draw.append(f"push graphic-context stroke {colour} stroke-width 2 {dash}line {plot_right + 12},{legend_y} {plot_right + 40},{legend_y} pop graphic-context")
        draw.append(text(plot_right + 46, legend_y + 4, f"{case['corner']} {flavour} {case['edge']}", 11))
        draw.append(text(plot_right + 46, legend_y + 18, f"tau {case['tau_ps']:.1f} ps, Tw {case['window_ps']:.1f} ps", 10))
        legend_y += 40
    draw.append(text(plot_right + 12, legend_y + 4, "grey: fit, 1e-16 to 1e-14 s", 10))
    draw.append(text(LEFT, HEIGHT - 2, f"{args.run}", 10))

    mvg = os.path.splitext(args.out)[0] + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(draw) + "\n")
    result = subprocess.run(["magick", f"mvg:{mvg}", "-strip", "-define", "png:exclude-chunks=date,time", f"PNG8:{args.out}"],
                            capture_output=True, text=True)
    if result.returncode or not os.path.isfile(args.out):
        fail(f"ImageMagick could not draw {args.out}: {result.stderr.strip()}")
    print(f"mtbf PASS figure {args.out}")


if __name__ == "__main__":
    main()
