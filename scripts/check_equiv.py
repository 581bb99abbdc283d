#!/usr/bin/env python3
"""Equivalence results against the pending list"""

import argparse
import sys
from pathlib import Path

JOBS = ("rtl_synth", "synth_route")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", required=True, help="status file of the equivalence jobs")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # read every job's exit status; a missing file or line means the job did not run
    status_path = Path(args.status)
    if not status_path.is_file():
        print(f"equiv: FAIL, no status file {status_path}")
        return 2
    status = {}
    for line in status_path.read_text().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in JOBS or not words[1].isdigit():
            print(f"equiv: FAIL, cannot read the line '{line}'")
            return 2
        status[words[0]] = int(words[1])
    keys = pending_keys(args.pending)

    # a job that is not proved must stand in the pending list as equiv-JOB
    failed = []
    for job in JOBS:
        if job not in status:
            print(f"equiv: {job} did not run")
            failed.append(job)
        elif status[job] == 0:
            print(f"equiv: {job} proved equal")
            if f"equiv-{job}" in keys:
                print(f"equiv: {job} is proved, so its pending row must be removed")
                failed.append(job)
        elif f"equiv-{job}" in keys:
            print(f"equiv: {job} not proved (exit {status[job]}), listed as pending")
        else:
            print(f"equiv: {job} not proved (exit {status[job]}) and not listed as pending")
            failed.append(job)

    if failed:
        print("equiv: FAIL")
        return 1
    print("equiv: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
