#!/usr/bin/env python3
"""Screen DRC seeds for the windows each one draws, and choose seeds for the most windows not yet covered."""

import argparse
import concurrent.futures
import glob
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_draw import Setup, folder_of, qualify, read_seed_list  # noqa: E402
from drc_windows import die_grid, window_index  # noqa: E402


def read_windows(path, grid):
    """Windows listed one 'column,row' a line, as scripts/gds_changed_windows.py writes them."""
    windows = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            column, _, row = text.partition(",")
            if not column.isdigit() or not row.isdigit() or int(column) >= grid[0] or int(row) >= grid[1]:
                sys.exit(f"{path}:{number}: not a window of the {grid[0]} x {grid[1]} grid: {text}")
            windows.add((int(column), int(row)))
    if not windows:
        sys.exit(f"drc_seed_choose: no windows in {path}")
    return windows


def parse_seeds(text):
    """Seeds from '1-20,35'."""
    seeds = []
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            sys.exit(f"drc_seed_choose: not a seed range: {part}")
        seeds += [str(seed) for seed in range(int(first), int(last or first) + 1)]
    return seeds


class Screen:
    def __init__(self, setup, directory, grid, timeout_minutes):
        self.setup = setup
        self.directory = directory
        self.grid = grid
        self.timeout = timeout_minutes * 60
        self.running = set()
        self.stopping = False
        os.makedirs(directory, exist_ok=True)

    def record_path(self, entry):
        return os.path.join(self.directory, f"{entry}.windows")

    def recorded(self, entry):
        """Windows of entry kept from an earlier screen of this GDS and configuration, or None."""
        try:
            with open(self.record_path(entry)) as handle:
                lines = handle.read().splitlines()
        except OSError:
            return None
        head = self.setup.record_lines(entry)
        if lines[:len(head)] != head or len(lines) != len(head) + 1:
            return None
        return {tuple(int(number) for number in pair.split(",")) for pair in lines[-1].split()}

    def keep(self, entry, windows):
        with open(self.record_path(entry), "w") as handle:
            handle.write("\n".join(self.setup.record_lines(entry)) + "\n")
            handle.write(" ".join(f"{column},{row}" for column, row in sorted(windows)) + "\n")

    def read_windows(self, folder):
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        windows = {window_index(path, *self.grid) for path in files}
        if not files or len(windows) != len(files):
            raise ValueError(f"{folder}: {len(files)} window files map to {len(windows)} windows")
        return windows

    def stop(self, process):
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
        self.running.discard(process)

    def screen(self, entry):
        """Start a draw on one thread, stop it once its windows are written, and keep them."""
        folder = os.path.join(self.directory, entry)
        command = self.setup.command(entry, 1, folder)
        with open(folder + ".log", "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        self.running.add(process)
        if self.stopping:
            self.stop(process)
            raise RuntimeError("stopped")

        # The deck's first command file appears once the last window file is closed.
        deadline = time.monotonic() + self.timeout
        written = False
        while process.poll() is None and time.monotonic() < deadline:
            time.sleep(5)
            written = bool(glob.glob(os.path.join(folder, "drc", "window*.log.cmd")))
            if written:
                break
        self.stop(process)
        if not written:
            reason = "timed out" if time.monotonic() >= deadline else f"signoff ended with exit {process.returncode}"
            raise RuntimeError(f"{reason} before the windows were written (log {folder}.log)")

        windows = self.read_windows(folder)
        self.keep(entry, windows)
        shutil.rmtree(folder)
        os.remove(folder + ".log")
        return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--gds", required=True, help="the GDS that the configuration names")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the die size")
    parser.add_argument("--seeds", help="seed list whose draws count as covered and stay first")
    parser.add_argument("--prefix", required=True, help="folders of the listed draws, as for drc_draw.py")
    parser.add_argument("--screen", required=True, help="seeds to screen, such as 1-40,57")
    parser.add_argument("--screen-dir", required=True, help="where screened windows are kept")
    parser.add_argument("--parallel", type=int, default=3, help="screens side by side, one thread each")
    parser.add_argument("--timeout-minutes", type=float, default=30)
    parser.add_argument("--need", type=float, default=0.8, help="share of windows to cover")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--must", help="windows that must be covered, such as those an ECO changed; seeds are "
                        "taken for the most of these first")
    parser.add_argument("--out", required=True, help="seed list to write")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    setup = Setup(arguments.config, arguments.gds)
    grid = die_grid(arguments.def_file, arguments.window_um)
    total = grid[0] * grid[1]
    must = read_windows(arguments.must, grid) if arguments.must else set()
    screen = Screen(setup, arguments.screen_dir, grid, arguments.timeout_minutes)
    listed = read_seed_list(arguments.seeds) if arguments.seeds else []
    candidates = [seed for seed in parse_seeds(arguments.screen) if seed not in listed]

    # windows of each seed: kept from a screen, read from a complete draw, or screened now
    windows = {}
    to_screen = []
    for entry in listed + candidates:
        windows[entry] = screen.recorded(entry)
        if windows[entry] is None and entry in listed:
            folder = folder_of(arguments.prefix, entry)
            if qualify(folder, entry, setup)[0] is None:
                windows[entry] = screen.read_windows(folder)
                screen.keep(entry, windows[entry])
        if windows[entry] is None:
            to_screen.append(entry)
    print(f"drc_seed_choose: {len(listed)} listed draws, {len(candidates)} candidates, "
          f"{len(to_screen)} to screen, {arguments.parallel} side by side")

    # Screens run in sessions of their own so that they can be stopped as a group, which also keeps
    # an interrupt from reaching them: stop them here.
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit("drc_seed_choose: terminated"))
    failed = []
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.parallel))
    try:
        jobs = {pool.submit(screen.screen, entry): entry for entry in to_screen}
        for job in concurrent.futures.as_completed(jobs):
            entry = jobs[job]
            try:
                windows[entry] = job.result()
                print(f"drc_seed_choose: {entry}: {len(windows[entry])} windows")
            except (RuntimeError, ValueError, OSError) as error:
                print(f"drc_seed_choose: {entry}: FAIL {error}")
                failed.append(entry)
    except BaseException:
        screen.stopping = True
        pool.shutdown(wait=False, cancel_futures=True)
        for process in list(screen.running):
            screen.stop(process)
        raise
    pool.shutdown()
    if failed:
        sys.exit(f"drc_seed_choose: FAIL {len(failed)} screens: {' '.join(failed)}")

    covered = set().union(*(windows[entry] for entry in listed))
    chosen = []
    remaining = list(candidates)
    while remaining and (must - covered or len(covered) < arguments.need * total):
        missing = must - covered
        best = max(remaining, key=lambda seed: (len(windows[seed] & missing), len(windows[seed] - covered), -int(seed)))
        gain = len(windows[best] - covered)
        must_gain = len(windows[best] & missing)
        if gain == 0 or (must_gain == 0 and len(covered) >= arguments.need * total):
            break
        covered |= windows[best]
        chosen.append((best, gain, len(covered), must_gain, len(must & covered)))
        remaining.remove(best)
        print(f"drc_seed_choose: --seed {best} adds {gain}, {len(covered)} of {total} covered"
              + (f", {must_gain} of them must be, {len(must & covered)} of {len(must)}" if must else ""))
    share = len(covered) / total
    must_missed = must - covered

    with open(arguments.out, "w") as handle:
        handle.write(f"# DRC draws of {setup.gds} (sha256 {setup.gds_sha[:16]}) with {setup.config}, in order\n")
        if listed:
            handle.write(f"# the first {len(listed)} as in {arguments.seeds}, ")
        else:
            handle.write("# ")
        handle.write(f"then {len(chosen)} chosen from seeds {arguments.screen} for the most windows not yet covered")
        handle.write(f",\n# first those of the {len(must)} in {arguments.must}\n" if must else "\n")
        handle.write("".join(f"{entry}\n" for entry in listed))
        for seed, gain, count, must_gain, must_count in chosen:
            handle.write(f"{seed}  # +{gain}, {count} of {total}"
                         + (f"; +{must_gain}, {must_count} of {len(must)} in the must list\n" if must else "\n"))
    print(f"drc_seed_choose: {arguments.out}: {len(listed) + len(chosen)} draws, {len(covered)} of {total} windows "
          f"({100 * share:.1f}%) expected, need {100 * arguments.need:.0f}%"
          + (f", {len(must) - len(must_missed)} of {len(must)} must windows" if must else ""))
    if must_missed:
        sys.exit(f"drc_seed_choose: FAIL no screened seed draws {len(must_missed)} of the must windows "
                 f"({' '.join(f'{column},{row}' for column, row in sorted(must_missed))}); screen more")
    if share < arguments.need:
        sys.exit("drc_seed_choose: FAIL the screened seeds do not reach the need; screen more")


if __name__ == "__main__":
    main()
