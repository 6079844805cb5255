#!/usr/bin/env python3
"""Writes the design description of the ECO copy: the release design's, with the patched RTL and
testbench copies in place of the originals and the ECO's own tests added to the bench."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--tests", help="file of added bench tests, one plusarg a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{args.source}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]

    added = []
    with open(args.tests) if args.tests else open("/dev/null") as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                added.append(line)
    for plusarg in added:
        if plusarg in bench["plusargs"]:
            sys.exit(f"design.py: {plusarg} is already a test of the release bench")
        bench["plusargs"].append(plusarg)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
