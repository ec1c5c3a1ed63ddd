#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# peak_memory.py  peak resident memory of a command's process tree
# ------------------------------------------------------------------------------

import argparse
import ctypes
import os
import shlex
import signal
import sys
import time

PROC = "/proc"
PAGE = os.sysconf("SC_PAGE_SIZE")
GB = 1 << 30
PR_SET_CHILD_SUBREAPER = 36


def read_processes():
    """Parent and resident bytes of every process that could be read."""
    parents = {}
    resident = {}
    try:
        names = os.listdir(PROC)
    except OSError:
        return parents, resident
    for name in names:
        if not name.isdigit():
            continue
        try:
            with open(f"{PROC}/{name}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            pid = int(name)
            parents[pid] = int(fields[1])
            resident[pid] = int(fields[21]) * PAGE
        except (OSError, IndexError, ValueError):
            continue
    return parents, resident


def tree_resident(root):
    """Resident bytes summed over the descendants of root, and how many were read."""
    parents, resident = read_processes()
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)

    total = 0
    count = 0
    stack = list(children.get(root, ()))
    while stack:
        pid = stack.pop()
        total += resident[pid]
        count += 1
        stack.extend(children.get(pid, ()))
    return total, count


def exit_code(status):
    if os.WIFSIGNALED(status):
        return 128 + os.WTERMSIG(status)
    return os.WEXITSTATUS(status)


def main():
    parser = argparse.ArgumentParser(description="Run a command and record the peak resident memory of its process tree.")
    parser.add_argument("--out", required=True, help="file for the peak and the exit status")
    parser.add_argument("--interval", type=float, default=1.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    # Adopt orphaned descendants, so that a process whose parent exits is
    # still summed with the tree instead of passing to init.
    libc = ctypes.CDLL(None, use_errno=True)
    if libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0) != 0:
        print(f"peak_memory: orphaned processes will not be counted ({os.strerror(ctypes.get_errno())})", file=sys.stderr)

    # Start the command
    start = time.time()
    try:
        child = os.posix_spawnp(command[0], command, os.environ)
    except OSError as error:
        print(f"peak_memory: cannot start {command[0]}: {error.strerror}", file=sys.stderr)
        return 127

    # A terminal's interrupt reaches the whole process group. A terminate is
    # passed on, and the wrapper waits for the command to write its file.
    def forward(number, frame):
        try:
            os.kill(child, signal.SIGTERM)
        except ProcessLookupError:
            pass

    signal.signal(signal.SIGINT, lambda number, frame: None)
    signal.signal(signal.SIGTERM, forward)

    # Sample until the command exits
    me = os.getpid()
    samples = 0
    unread = 0
    peak = 0
    peak_time = start
    status = None
    while status is None:
        total, count = tree_resident(me)
        samples += 1
        if count == 0:
            unread += 1
        if total > peak:
            peak = total
            peak_time = time.time()

        deadline = time.time() + args.interval
        while status is None and time.time() < deadline:
            try:
                pid, result = os.waitpid(-1, os.WNOHANG)
            except ChildProcessError:
                pid, result = 0, 0
            if pid == child:
                status = exit_code(result)
            elif pid == 0:
                time.sleep(min(0.1, max(0.0, deadline - time.time())))
    end = time.time()

    # Write the record
    def clock(moment):
        return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(moment))

    wall = end - start
    lines = [
        "# Written by scripts/peak_memory.py",
        f"command   {shlex.join(command)}",
        f"host      {os.uname().nodename}",
        f"started   {clock(start)}",
        f"ended     {clock(end)}",
        f"wall_s    {wall:.0f}",
        f"samples   {samples} at {args.interval:g} s, {unread} without a process read",
    ]
    if peak > 0:
        lines += [
            f"peak_gb   {peak / GB:.2f}",
            f"peak_at   {peak_time - start:.0f} s ({clock(peak_time)})",
            f"status    {status}",
            f"peak {peak / GB:.2f} GB at {peak_time - start:.0f} s of {wall:.0f} s, exit {status}",
        ]
    else:
        lines += [
            "peak_gb   none",
            f"status    {status}",
            f"no resident memory was read in {samples} samples, exit {status}",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # A run whose memory could not be read fails even where the command passed.
    if peak == 0:
        print(f"peak_memory: FAIL, no resident memory was read in {samples} samples", file=sys.stderr)
        return status or 125
    return status


if __name__ == "__main__":
    sys.exit(main())
