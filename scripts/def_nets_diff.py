#!/usr/bin/env python3
"""Lists the nets whose connections or wires differ between two DEFs of one layout."""
import argparse
import sys


def sections(path):
    """Statements of NETS and SPECIALNETS by net name, and the COMPONENTS statements."""
    found = {"NETS": {}, "SPECIALNETS": {}, "COMPONENTS": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in found and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    sys.exit(f"def_nets_diff: unended statement in {section} of {path}")
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-":
                    sys.exit(f"def_nets_diff: unread statement in {section} of {path}: {statement[:4]}")
                found[section][statement[1]] = " ".join(statement)
                statement = []
    for name, entries in found.items():
        if not entries:
            sys.exit(f"def_nets_diff: no {name} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    lines = []
    for section in ("NETS", "SPECIALNETS"):
        before = start[section]
        after = final[section]
        for name in sorted(set(before) | set(after)):
            if name not in before:
                lines.append(f"{section} added {name}")
            elif name not in after:
                lines.append(f"{section} removed {name}")
            elif before[name] != after[name]:
                lines.append(f"{section} changed {name}")
    cells = sum(1 for name in set(start["COMPONENTS"]) | set(final["COMPONENTS"])
                if start["COMPONENTS"].get(name) != final["COMPONENTS"].get(name))
    nets = sum(1 for line in lines if line.startswith("NETS "))
    special = len(lines) - nets
    with open(args.out, "w") as handle:
        handle.write(f"# nets of {args.final} that differ from {args.start}, "
                     "written by scripts/def_nets_diff.py\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"# {nets} nets, {special} special nets, {cells} components differ\n")
    print(f"def_nets_diff: {nets} nets, {special} special nets and {cells} components differ")


if __name__ == "__main__":
    main()
