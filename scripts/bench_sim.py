"""Testbench runs with the port and macro trace"""

import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import kit_cells  # noqa: E402
from simulator import SimError, error_lines, simulate  # noqa: E402,F401

SIM_DIR = Path(__file__).resolve().parent / "sim"
TRACE_SOURCES = [SIM_DIR / "hhd_check_probes.sv", SIM_DIR / "hhd_check_trace.sv"]
TOPS = ["hhd_tb", "hhd_check_trace"]


def design_sources(design, netlist=None, root=".", work=None):
    """Design files: the RTL with the bench's cell models, or its package and one netlist with the kit's."""
    root = Path(root)
    macros = [root / "rtl" / "models" / f"{name}.sv" for name in design.get("macros") or []]
    if netlist is None:
        cells = sorted((root / "tb" / "cells").glob("*.sv"))
        return [root / name for name in design["files"]] + macros + cells
    packages = [root / name for name in design["files"] if name.endswith("_pkg.sv")]
    cells = kit_cells.write_library(Path(work) / "kit_cells.v")
    return packages + macros + [cells, Path(netlist)]


def bench_sources(design):
    bench = design["bench"]
    includes = [Path(name) for name in bench.get("inc") or []]
    files = [Path(name) for name in bench["files"]]

    # packages the bench imports that sit beside it
    packages = []
    for name in files:
        for package in re.findall(r"^\s*import\s+(\w+)::", name.read_text(), re.MULTILINE):
            for folder in includes + [name.parent]:
                candidate = folder / f"{package}.sv"
                if candidate.is_file() and candidate not in packages and candidate not in files:
                    packages.append(candidate)
    return packages + files, includes


def run(design, work, name, plusargs, timeout, netlist=None, root=".", activity=None, log=print):
    """Run one bench test with the trace as a second top, the design starting from a random state."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    port_trace = work / f"{name}.ports"
    macro_trace = work / f"{name}.macros"
    for stale in (port_trace, macro_trace):
        if stale.exists():
            stale.unlink()
    bench, includes = bench_sources(design)
    files = design_sources(design, netlist, root, work) + bench + TRACE_SOURCES
    plusargs = list(plusargs) + [f"+port_trace={port_trace.resolve()}", f"+macro_trace={macro_trace.resolve()}"]
    code, lines, log_path = simulate(name, files, TOPS, work, plusargs, includes, netlist=netlist is not None,
                                     random_start=design["top"], activity=activity, timeout=timeout, log=log)
    return {
        "exit": code,
        "lines": lines,
        "passed": any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines),
        "errors": error_lines(lines),
        "ports": port_trace,
        "macros": macro_trace,
        "log": log_path,
    }


def read_design(path=None):
    return json.loads(Path(path or os.environ.get("HHD_DESIGN", "design.json")).read_text())
