#!/usr/bin/env python3
"""Four-state reset simulation with poppy"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import kit_cells  # noqa: E402
from netlist import spare_note, verilog_spares  # noqa: E402
from simulator import SimError, error_lines, simulate  # noqa: E402

BUILD = Path(os.environ.get("HHD_CHECKS", "build/checks")).resolve() / "reset"
BENCH = Path("scripts/sim/hhd_reset_tb.sv")
TOP = "hhd_reset_tb"
RELEASE = re.compile(r"^(core|fabric) reset released after \d+ cycles at ([\d.]+) ns")


def log(text):
    print(f"reset: {text}", flush=True)


def sources(design, netlist, root, work):
    """RTL with the bench's cell models, or a netlist with the kit's own cell models."""
    macros = [root / "rtl" / "models" / f"{name}.sv" for name in design.get("macros") or []]
    if netlist is None:
        return [root / name for name in design["files"]] + macros + sorted((root / "tb" / "cells").glob("*.sv"))
    cells = kit_cells.write_library(work / "kit_cells.v")
    return macros + [cells, Path(netlist)]


def run(name, files, work, netlist, timeout):
    try:
        code, lines, log_path = simulate(name, files + [BENCH], [TOP], work, netlist=netlist, timeout=timeout, log=log)
    except SimError as error:
        return [f"{name}: {error}"]

    # Split the simulator's errors into those while a reset was held and those after.
    releases = {}
    for line in lines:
        match = RELEASE.match(line)
        if match:
            releases[match.group(1)] = float(match.group(2)) * 1000
        if line.startswith(("core reset", "fabric reset", "core cycle", "fabric cycle", "credits seen", "RESET")) \
                or "cycles watched" in line:
            log(f"{name}: {line}")
    errors = error_lines(lines)
    failures = []
    last_release = max(releases.values()) if len(releases) == 2 else None
    during = [error for error in errors if error[0] is not None and last_release is not None
              and error[0] < last_release and "control outputs" not in error[1]]
    after = [error for error in errors if error not in during and not error[1].startswith(str(BENCH))]
    if during:
        places = sorted({message for time, message, scope in during})
        log(f"{name}: note: {len(during)} simulator errors while a reset was still held, from: {'; '.join(places[:4])}")
    for time, message, scope in after[:10]:
        log(f"{name}: error at {time} ps: {message} ({scope})")
    if last_release is None:
        failures.append(f"{name}: the bench never released both resets")
    if not any(line.strip() == "RESET PASS" for line in lines):
        failures.append(f"{name}: control outputs unknown after reset, or the bench did not finish")
    if after:
        failures.append(f"{name}: {len(after)} simulator errors after the resets were released")
    if code != 0 and not errors:
        failures.append(f"{name}: the simulator ended with exit code {code}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="No control output is unknown after the minimum resets.")
    parser.add_argument("--netlist", action="append", default=[], help="also simulate this netlist (repeatable)")
    parser.add_argument("--no-rtl", action="store_true", help="simulate the netlists only")
    parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = BUILD / ("patched" if arguments.patch else "runs")
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        design = json.loads(Path(os.environ.get("HHD_DESIGN", "design.json")).read_text())
        root = Path(".")
        if arguments.patch:
            root = work / "tree"
            if root.exists():
                shutil.rmtree(root)
            for folder in ("rtl", "tb"):
                shutil.copytree(folder, root / folder)
            result = subprocess.run(["patch", "-p1", "-s", "-d", str(root), "-i", str(Path(arguments.patch).resolve())],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                raise OSError(f"patch {arguments.patch} does not apply: {result.stdout}{result.stderr}")
            log(f"patched a copy of the RTL with {arguments.patch}")
        runs = [] if arguments.no_rtl else [("rtl", None)]
        runs += [(f"netlist {Path(netlist).name}", netlist) for netlist in arguments.netlist]
        if not runs:
            raise OSError("nothing to simulate")
        for name, netlist in runs:
            if netlist is not None and not Path(netlist).is_file():
                raise OSError(f"no netlist {netlist}")
            if netlist is not None:
                log(f"{name}: spare cells, tied low and reaching no output: {spare_note(verilog_spares(netlist))}")
            files = sources(design, netlist, root, work)
            missing = [str(path) for path in files + [BENCH] if not Path(path).is_file()]
            if missing:
                raise OSError(f"missing sources: {', '.join(missing)}")
            failures += run(name.replace(" ", "_") if netlist else name, files, work, netlist is not None,
                            arguments.timeout)
    except (OSError, KeyError, ValueError) as error:
        log(f"FAIL, cannot run: {error}")
        return 2
    for failure in failures:
        log(f"FAIL, {failure}")
    log("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
