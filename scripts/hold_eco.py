#!/usr/bin/env python3
"""Hold slack of the ECO stage's starting database as the flow saw it, and the flow against the sign-off."""
import argparse
import statistics
import sys

THRESHOLDS = [0, 8, 12, 14, 20]


class Unreadable(Exception):
    pass


def read_rows(path, columns):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"no file {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Unreadable(f"{path}: header {header}, expected {columns}")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            rows.append(fields)
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def slack(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


# {(mode, scan_en, corner): {endpoint: slack}}
def read_flow(path):
    found = {}
    for number, fields in enumerate(read_rows(path, ["parasitics", "mode", "scan_en", "corner", "endpoint", "slack"]), 2):
        parasitics, mode, scan_en, corner, endpoint, value = fields
        found.setdefault((mode, scan_en, corner), {})[endpoint] = slack(value, f"{path}:{number}")
    return found


def read_signoff(path):
    found = {}
    for number, (mode, corner, endpoint, value) in enumerate(read_rows(path, ["mode", "corner", "endpoint", "slack"]), 2):
        found[endpoint] = slack(value, f"{path}:{number}")
    return found


def spread(values):
    values = sorted(values)
    return (f"median {statistics.median(values):+.1f}, mean {statistics.mean(values):+.1f}, "
            f"5% {values[len(values) // 20]:+.1f}, 95% {values[len(values) * 19 // 20]:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the flow and sign-off timing tables")
    parser.add_argument("--buffers", required=True, help="table of the hold buffers from hold_table.py")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    folder = arguments.folder

    try:
        flows = {parasitics: {**read_flow(f"{folder}/flow_finish_{parasitics}_func.tsv"),
                              **read_flow(f"{folder}/flow_finish_{parasitics}_shift.tsv")}
                 for parasitics in ("none", "extract", "global_route")}
        final = {**read_flow(f"{folder}/flow_final_extract_func.tsv"), **read_flow(f"{folder}/flow_final_extract_shift.tsv")}
        signoff = {(mode, corner): read_signoff(f"{folder}/endpoints_{mode}_{corner}.tsv")
                   for mode in ("func", "shift") for corner in ("SS", "FF")}
        buffer_rows = read_rows(arguments.buffers, ["buffer", "stage", "master", "class", "asked", "asked_without_later",
                                                    "bypassed_func_SS", "bypassed_func_FF", "bypassed_shift_SS",
                                                    "bypassed_shift_FF", "sinks"])
    except Unreadable as error:
        print(f"hold_trace FAIL {error}")
        return 1

    eco_sinks = set()
    eco_buffers = 0
    for fields in buffer_rows:
        if fields[1] == "ECO":
            eco_buffers += 1
            eco_sinks.update(fields[10].split(" "))
    if not eco_buffers:
        print("hold_trace FAIL no buffers of the ECO stage in the table")
        return 1

    lines = []
    out = lines.append
    out("Endpoints of the ECO stage's starting database (finish) by hold slack, as the flow times it:")
    out("both corners in one session, 8 ps hold uncertainty and 5% OCV from the constraints")
    out("")
    out(f"{'parasitics':<13} {'mode':<6} {'scan_en':<8} {'corner':<6} {'WNS':>7} " +
        " ".join(f"{'< ' + str(limit):>6}" for limit in THRESHOLDS))
    for parasitics, table in flows.items():
        for key in sorted(table, key=lambda key: (key[0], key[1] != "held", key[2] != "slow")):
            values = list(table[key].values())
            out(f"{parasitics:<13} {key[0]:<6} {key[1]:<8} {key[2]:<6} {min(values):>7.1f} " +
                " ".join(f"{sum(1 for value in values if value < limit):>6}" for limit in THRESHOLDS))

    extract = flows["extract"][("func", "free", "fast")]
    estimate = flows["global_route"][("func", "free", "fast")]
    timed = [extract[sink] for sink in eco_sinks if sink in extract]
    out("")
    out(f"The ECO's {eco_buffers} buffers serve {len(eco_sinks)} sink pins, {len(timed)} of them endpoints; their slack")
    out(f"before the ECO (extraction, func, scan_en free, fast): least {min(timed):.1f}, median "
        f"{statistics.median(timed):.1f}, most {max(timed):.1f} ps; {sum(1 for value in timed if value < 12)} under the 12 ps margin")

    both = [endpoint for endpoint in extract if endpoint in estimate]
    eco_both = [endpoint for endpoint in both if endpoint in eco_sinks]
    out("")
    out("Global-route estimate less extraction, same endpoints, func, fast:")
    out(f"  every endpoint under 60 ps ({len(both)}): {spread(estimate[e] - extract[e] for e in both)}")
    out(f"  the ECO's endpoints ({len(eco_both)}): {spread(estimate[e] - extract[e] for e in eco_both)}")
    out(f"  {'endpoint':<56} {'extraction':>10} {'estimate':>9}")
    for endpoint in sorted((e for e in extract if extract[e] < 12), key=extract.get):
        out(f"  {endpoint:<56} {extract[endpoint]:>10.1f} {estimate.get(endpoint, float('nan')):>9.1f}")

    out("")
    out("Final layout: sign-off slack (one corner a session, sign-off SPEF) less the flow's (extraction,")
    out("both corners in one session), over the endpoints under 60 ps in both, and over those under 20 ps")
    out("at sign-off, where a hold repair can act")
    differences = {}
    for (mode, corner), table in signoff.items():
        flow = final[(mode, "held", "fast" if corner == "FF" else "slow")]
        common = [endpoint for endpoint in table if endpoint in flow]
        near = [endpoint for endpoint in common if table[endpoint] < 20]
        if not common:
            print(f"hold_trace FAIL no common endpoints in {mode} {corner}")
            return 1
        differences[(mode, corner)] = [table[e] - flow[e] for e in near] or [table[e] - flow[e] for e in common]
        out(f"  {mode:<5} {corner}: WNS flow {min(flow.values()):.1f}, sign-off {min(table.values()):.1f} ps")
        out(f"     {len(common):>6} endpoints: {spread(table[e] - flow[e] for e in common)}")
        if near:
            out(f"     {len(near):>6} under 20 ps: {spread(differences[(mode, corner)])}, least "
                f"{min(differences[(mode, corner)]):+.1f} ps")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    held = flows["extract"][("func", "held", "fast")]
    print(f"hold_trace PASS ECO start: {sum(1 for value in held.values() if value < 12)} endpoints under 12 ps at fast with the "
          f"extraction, {sum(1 for value in flows['none'][('func', 'held', 'fast')].values() if value < 0)} under 0 with no wires; "
          f"sign-off less flow at FF under 20 ps: median {statistics.median(differences[('func', 'FF')]):+.1f}, "
          f"least {min(differences[('func', 'FF')]):+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
