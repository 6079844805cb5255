#!/usr/bin/env python3
"""Hold buffers of the final layout by stage, endpoint class and the mode and corner that asks for them."""
import argparse
import collections
import statistics
import sys

STAGES = ["cts", "route", "finish", "final"]
STAGE_NAMES = {"cts": "clock tree", "route": "routing", "finish": "finishing", "final": "ECO"}
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CLASSES = ["scan", "register", "sram", "output_port", "clock_gate", "other"]
CLASS_NAMES = {"scan": "scan link", "register": "register to register", "sram": "SRAM pin",
               "output_port": "output port", "clock_gate": "clock gate enable", "other": "other"}


class Unreadable(Exception):
    pass


def read_table(path, columns):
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
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def plain(name):
    return name.replace("\\", "")


def read_stage(path):
    buffers = {}
    columns = ["buffer", "master", "x", "y", "input_net", "output_net", "root", "upstream", "sinks"]
    for row in read_table(path, columns):
        sinks = {}
        for item in row["sinks"].split(" "):
            parts = item.split("=")
            if len(parts) != 3 or parts[1] not in CLASSES:
                raise Unreadable(f"{path}: buffer {row['buffer']}: sink '{item}'")
            sinks[plain(parts[0])] = parts[1]
        buffers[row["buffer"]] = {"master": row["master"], "root": plain(row["root"]), "sinks": sinks}
    return buffers


def read_trace(path):
    columns = ["sink", "class", "endpoint", "endpoint_class", "slack", "via_slack", "chain_delay", "bypassed",
               "launch_clock", "capture_clock", "root", "chain", "delays"]
    sinks = {}
    for row in read_table(path, columns):
        sink = plain(row["sink"])
        if row["slack"] == "-":
            sinks[sink] = None
            continue
        delays = {}
        for item in row["delays"].split(","):
            name, _, value = item.partition(":")
            delays[name] = number(value, f"{path}: {sink} delay")
        sinks[sink] = {
            "class": row["class"], "endpoint": row["endpoint"], "endpoint_class": row["endpoint_class"],
            "slack": number(row["slack"], f"{path}: {sink}"), "via_slack": number(row["via_slack"], f"{path}: {sink}"),
            "bypassed": number(row["bypassed"], f"{path}: {sink}"), "delays": delays,
            "chain": row["chain"].split(","),
        }
    return sinks


def read_links(path):
    columns = ["capture", "launch", "distance", "same_leaf", "launch_clock", "capture_clock", "shared_spread",
               "launch_nominal", "capture_nominal", "hold_buffers", "slack"]
    links = []
    for row in read_table(path, columns):
        where = f"{path}: {row['capture']}"
        if "" in (row["launch_clock"], row["capture_clock"], row["launch_nominal"], row["capture_nominal"]):
            raise Unreadable(f"{where}: no clock arrival")
        timed = number(row["launch_clock"], where) - number(row["capture_clock"], where)
        links.append({
            "distance": number(row["distance"], where), "same_leaf": row["same_leaf"] == "1",
            "nominal": number(row["launch_nominal"], where) - number(row["capture_nominal"], where),
            "timed": timed + number(row["shared_spread"], where),
            "buffers": int(number(row["hold_buffers"], where)), "slack": number(row["slack"], where),
        })
    return links


# A buffer of the final layout belongs to the earliest stage from which every later database holds a
# buffer of its name that serves at least one of the same sink pins.
def stage_of(name, final_sinks, stages):
    found = "final"
    for stage in reversed(STAGES[:-1]):
        other = stages[stage].get(name)
        if other is None or not set(other["sinks"]) & set(final_sinks):
            break
        found = stage
    return found


def label(sessions):
    if not sessions:
        return "margin only"
    return ", ".join(f"{mode} {corner}" for mode, corner in SESSIONS if (mode, corner) in sessions)


def histogram(values, step, low, high):
    counts = collections.Counter()
    for value in values:
        bucket = min(max(low, step * int(value // step)), high)
        counts[bucket] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", required=True, help="folder of the stage tables, one per stage")
    parser.add_argument("--timing", required=True, help="folder of the timing tables, one per mode and corner")
    parser.add_argument("--buffers", required=True, help="table written with one line per hold buffer")
    parser.add_argument("--endpoints", required=True, help="table written with one line per served sink pin")
    parser.add_argument("--report", required=True, help="summary written here")
    arguments = parser.parse_args()

    try:
        stages = {stage: read_stage(f"{arguments.stages}/{stage}.tsv") for stage in STAGES}
        traces = {session: read_trace(f"{arguments.timing}/trace_{session[0]}_{session[1]}.tsv")
                  for session in SESSIONS}
        links = {corner: read_links(f"{arguments.timing}/links_func_{corner}.tsv") for corner in ("SS", "FF")}
    except Unreadable as error:
        print(f"hold_trace FAIL {error}")
        return 1

    final = stages["final"]
    problems = []
    for session, trace in traces.items():
        missing = {sink for buffer in final.values() for sink in buffer["sinks"]} - set(trace)
        if missing:
            problems.append(f"{len(missing)} sinks without a line in {session[0]} {session[1]}")
    never = [sink for sink in traces[SESSIONS[0]]
             if all(traces[session].get(sink) is None for session in SESSIONS)]
    if never:
        problems.append(f"{len(never)} sinks timed in no mode, such as {never[0]}")
    if problems:
        print("hold_trace FAIL " + "; ".join(problems))
        return 1

    # names seen again with other connections
    reused = 0
    for earlier, later in zip(STAGES, STAGES[1:]):
        for name, buffer in stages[earlier].items():
            other = stages[later].get(name)
            if other is not None and not set(other["sinks"]) & set(buffer["sinks"]):
                reused += 1
    removed = {stage: sum(1 for name in stages[stage] if name not in final) for stage in STAGES[:-1]}

    # each buffer: stage, class, and the sessions whose check fails without its chain, or without
    # the buffers of its own and later stages
    rows = []
    for name, buffer in sorted(final.items(), key=lambda item: int(item[0][4:])):
        stage = stage_of(name, buffer["sinks"], stages)
        asked = set()
        worst = {}
        for session in SESSIONS:
            for sink in buffer["sinks"]:
                timing = traces[session][sink]
                if timing is None:
                    continue
                if timing["bypassed"] < 0:
                    asked.add(session)
                worst[session] = min(worst.get(session, 1e9), timing["bypassed"])
        classes = sorted(set(buffer["sinks"].values()), key=CLASSES.index)
        rows.append({"name": name, "stage": stage, "master": buffer["master"], "class": classes[0],
                     "classes": classes, "asked": asked, "worst": worst, "sinks": buffer["sinks"]})
    stage_by_name = {row["name"]: row["stage"] for row in rows}

    # without the buffers of its own stage and of later stages, the earlier ones left in place
    least_without = {}
    for row in rows:
        rank = STAGES.index(row["stage"])
        for session in SESSIONS:
            for sink in row["sinks"]:
                timing = traces[session][sink]
                if timing is None:
                    continue
                taken = sum(delay for other, delay in timing["delays"].items()
                            if STAGES.index(stage_by_name.get(other, "final")) >= rank)
                left = min(timing["slack"], timing["via_slack"] - taken)
                key = (row["stage"], session)
                least_without[key] = min(least_without.get(key, 1e9), left)
                if left < 0:
                    row.setdefault("asked_own", set()).add(session)
        row.setdefault("asked_own", set())

    with open(arguments.buffers, "w") as handle:
        handle.write("\t".join(["buffer", "stage", "master", "class", "asked", "asked_without_later",
                                *[f"bypassed_{mode}_{corner}" for mode, corner in SESSIONS], "sinks"]) + "\n")
        for row in rows:
            handle.write("\t".join([row["name"], STAGE_NAMES[row["stage"]], row["master"], "+".join(row["classes"]),
                                    label(row["asked"]), label(row["asked_own"]),
                                    *[f"{row['worst'][session]:.1f}" if session in row["worst"] else "-"
                                      for session in SESSIONS],
                                    " ".join(sorted(row["sinks"]))]) + "\n")

    with open(arguments.endpoints, "w") as handle:
        handle.write("\t".join(["sink", "class", "endpoint", "chain", "stages",
                                *[f"slack_{mode}_{corner}" for mode, corner in SESSIONS],
                                *[f"bypassed_{mode}_{corner}" for mode, corner in SESSIONS]]) + "\n")
        for sink in sorted(traces[SESSIONS[0]]):
            timed = [traces[session][sink] for session in SESSIONS]
            known = next(timing for timing in timed if timing is not None)
            chain = known["chain"]
            handle.write("\t".join([sink, known["class"], known["endpoint"], ",".join(chain),
                                    ",".join(STAGE_NAMES[stage_by_name.get(name, "final")] for name in chain),
                                    *[f"{timing['slack']:.1f}" if timing else "-" for timing in timed],
                                    *[f"{timing['bypassed']:.1f}" if timing else "-" for timing in timed]]) + "\n")

    lines = []
    out = lines.append
    out(f"Hold buffers of the final layout: {len(rows)}, of which by stage " +
        ", ".join(f"{STAGE_NAMES[stage]} {sum(1 for row in rows if row['stage'] == stage)}" for stage in STAGES))
    out(f"Buffers of an earlier stage gone by the final layout: " +
        ", ".join(f"{STAGE_NAMES[stage]} {removed[stage]}" for stage in STAGES[:-1]) +
        f"; names met again with other connections: {reused}")
    out("")
    out("Buffers by stage, endpoint class and the sessions whose hold check fails with the buffer's chain")
    out("bypassed (the chain's delay taken off the path through it, sign-off SPEF)")
    out("")
    table = collections.Counter((row["stage"], row["class"], label(row["asked"])) for row in rows)
    out(f"{'stage':<11} {'endpoint class':<21} {'asked by':<32} {'buffers':>7}")
    for stage in STAGES:
        for key in sorted((key for key in table if key[0] == stage),
                          key=lambda key: (CLASSES.index(key[1]), key[2] == "margin only", key[2])):
            out(f"{STAGE_NAMES[stage]:<11} {CLASS_NAMES[key[1]]:<21} {key[2]:<32} {table[key]:>7}")
    out("")
    out("The same, with only the buffers of the row's own stage and later stages taken off")
    out("")
    table = collections.Counter((row["stage"], label(row["asked_own"])) for row in rows)
    out(f"{'stage':<11} {'asked by':<32} {'buffers':>7}")
    for stage in STAGES:
        for key in sorted(key for key in table if key[0] == stage):
            out(f"{STAGE_NAMES[stage]:<11} {key[1]:<32} {table[key]:>7}")

    out("")
    out("Least slack at the pins a stage's buffers serve, with that stage's and later buffers taken off, ps")
    out("")
    out(f"{'stage':<11} " + " ".join(f"{mode + ' ' + corner:>9}" for mode, corner in SESSIONS))
    for stage in STAGES:
        if any(row["stage"] == stage for row in rows):
            out(f"{STAGE_NAMES[stage]:<11} " + " ".join(
                f"{least_without[(stage, session)]:>9.1f}" if (stage, session) in least_without else f"{'-':>9}"
                for session in SESSIONS))

    out("")
    out("Hold slack at the served endpoints, ps (each sink once, chains in place, sign-off SPEF)")
    out("")
    sinks = list(traces[SESSIONS[0]])
    out(f"{'session':<10} {'sinks':>6} {'least':>7} {'median':>7} {'bypassed under 0':>17}   per 5 ps from 0 (last bin and above)")
    for session in SESSIONS:
        slacks = [traces[session][sink]["slack"] for sink in sinks if traces[session][sink] is not None]
        failing = sum(1 for sink in sinks if traces[session][sink] is not None and traces[session][sink]["bypassed"] < 0)
        counts = histogram(slacks, 5, 0, 60)
        bins = " ".join(f"{counts.get(bucket, 0)}" for bucket in range(0, 65, 5))
        out(f"{session[0]:<5} {session[1]:<4} {len(slacks):>6} {min(slacks):>7.1f} {statistics.median(slacks):>7.1f} {failing:>17}   {bins}")

    out("")
    out("Scan links in mode func. Skew is the launch register's clock arrival less the capture register's:")
    out("nominal without derates, timed with the early launch and late capture clock plus the reconvergence")
    out("credit where the two clock paths part. A negative skew asks for data delay. Medians, ps and um.")
    out("")
    out(f"{'corner':<6} {'links':<24} {'count':>6} {'distance':>8} {'nominal':>8} {'timed':>7} {'timed 10%':>9} {'slack':>7}")
    for corner, corner_links in links.items():
        groups = (
            ("buffered, one leaf", [link for link in corner_links if link["buffers"] and link["same_leaf"]]),
            ("buffered, two leaves", [link for link in corner_links if link["buffers"] and not link["same_leaf"]]),
            ("unbuffered, one leaf", [link for link in corner_links if not link["buffers"] and link["same_leaf"]]),
            ("unbuffered, two leaves", [link for link in corner_links if not link["buffers"] and not link["same_leaf"]]),
        )
        for title, chosen in groups:
            if not chosen:
                continue
            timed = sorted(link["timed"] for link in chosen)
            out(f"{corner:<6} {title:<24} {len(chosen):>6} {statistics.median(link['distance'] for link in chosen):>8.1f} "
                f"{statistics.median(link['nominal'] for link in chosen):>8.1f} {statistics.median(timed):>7.1f} "
                f"{timed[len(timed) // 10]:>9.1f} {statistics.median(link['slack'] for link in chosen):>7.1f}")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    asked = sum(1 for row in rows if row["asked"])
    print(f"hold_trace PASS {len(rows)} hold buffers traced, {asked} asked for by a sign-off check, "
          f"{len(rows) - asked} for the repair margin only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
