"""Testbench builds and runs with the port and macro trace"""

import hashlib
import json
import os
import re
import subprocess
import time
from pathlib import Path

import kit_cells

SIM_DIR = Path(__file__).resolve().parent / "sim"
TRACE_SOURCES = [SIM_DIR / "hhd_check_probes.sv", SIM_DIR / "hhd_check_trace.sv"]


class SimError(Exception):
    pass


def design_sources(design, netlist=None, root="."):
    """Design files for the bench: the RTL, or its package and one netlist with the cell models."""
    root = Path(root)
    macros = [root / "rtl" / "models" / f"{name}.sv" for name in design.get("macros") or []]
    if netlist is None:
        cells = sorted((root / "tb" / "cells").glob("*.sv"))
        return [root / name for name in design["files"]] + macros + cells
    packages = [root / name for name in design["files"] if name.endswith("_pkg.sv")]
    return packages + [Path(netlist)] + macros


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


def build(build_dir, design, netlist=None, saif=False, threads=4, extra_sources=(), top_files=None, root=".",
          log=print):
    """Build the bench with the trace as a second top; reuse a build of the same inputs."""
    build_dir = Path(build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    sources = design_sources(design, netlist, root)
    if netlist is not None:
        sources.append(kit_cells.write_library(build_dir / "cells.v"))
    if top_files is None:
        bench, includes = bench_sources(design)
        top_files = bench + TRACE_SOURCES
    else:
        includes = []
    sources = sources + [Path(name) for name in extra_sources] + list(top_files)
    for source in sources:
        if not source.is_file():
            raise SimError(f"missing source {source}")

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-j", str(threads), "--build-jobs", str(threads), "--Mdir", str(build_dir / "obj"), "-o", "sim"]
    command += [f"-I{folder}" for folder in includes]
    if saif:
        command += ["--trace-saif", "--trace-underscore"]
    # A flat netlist makes one huge model class, so fewer and larger C++ files build faster.
    if netlist is not None:
        command += ["--x-assign", "unique", "--x-initial", "unique", "--output-split", "400000",
                    "--output-split-cfuncs", "400000", "-MAKEFLAGS", "OPT_SLOW=-O0"]
    command += [str(source) for source in sources]

    # a build is kept while its sources and command are the same
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = build_dir / "build.stamp"
    binary = build_dir / "obj" / "sim"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest() and binary.is_file():
        log(f"reusing the build in {build_dir}")
        return binary
    log(f"building in {build_dir} ({len(sources)} sources{', with SAIF' if saif else ''})")
    started = time.time()
    with open(build_dir / "build.log", "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        tail = (build_dir / "build.log").read_text().splitlines()[-15:]
        raise SimError("build failed:\n" + "\n".join(tail))
    stamp.write_text(digest.hexdigest())
    log(f"built in {time.time() - started:.0f} s")
    return binary


def run(binary, run_dir, name, plusargs, timeout, period_ns=None, log=print):
    """Run one bench test and return its log lines, port trace and macro trace."""
    run_dir = Path(run_dir)
    run_dir.mkdir(parents=True, exist_ok=True)
    port_trace = run_dir / f"{name}.ports"
    macro_trace = run_dir / f"{name}.macros"
    for stale in (port_trace, macro_trace):
        if stale.exists():
            stale.unlink()
    command = [str(Path(binary).resolve())] + list(plusargs)
    command += [f"+port_trace={port_trace.resolve()}", f"+macro_trace={macro_trace.resolve()}"]
    if period_ns is not None:
        command.append(f"+period_ns={period_ns}")
    log(f"running {name}: {' '.join(plusargs)}")
    started = time.time()
    with open(run_dir / f"{name}.log", "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=os.getcwd())
        except subprocess.TimeoutExpired:
            raise SimError(f"{name} ran past {timeout} s")
    lines = (run_dir / f"{name}.log").read_text().splitlines()
    log(f"{name} ended in {time.time() - started:.0f} s with exit code {result.returncode}")
    return {
        "exit": result.returncode,
        "lines": lines,
        "passed": result.returncode == 0 and any(line.strip() == "BENCH PASS" for line in lines)
        and not any("BENCH FAIL" in line for line in lines),
        "ports": port_trace,
        "macros": macro_trace,
        "log": run_dir / f"{name}.log",
    }


def read_design(path="design.json"):
    return json.loads(Path(path).read_text())
