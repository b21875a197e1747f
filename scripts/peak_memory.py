#!/usr/bin/env python3
"""Peak memory of a command"""

import argparse
import os
import subprocess
import sys
import time


def children(pid_parents):
    """Map each process to its parent from /proc."""
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        pid_parents[int(entry)] = int(fields[1])


def resident_kib(pid):
    try:
        with open(f"/proc/{pid}/status") as handle:
            for line in handle:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kib(root):
    """Sum the resident memory of a process and all its descendants."""
    parents = {}
    children(parents)
    members = {root}
    grown = True
    while grown:
        grown = False
        for pid, parent in parents.items():
            if parent in members and pid not in members:
                members.add(pid)
                grown = True
    return sum(resident_kib(pid) for pid in members)


def main():
    parser = argparse.ArgumentParser(description="Run a command and record the peak resident memory of its process tree")
    parser.add_argument("--out", required=True, help="file for the figures")
    parser.add_argument("--interval", type=float, default=2.0, help="sampling interval in seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("peak_memory: FAIL  no command given")

    # Sample the process tree until the command ends
    start = time.monotonic()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_kib(process.pid))
        time.sleep(arguments.interval)
    elapsed = time.monotonic() - start

    figures = (f"command: {' '.join(command)}\n"
               f"exit status: {process.returncode}\n"
               f"elapsed: {elapsed / 60:.1f} min\n"
               f"peak resident memory of the process tree: {peak / 1048576:.1f} GiB\n")
    with open(arguments.out, "w") as handle:
        handle.write(figures)
    print(f"peak_memory: {figures.strip().replace(chr(10), ', ')}", flush=True)
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
