#!/usr/bin/env python3
"""Lane gate checks of the top-level testbench"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RUNS = ["+test=idle +lanes", "+test=one_pipe"]
CHECKED = ["idle", "lanes", "one_pipe"]


def log(text):
    print(f"lane gates: {text}", flush=True)


def sources(design, rtl):
    """The RTL from the given folder, the macro and cell models, then the bench."""
    files = [rtl / Path(name).relative_to("rtl") for name in design["files"]]
    models = [rtl / "models" / f"{name}.sv" for name in design.get("macros") or []]
    cells = sorted((ROOT / "tb" / "cells").glob("*.sv"))
    bench = [ROOT / name for name in design["bench"]["files"]]
    return files + models + cells + bench


def build(design, rtl, work, threads, assertions):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-DHHD_RTL_PROBES", "--top-module",
               design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               f"-I{ROOT / 'tb'}", f"-I{rtl}"]
    if not assertions:
        command.append("--no-assert")
    command += [str(path) for path in sources(design, rtl)]
    log(f"building the bench on {rtl}")
    started = time.time()
    with open(work / "build.log", "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        log(f"build failed after {time.time() - started:.0f} s, see {work / 'build.log'}")
        return None
    log(f"built in {time.time() - started:.0f} s")
    return work / "obj" / "bench"


def run(binary, plusargs, work, period_ns, timeout):
    """One run, judged as sign-off judges it, and also on the lane gate summary line."""
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = work / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+1"] + plusargs.split()
    command.append(f"+period_ns={period_ns}")
    started = time.time()
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    lines = log_path.read_text(errors="replace").splitlines()
    summary = [line for line in lines if line.startswith("lane gate checks:")]
    # the simulator's own closing lines start with a dash
    own = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    checked = any(f"+test={test}" in plusargs.split() for test in CHECKED)
    passed = (code == 0 and bool(own) and own[-1] == "BENCH PASS"
              and not any("BENCH FAIL" in line for line in lines)
              and (not checked or (len(summary) == 1 and summary[0].endswith(" 0 failures"))))
    for line in lines:
        if line.startswith("ERROR"):
            log(f"{name}: {line}")
    log(f"{name}: {'PASS' if passed else 'FAIL'} in {time.time() - started:.1f} s, exit {code}")
    for line in summary:
        log(f"{name}: {line}")
    if checked and not summary:
        log(f"{name}: no lane gate summary line")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Build the bench with its RTL probes and run the lane gate checks.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--patch", help="run on a copy of the RTL folder with this patch applied")
    parser.add_argument("--work", default="build/lane_gates", help="folder for the build and the logs")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("--no-assertions", action="store_true",
                        help="leave out the RTL's assertions, as sign-off's mutant runs do")
    parser.add_argument("runs", nargs="*", default=RUNS, help="plusargs of each run")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    rtl = Path(arguments.rtl).resolve()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    period_ns = design["clocks"][0]["period_ns"]

    # apply a patch to a fresh copy of the RTL
    if arguments.patch:
        copy = work / "patched"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(rtl, copy / "rtl")
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(Path(arguments.patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            log(f"FAIL, {arguments.patch} does not apply: {(result.stdout + result.stderr).strip()}")
            return 1
        log(f"applied {arguments.patch}")
        rtl = copy / "rtl"

    binary = build(design, rtl, work, arguments.threads, not arguments.no_assertions)
    if binary is None:
        log("FAIL")
        return 1
    results = [run(binary, plusargs, work, period_ns, arguments.timeout) for plusargs in arguments.runs]
    log(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
