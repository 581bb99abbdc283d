#!/usr/bin/env python3
"""Static IR drop at 1.25 times full-load power"""

import argparse
import csv
import json
import os
import shlex
import subprocess
import sys
import threading
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_power import SCOPE, typical_libraries  # noqa: E402
from netlist import NetlistError, kit_lefs, latest_def, read_def_components, spare_note  # noqa: E402

BUILD = Path(os.environ.get("HHD_CHECKS", "build/checks")).resolve()
LAYOUT = Path(os.environ.get("HHD_BUILD", "build/hhd")) / "layout"
SUPPLY = 0.7
CELL_SCALE = 1.25
LIMIT_PCT = 3.0
MEMORY_POWER = {"fakeregfile_128x64": 1.6e-3, "fakeram7_64x256": 2.0e-3}
ANALYSIS_SECONDS = 3600


class CheckError(Exception):
    pass


def log(text):
    print(f"ir: {text}", flush=True)


def write_sources(sources_file, out):
    """One source file a net, a line for each bump feed point."""
    power = tomllib.loads(Path(sources_file).read_text()).get("power", {})
    sources = power.get("sources", {})
    for net, volts in (("VDD", SUPPLY), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            raise CheckError(f"{sources_file} gives no feed points for {net}")
        lines = [f"{x}, {y}, 1, {volts}" for layer, x, y in points]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        log(f"{net}: {len(points)} feed points from {sources_file}")


def read_voltages(path):
    voltages = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltages[(row["Instance"], row["Terminal"])] = (float(row["X location"]), float(row["Y location"]),
                                                           float(row["Voltage"]))
    if not voltages:
        raise CheckError(f"{path} holds no pin voltages")
    return voltages


def worst_drop(out, net):
    """Worst pin of a net with the cells' part of the drop scaled: at each pin the drop with
    the memories at their estimates, plus the cells' own drop times the scale less one."""
    cells = read_voltages(out / f"{net}.cells.csv")
    full = read_voltages(out / f"{net}.all.csv")
    if cells.keys() != full.keys():
        raise CheckError(f"the two {net} solutions cover different pins")
    worst = None
    for pin, (x, y, volts) in full.items():
        drop = abs(volts - (SUPPLY if net == "VDD" else 0.0))
        cell_drop = abs(cells[pin][2] - (SUPPLY if net == "VDD" else 0.0))
        drop += (CELL_SCALE - 1.0) * cell_drop
        if worst is None or drop > worst[0]:
            worst = (drop, pin[0], x, y)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each supply net against its limit.")
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--def", dest="def_file", help="routed layout DEF (default: the latest of the layout folder)")
    parser.add_argument("--activity", help="SAIF file of the full-load run (default: the one of make check-power)")
    parser.add_argument("--sources", default="signoff/hhd.power.toml", help="TOML file with the bump feed points")
    parser.add_argument("--build", default=str(BUILD))
    arguments = parser.parse_args()

    out = Path(arguments.build) / "ir"
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    try:
        out.mkdir(parents=True, exist_ok=True)
        design = json.loads(Path("design.json").read_text())
        def_file = Path(arguments.def_file) if arguments.def_file else latest_def(LAYOUT)
        if arguments.activity:
            saif = Path(arguments.activity)
        else:
            # the activity of make check-power holds only for the layout it ran on
            power_dir = Path(arguments.build) / "power"
            recorded = json.loads((power_dir / "layout.json").read_text())["def"]
            if Path(recorded).resolve() != def_file.resolve():
                raise CheckError(f"the full-load activity was taken on {recorded}, not on {def_file}; "
                                 "run make check-power first")
            saif = power_dir / "full_load.saif"
        for path in (def_file, saif):
            if not path.is_file():
                raise CheckError(f"no {path}")
        log(f"layout {def_file}, activity {saif}")
        log("spare cells, drawing their leakage with the other cells: " + spare_note(read_def_components(def_file)))
        write_sources(arguments.sources, out)

        # solve in the layout tool
        lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
        platform = Path(flow_home) / "platforms" / "asap7"
        lefs = [lef_dir / "asap7_tech_1x_201209.lef"] + kit_lefs(flow_home, design["macros"])
        memory_power = " ".join(f"{name} {watts}" for name, watts in MEMORY_POWER.items())
        environment = dict(os.environ, IR_LEFS=" ".join(map(str, lefs)),
                           IR_LIBS=" ".join(map(str, typical_libraries(flow_home, design["macros"]))),
                           IR_DEF=str(def_file), IR_SDC=design["flow"]["sdc"][0], IR_RC=str(platform / "setRC.tcl"),
                           IR_RCX=str(platform / "rcx_patterns.rules"), IR_SAIF=str(saif), IR_SCOPE=SCOPE,
                           IR_OUT=str(out.resolve()), IR_MEMORY_POWER=memory_power)
        for stale in out.glob("*.csv"):
            stale.unlink()
        script = Path(__file__).resolve().parent / "check_ir.tcl"
        command = shlex.split(arguments.tool) + [str(script)]
        log("solving the grid: " + " ".join(command))
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        watchdog = threading.Timer(ANALYSIS_SECONDS, process.kill)
        watchdog.start()
        with open(out / "solve.log", "w") as solve_log:
            for line in process.stdout:
                solve_log.write(line)
                if line.startswith("ir: "):
                    log(line[4:].strip())
        status = process.wait()
        expired = not watchdog.is_alive()
        watchdog.cancel()
        if expired:
            raise CheckError(f"the grid analysis ran out of its {ANALYSIS_SECONDS} s")
        if status != 0:
            raise CheckError(f"the grid analysis ended with exit code {status} (see {out / 'solve.log'})")
        results = {net: worst_drop(out, net) for net in ("VDD", "VSS")}
    except (CheckError, NetlistError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError,
            subprocess.SubprocessError) as error:
        log(f"FAIL, cannot run: {error}")
        return 2

    failures = []
    log(f"memories at {', '.join(f'{1e3 * watts:.1f} mW ({name})' for name, watts in MEMORY_POWER.items())}, "
        f"other cells at {CELL_SCALE} times full-load power")
    for net, (drop, pin, x, y) in results.items():
        percent = 100 * drop / SUPPLY
        log(f"{net}: worst drop {1e3 * drop:.2f} mV, {percent:.2f}% at {pin} ({x:.3f}, {y:.3f})")
        if percent > LIMIT_PCT:
            failures.append(f"{net} drops {percent:.2f}%, above {LIMIT_PCT:.0f}%")
    for failure in failures:
        log(f"FAIL, {failure}")
    log("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
