#!/usr/bin/env python3
"""Peak memory of a command's process tree"""

import argparse
import ctypes
import fcntl
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

GIB = 1 << 30
PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
PR_SET_CHILD_SUBREAPER = 36
HEADER = "label\tpeak_gb\tpeak_time\twall_s\tstatus\n"


def parse_args(argv):
    if "--" not in argv:
        sys.exit("peak_memory: give the command after --")
    split = argv.index("--")
    parser = argparse.ArgumentParser(prog="peak_memory.py")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--label", required=True)
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("--report-every", type=float, default=300.0)
    args = parser.parse_args(argv[:split])
    args.command = argv[split + 1:]
    if not args.command:
        parser.error("no command after --")
    if any(character in args.label for character in "\t\n"):
        parser.error("the label must not hold a tab or a newline")
    return args


def read_processes():
    """Map each pid to its parent, session and start time."""
    processes = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            text = Path(f"/proc/{entry}/stat").read_text()
        except OSError:
            continue
        # The command name may hold spaces and parentheses, so split after the last one.
        fields = text[text.rindex(")") + 2:].split()
        processes[int(entry)] = (int(fields[1]), int(fields[3]), int(fields[19]))
    return processes


def process_bytes(pid):
    """PSS where smaps_rollup is readable, else RSS."""
    try:
        for line in Path(f"/proc/{pid}/smaps_rollup").read_text().splitlines():
            if line.startswith("Pss:"):
                return int(line.split()[1]) * 1024
    except OSError:
        pass
    try:
        return int(Path(f"/proc/{pid}/statm").read_text().split()[1]) * PAGE_BYTES
    except (OSError, IndexError, ValueError):
        return 0


class Tree:
    # The tree is every process below this script, which is made a child subreaper, so that an
    # orphan left by a daemon's double fork is reparented here and not to init. The command also
    # starts a session of its own, and every process of that session counts, should the
    # subreaper be refused. A process seen once stays counted while it lives, keyed by pid and
    # start time against pid reuse.
    def __init__(self, root, session):
        self.root = root
        self.session = session
        self.seen = set()

    def sample(self):
        processes = read_processes()
        children = {}
        for pid, (parent, _, _) in processes.items():
            children.setdefault(parent, []).append(pid)
        members = [pid for pid, (_, session, start) in processes.items()
                   if session == self.session or (pid, start) in self.seen]
        members += children.get(self.root, [])
        found = set(members)
        while members:
            pid = members.pop()
            for child in children.get(pid, []):
                if child not in found:
                    found.add(child)
                    members.append(child)
        found.discard(self.root)
        self.seen = {(pid, processes[pid][2]) for pid in found if pid in processes}
        return sum(process_bytes(pid) for pid in found), len(found)


def become_subreaper():
    try:
        libc = ctypes.CDLL(None, use_errno=True)
        return libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0) == 0
    except (OSError, AttributeError):
        return False


def reap(command_pid):
    """Reap every ended child, orphans included, and return the command's status once ended."""
    status = None
    while True:
        try:
            pid, wait_status = os.waitpid(-1, os.WNOHANG)
        except ChildProcessError:
            break
        if pid == 0:
            break
        if pid == command_pid:
            status = os.waitstatus_to_exitcode(wait_status)
    return status


def append_line(path, line):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "a") as log:
        # Lock the log so that runs side by side neither interleave nor write two headers.
        fcntl.flock(log, fcntl.LOCK_EX)
        if log.tell() == 0:
            log.write(HEADER)
        log.write(line)


def main(argv):
    args = parse_args(argv)
    label = args.label

    # Check that /proc can be read
    try:
        read_processes()
        process_bytes(os.getpid())
        Path("/proc/self/stat").read_text()
    except (OSError, ValueError, IndexError) as error:
        print(f"peak_memory: {label}: cannot read /proc ({error})", file=sys.stderr)
        return 2

    # Start the command
    print(f"peak_memory: {label}: {' '.join(args.command)}", file=sys.stderr, flush=True)
    if not become_subreaper():
        print(f"peak_memory: {label}: no subreaper, so orphans count only within the session",
              file=sys.stderr)
    start = time.monotonic()
    try:
        command = subprocess.Popen(args.command, start_new_session=True, close_fds=False)
    except OSError as error:
        print(f"peak_memory: {label}: cannot start the command ({error})", file=sys.stderr)
        return 127

    # Pass interrupts on to the command's group, which is outside the terminal's group
    def forward(number, _frame):
        try:
            os.killpg(command.pid, number)
        except ProcessLookupError:
            pass

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)

    # Sample until the command ends
    tree = Tree(os.getpid(), command.pid)
    peak_bytes = 0
    peak_at = 0.0
    peak_clock = time.time()
    samples = 0
    failures = 0
    next_sample = 0.0
    next_report = args.report_every
    status = None
    while status is None:
        elapsed = time.monotonic() - start
        if elapsed >= next_sample:
            next_sample += args.interval
            try:
                current, count = tree.sample()
                samples += 1
            except (OSError, ValueError, IndexError) as error:
                failures += 1
                current, count = 0, 0
                if failures == 1:
                    print(f"peak_memory: {label}: sample failed ({error})", file=sys.stderr)
            if current > peak_bytes:
                peak_bytes, peak_at, peak_clock = current, elapsed, time.time()
            if elapsed >= next_report:
                print(f"peak_memory: {label}: {elapsed / 60:.0f} min, {current / GIB:.2f} GB now "
                      f"in {count} processes, {peak_bytes / GIB:.2f} GB peak",
                      file=sys.stderr, flush=True)
                next_report += args.report_every
        time.sleep(0.1)
        status = reap(command.pid)
    command.returncode = status
    wall = time.monotonic() - start
    if status < 0:
        status = 128 - status

    # Record the run
    if samples == 0:
        print(f"peak_memory: {label}: no sample of /proc succeeded", file=sys.stderr)
        return status or 2
    # Give the peak as a clock time, which tells apart runs that share a log and lines up runs
    # that went side by side.
    peak_time = time.strftime("%Y-%m-%dT%H:%M:%S", time.localtime(peak_clock))
    line = f"{label}\t{peak_bytes / GIB:.2f}\t{peak_time}\t{wall:.0f}\t{status}\n"
    try:
        append_line(args.out, line)
    except OSError as error:
        print(f"peak_memory: {label}: cannot write {args.out} ({error})", file=sys.stderr)
        return status or 2
    print(f"peak_memory: {label}: peak {peak_bytes / GIB:.2f} GB at {peak_at / 60:.1f} min "
          f"({peak_time}), {wall / 60:.1f} min in all, "
          f"exit status {status}, {failures} failed samples, written to {args.out}",
          file=sys.stderr, flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
