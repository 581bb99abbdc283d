#!/usr/bin/env python3
"""Equivalence results"""

import argparse
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def read_status(path, jobs):
    """Exit status and seconds of each job, or None where the file cannot be read."""
    status = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 3 or words[0] not in jobs or not words[1].isdigit() or not words[2].isdigit():
            print(f"equiv: FAIL, cannot read the line '{line}'")
            return None
        if words[0] in status:
            print(f"equiv: FAIL, job {words[0]} is listed twice")
            return None
        status[words[0]] = (int(words[1]), int(words[2]))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--status", required=True, help="status file of the equivalence jobs")
    parser.add_argument("--jobs", help="names of the jobs that must have run, separated by spaces; by default the "
                        "list jobs.txt beside the status file, which the proof writes before its first job")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    status_path = Path(args.status)

    # the jobs that must have run
    if args.jobs is None:
        jobs_path = status_path.parent / "jobs.txt"
        if not jobs_path.is_file():
            print(f"equiv: FAIL, no job list {jobs_path}")
            return 2
        args.jobs = jobs_path.read_text()
    jobs = args.jobs.split()
    if not jobs:
        print("equiv: FAIL, no jobs named")
        return 2

    # read every job's exit status; a missing file or line means the job did not run
    if not status_path.is_file():
        print(f"equiv: FAIL, no status file {status_path}")
        return 2
    status = read_status(status_path, jobs)
    if status is None:
        return 2

    # only exit status 0 is a proof; 1 is a difference and 2 no answer
    failed = []
    listed = []
    total = 0
    for job in jobs:
        if job not in status:
            print(f"equiv: {job} did not run")
            failed.append(job)
            continue
        code, seconds = status[job]
        total += seconds
        if code == 0:
            print(f"equiv: {job} proved equal in {seconds} s")
        else:
            print(f"equiv: {job} not proved (exit {code}) after {seconds} s")
            failed.append(job)

    # pending rows of equivalence must name a job that is still open, and excuse only that job
    for key in sorted(pending_keys(args.pending)):
        if not key.startswith("equiv-"):
            continue
        job = key[len("equiv-"):]
        if job not in jobs:
            print(f"equiv: pending row {key} names no job of the proof")
            failed.append(key)
        elif job in status and status[job][0] == 0:
            print(f"equiv: {job} is proved, so its pending row must be removed")
            failed.append(key)
        elif job in failed:
            print(f"equiv: {job} is listed in {args.pending} as a known miss")
            failed.remove(job)
            listed.append(job)

    print(f"equiv: the jobs took {total} s")
    if failed:
        print("equiv: FAIL")
        return 1
    if listed:
        print(f"equiv: PASS with {len(listed)} listed miss: {' '.join(listed)}")
        return 0
    print("equiv: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
