#!/usr/bin/env python3
"""Run a command and record the memory that it and its child processes use.

    python3 scripts/memwatch.py --log FILE [--interval S] -- COMMAND ...

Every S seconds (5 by default) it reads /proc, sums the resident set size
of the command's process tree and the machine's used memory (MemTotal less
MemAvailable), and writes one line to FILE: seconds since the start, the
tree's sum, the machine's use, and the five largest processes of the tree.
At the end it prints the peak of each, with the processes at the tree's
peak, and exits with the command's exit code. A sum of resident sets
counts shared pages once for each process that maps them, so it can only
overstate what the tree needs. It exits 2 if /proc can't be read.
"""
import argparse
import os
import subprocess
import sys
import time


def meminfo_used_kb():
    fields = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, rest = line.split(":", 1)
            fields[key] = int(rest.split()[0])
    return fields["MemTotal"] - fields["MemAvailable"]


def processes():
    """Return {pid: (ppid, rss_kb, short command)} for every readable process."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as f:
                stat = f.read()
            with open(f"/proc/{pid}/status") as f:
                status = f.read()
            with open(f"/proc/{pid}/cmdline", "rb") as f:
                cmd = f.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        ppid = int(stat.rsplit(")", 1)[1].split()[1])
        rss = 0
        for line in status.splitlines():
            if line.startswith("VmRSS:"):
                rss = int(line.split()[1])
        table[pid] = (ppid, rss, cmd[:160])
    return table


def tree(table, root):
    children = {}
    for pid, (ppid, _, _) in table.items():
        children.setdefault(ppid, []).append(pid)
    out, todo = [], [root]
    while todo:
        pid = todo.pop()
        if pid in table:
            out.append(pid)
        todo.extend(children.get(pid, []))
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--log", required=True)
    ap.add_argument("--interval", type=float, default=5.0)
    ap.add_argument("command", nargs=argparse.REMAINDER)
    args = ap.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        ap.error("no command given")
    if not os.path.exists("/proc/meminfo"):
        print("memwatch: /proc can't be read", file=sys.stderr)
        return 2
    start = time.time()
    child = subprocess.Popen(command)
    peak_tree, peak_tree_at, peak_tree_top = 0, 0.0, []
    peak_used, peak_used_at = 0, 0.0
    with open(args.log, "w") as log:
        log.write("# seconds tree_rss_gb machine_used_gb | largest processes (GB command)\n")
        while True:
            done = child.poll() is not None
            table = processes()
            pids = tree(table, child.pid)
            rss = sum(table[p][1] for p in pids)
            used = meminfo_used_kb()
            top = sorted(((table[p][1], table[p][2]) for p in pids), reverse=True)[:5]
            now = time.time() - start
            log.write(f"{now:.0f} {rss / 2**20:.2f} {used / 2**20:.2f} | "
                      + " ; ".join(f"{r / 2**20:.2f} {c}" for r, c in top) + "\n")
            log.flush()
            if rss > peak_tree:
                peak_tree, peak_tree_at, peak_tree_top = rss, now, top
            if used > peak_used:
                peak_used, peak_used_at = used, now
            if done:
                break
            time.sleep(args.interval)
    elapsed = time.time() - start
    print(f"memwatch: exit {child.returncode} after {elapsed / 60:.1f} min")
    print(f"memwatch: peak of the tree's resident sets {peak_tree / 2**20:.1f} GB "
          f"at {peak_tree_at / 60:.1f} min")
    for r, c in peak_tree_top:
        print(f"memwatch:   {r / 2**20:.1f} GB {c}")
    print(f"memwatch: peak of the machine's used memory {peak_used / 2**20:.1f} GB "
          f"at {peak_used_at / 60:.1f} min")
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
