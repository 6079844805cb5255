#!/usr/bin/env python3
"""DRC draws of a seed list, each in a folder of its own, reused only when proven to be of this GDS."""

import argparse
import concurrent.futures
import datetime
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

RECORD = "draw.record"


def read_seed_list(path):
    """Entries of a seed list: 'default' or a seed, one a line, '#' starts a comment."""
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 1 or not (words[0] == "default" or words[0].isdigit()):
                sys.exit(f"{path}:{number}: not a seed or 'default': {line.strip()}")
            entry = words[0] if words[0] == "default" else str(int(words[0]))
            if entry in entries:
                sys.exit(f"{path}:{number}: {entry} is listed twice")
            entries.append(entry)
    if not entries:
        sys.exit(f"{path}: no draws listed")
    return entries


def folder_of(prefix, entry):
    return f"{prefix}-default" if entry == "default" else f"{prefix}-seed{entry}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


known_sha = {}


def input_sha256(path):
    if path not in known_sha:
        known_sha[path] = sha256(path)
    return known_sha[path]


def merged_config(config, read):
    """Canonical text of a configuration with its includes merged, and the files it read.

    Moving a table from one included file to another, or editing comments, keeps the text.
    """
    merged = {}

    def merge(into, table):
        for key, value in table.items():
            if isinstance(into.get(key), dict) and isinstance(value, dict):
                merge(into[key], value)
            elif isinstance(into.get(key), list) and isinstance(value, list):
                into[key] = into[key] + value
            else:
                into[key] = value

    files = []
    pending = [config]
    while pending:
        path = os.path.normpath(pending.pop(0))
        if path in files:
            continue
        table = tomllib.loads(read(path))
        include = table.pop("include", [])
        pending += [include] if isinstance(include, str) else include
        files.append(path)
        merge(merged, table)
    return json.dumps(merged, sort_keys=True), files


class Setup:
    """The configuration, the GDS that it names, and the sign-off version."""

    def __init__(self, config, gds):
        self.config = os.path.normpath(config)
        self.gds = os.path.normpath(gds)
        try:
            text, _ = merged_config(self.config, lambda path: open(path).read())
        except (OSError, tomllib.TOMLDecodeError) as error:
            sys.exit(f"drc_draw: cannot read {self.config}: {error}")
        self.config_sha = hashlib.sha256(text.encode()).hexdigest()
        merged = json.loads(text)
        self.name = merged.get("name", os.path.splitext(os.path.basename(self.config))[0])
        named = merged.get("files", {}).get("gds")
        if not isinstance(named, str) or os.path.normpath(named) != self.gds:
            sys.exit(f"drc_draw: {self.config} draws {named or 'no GDS'}, not {self.gds}")
        if not os.path.isfile(self.gds):
            sys.exit(f"drc_draw: no GDS at {self.gds}")
        self.gds_sha = input_sha256(self.gds)
        version = subprocess.run(["signoff", "--version"], capture_output=True, text=True)
        if version.returncode != 0 or len(version.stdout.split()) != 2:
            sys.exit(f"drc_draw: signoff --version gave {version.stdout.strip() or version.returncode}")
        self.version = version.stdout.split()[1]

    def record_lines(self, entry):
        return [f"gds {self.gds} {self.gds_sha}", f"config {self.config} {self.config_sha}",
                f"signoff {self.version}", f"seed {entry}"]

    def command(self, entry, threads, folder):
        seed = [] if entry == "default" else ["--seed", entry]
        return ["signoff", "run", self.config, "--only", "drc", *seed, "-j", str(threads), "--out", folder]


def drc_report(folder, setup, hasher=input_sha256):
    """Why the folder holds no complete, passed draw of this GDS, or None if it does."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        return "no report.json"
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        drc = report["checks"]["drc"]
        markers = drc["figures"]["drc_violations"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"report.json unreadable ({error!r})"
    if report.get("name") != setup.name:
        return f"report.json is of {report.get('name')}, not {setup.name}"
    if report.get("version") != setup.version:
        return f"drawn by signoff {report.get('version')}, now {setup.version}"
    if drc.get("status") != "pass" or markers != 0:
        return f"drc {drc.get('status')} with {markers} markers"

    inputs = report.get("inputs", {})
    if inputs.get(setup.gds) != setup.gds_sha:
        return f"drawn on another GDS ({str(inputs.get(setup.gds))[:8]}, now {setup.gds_sha[:8]})"
    for path, digest in inputs.items():
        if not os.path.isfile(path) or hasher(path) != digest:
            return f"input {path} changed since the draw"

    sampled = [re.search(r"deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    sampled = [match for match in sampled if match]
    if len(sampled) != 1:
        return "report.json gives no window count"
    count = int(sampled[0].group(1))
    for kind in ("gds", "lyrdb"):
        found = len(glob.glob(os.path.join(folder, "drc", f"window*.{kind}")))
        if found != count:
            return f"{found} window .{kind} files, the deck ran on {count}"
    return None


def config_at(setup, moment):
    """Hash of the configuration as committed at moment, or None."""
    commit = subprocess.run(["git", "rev-list", "-1", f"--before=@{int(moment)}", "HEAD"],
                            capture_output=True, text=True).stdout.strip()
    if not commit:
        return None

    def read(path):
        shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
        if shown.returncode != 0:
            raise OSError(f"{path} not in {commit}")
        return shown.stdout

    try:
        text, _ = merged_config(setup.config, read)
    except (OSError, tomllib.TOMLDecodeError):
        return None
    return hashlib.sha256(text.encode()).hexdigest()


def qualify(folder, entry, setup):
    """(reason or None, how): None when the folder's draw of entry can be reused."""
    problem = drc_report(folder, setup)
    if problem:
        return problem, None
    record_path = os.path.join(folder, RECORD)
    if os.path.isfile(record_path):
        with open(record_path) as handle:
            recorded = [line.rstrip("\n") for line in handle]
        wanted = setup.record_lines(entry)
        if recorded[:len(wanted)] != wanted:
            return f"{RECORD} is of another GDS, configuration or seed", None
        return None, "recorded"

    # Draws from before the record was kept are taken when signoff's own report gives this GDS and
    # the configuration as committed at the report's time equals today's. Only the folder's name
    # gives the seed of these.
    report_time = os.path.getmtime(os.path.join(folder, "report.json"))
    if config_at(setup, report_time) != setup.config_sha:
        return f"no {RECORD}, and {setup.config} as committed at the draw differs from today's", None
    stamp = datetime.datetime.fromtimestamp(report_time, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    write_record(folder, setup, entry, f"accepted report.json of {stamp}, drawn before {RECORD} was kept; "
                 "the seed is the folder's")
    return None, f"accepted, report.json of {stamp}"


def write_record(folder, setup, entry, how):
    with open(os.path.join(folder, RECORD), "w") as handle:
        handle.write("\n".join(setup.record_lines(entry) + [how]) + "\n")


def draw(entry, folder, setup, threads):
    """Draw entry into folder; returns None when the draw passed, else why it failed."""
    command = setup.command(entry, threads, folder)
    started = datetime.datetime.now(datetime.timezone.utc)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "draw.log"), "w") as handle:
        handle.write(result.stdout)
    minutes = (datetime.datetime.now(datetime.timezone.utc) - started).total_seconds() / 60

    # The GDS is hashed again because a layout run can stream a new one while the deck runs.
    if sha256(setup.gds) != setup.gds_sha:
        return f"{setup.gds} changed during the draw"
    problem = drc_report(folder, setup, sha256)
    if result.returncode != 0 or problem:
        return f"signoff exit {result.returncode}, {problem or 'drc passed'} (log {folder}/draw.log)"
    write_record(folder, setup, entry, f"command {' '.join(command)}\n"
                 f"drawn {started.strftime('%Y-%m-%d %H:%M UTC')} in {minutes:.0f} min")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", required=True, help="seed list, one draw a line")
    parser.add_argument("--config", required=True)
    parser.add_argument("--gds", required=True, help="the GDS that the configuration names")
    parser.add_argument("--prefix", required=True, help="folders are PREFIX-default and PREFIX-seedN")
    parser.add_argument("--parallel", type=int, default=4, help="draws side by side")
    parser.add_argument("--threads", type=int, default=3, help="threads of each draw")
    parser.add_argument("--no-draw", action="store_true", help="fail on a draw that cannot be reused")
    parser.add_argument("--folders", required=True, help="file that gets the draws' folders, in list order")
    arguments = parser.parse_args()

    sys.stdout.reconfigure(line_buffering=True)
    entries = read_seed_list(arguments.seeds)
    setup = Setup(arguments.config, arguments.gds)
    print(f"drc_draw: {len(entries)} draws of {arguments.seeds}, {setup.config}, {setup.gds} ({setup.gds_sha[:8]})")

    folders = {entry: folder_of(arguments.prefix, entry) for entry in entries}
    label = {entry: "default draw" if entry == "default" else f"--seed {entry}" for entry in entries}
    to_draw = []
    failed = []
    for entry in entries:
        problem, how = qualify(folders[entry], entry, setup)
        if problem is None:
            print(f"drc_draw: {label[entry]}: {folders[entry]} reused ({how})")
        elif arguments.no_draw:
            print(f"drc_draw: {label[entry]}: FAIL {folders[entry]}: {problem}")
            failed.append(entry)
        else:
            print(f"drc_draw: {label[entry]}: drawing into {folders[entry]} ({problem})")
            to_draw.append(entry)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.parallel)) as pool:
        jobs = {pool.submit(draw, entry, folders[entry], setup, arguments.threads): entry for entry in to_draw}
        for job in concurrent.futures.as_completed(jobs):
            entry = jobs[job]
            problem = job.result()
            print(f"drc_draw: {label[entry]}: " + (f"FAIL {problem}" if problem else "drawn, drc passed"))
            if problem:
                failed.append(entry)

    with open(arguments.folders, "w") as handle:
        handle.write("".join(folders[entry] + "\n" for entry in entries))
    if failed:
        sys.exit(f"drc_draw: FAIL {len(failed)} of {len(entries)} draws missing or failed: "
                 + " ".join(label[entry] for entry in entries if entry in failed))


if __name__ == "__main__":
    main()
