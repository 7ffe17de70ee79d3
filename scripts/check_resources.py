#!/usr/bin/env python3
"""Free disk space under a folder, and free memory with swap, against what a run needs."""

import argparse
import subprocess
import sys

KIB_PER_GIB = 1 << 20


class Unreadable(Exception):
    pass


def free_disk(folder):
    """The file system under the folder and its free space in KiB, from df."""
    try:
        result = subprocess.run(["df", "-P", "-k", folder], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as problem:
        raise Unreadable("df %s: %s" % (folder, problem))
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 2:
        raise Unreadable("df %s: exit %d, %s" % (folder, result.returncode, (result.stderr or result.stdout).strip()))
    words = lines[1].split()
    if len(words) < 6 or not words[3].isdigit():
        raise Unreadable("df %s: cannot read '%s'" % (folder, lines[1]))
    return "%s on %s" % (words[0], words[5]), int(words[3])


def free_memory(path):
    """MemAvailable and SwapFree in KiB."""
    found = {}
    with open(path) as meminfo:
        for line in meminfo:
            words = line.replace(":", " ").split()
            if len(words) == 3 and words[0] in ("MemAvailable", "SwapFree") and words[1].isdigit() \
                    and words[2] == "kB":
                found[words[0]] = int(words[1])
    for key in ("MemAvailable", "SwapFree"):
        if key not in found:
            raise Unreadable("%s: no %s in kB" % (path, key))
    return found["MemAvailable"], found["SwapFree"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--disk-gb", type=float, required=True, help="free space needed, GiB")
    parser.add_argument("--memory-gb", type=float, required=True, help="free memory and swap needed, GiB")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    args = parser.parse_args()

    try:
        file_system, disk = free_disk(args.folder)
        memory, swap = free_memory(args.meminfo)
    except (OSError, Unreadable) as problem:
        print("check_resources: cannot read: %s" % problem)
        return 2

    disk_gb = disk / KIB_PER_GIB
    memory_gb = memory / KIB_PER_GIB
    swap_gb = swap / KIB_PER_GIB
    short = []
    print("check_resources: disk: %s (%s) has %.1f GiB free, %.0f GiB needed"
          % (args.folder, file_system, disk_gb, args.disk_gb))
    if disk_gb < args.disk_gb:
        short.append("disk: %.0f GiB needed under %s, %.1f GiB free" % (args.disk_gb, args.folder, disk_gb))
    print("check_resources: memory: %.1f GiB available and %.1f GiB of swap free, %.1f GiB in all, %.0f GiB needed"
          % (memory_gb, swap_gb, memory_gb + swap_gb, args.memory_gb))
    if memory_gb + swap_gb < args.memory_gb:
        short.append("memory: %.0f GiB of memory and swap needed, %.1f GiB free (%.1f GiB memory, %.1f GiB swap)"
                     % (args.memory_gb, memory_gb + swap_gb, memory_gb, swap_gb))
    for line in short:
        print("check_resources: NOT ENOUGH %s" % line)
    print("check_resources: %s" % ("FAIL" if short else "PASS"))
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
