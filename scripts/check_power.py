#!/usr/bin/env python3
"""Standard-cell power ratios of the three workloads"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_sim  # noqa: E402
from check_sram import PortTrace, TraceError, rows_of  # noqa: E402
from netlist import (NetlistError, kit_lefs, latest_def, read_def_components, read_netlist, spare_note,  # noqa: E402
                     write_netlist)

BUILD = Path(os.environ.get("HHD_CHECKS", "build/checks")).resolve()
LAYOUT = Path(os.environ.get("HHD_BUILD", "build/hhd")) / "layout"
WORKLOADS = ("full_load", "idle", "one_pipe")
LIMITS = {"idle": 0.15, "one_pipe": 0.40}
RAMP_CYCLES = 300
SETTLE_CYCLES = 64
SHORTEST_WINDOW = 500
LEAST_ANNOTATED = 0.95
ANALYSIS_SECONDS = 3600
SCOPE = "hhd_tb/dut"
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "SLVT", "RVT")


def log(text):
    print(f"power: {text}", flush=True)


def typical_libraries(flow_home, memories):
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = []
    for group in GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise NetlistError(f"no typical library for {group} {threshold} in {folder}")
            libraries.append(found[-1])
    libraries += [folder / f"{memory}.lib" for memory in memories]
    return libraries


def window(trace, test):
    """Core cycles whose activity stands for the workload."""
    if test == "idle":
        if trace.digests:
            raise TraceError("the idle run presents digests")
        return trace.init_ends[-1] + SETTLE_CYCLES, -1
    if not trace.digests:
        raise TraceError(f"the {test} run presents no digests")
    start = trace.digests[0][0] + RAMP_CYCLES
    end = trace.digests[-1][0]
    if end - start < SHORTEST_WINDOW:
        raise TraceError(f"the {test} run has only {end - start} cycles of steady traffic")
    return start, end


def pin_activity(net_saif, netlist_path, design, target):
    """Give every cell pin the activity of its net, because the power analysis reads a
    SAIF file by instance pins while the simulator writes one entry per net."""
    text = Path(net_saif).read_text()
    header = {key: re.search(rf"\({key}\s+([^)]*)\)", text) for key in ("TIMESCALE", "DURATION")}
    if not all(header.values()):
        raise TraceError(f"{net_saif} has no timescale or duration")
    activity = {}
    for match in re.finditer(r"^\s*\((\S+)\s+((?:\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\)\s*)+)\)", text, re.MULTILINE):
        activity[match.group(1).replace("\\", "")] = " ".join(match.group(2).split())
    if not activity:
        raise TraceError(f"{net_saif} holds no net activity")

    netlist = read_netlist(netlist_path, design["top"])

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {header['TIMESCALE'].group(1)})", f"(DURATION {header['DURATION'].group(1)})"]
    for scope in SCOPE.split("/"):
        lines.append(f"(INSTANCE {scope}")
    pins = 0
    found = 0
    lines.append("(NET")
    for port, direction in netlist.ports.items():
        for bit in ([port] if port not in netlist.widths else bench_bits(port, netlist.widths[port])):
            pins += 1
            if bit in activity:
                found += 1
                lines.append(f"({escaped(bit)} {activity[bit]})")
    lines.append(")")
    for instance in netlist.instances:
        entries = []
        for pin, bits in instance.pins.items():
            names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for name, bit in zip(names, bits):
                pins += 1
                net = netlist.net(bit)
                if net in activity:
                    found += 1
                    entries.append(f"({escaped(name)} {activity[net]})")
        if entries:
            lines.append(f"(INSTANCE {escaped(instance.name)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    lines.extend(")" * len(SCOPE.split("/")))
    lines.append(")")
    Path(target).write_text("\n".join(lines) + "\n")
    return found, pins


def bench_bits(name, width):
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def power_of(report):
    """Total, macro and pad power in watts from a power report."""
    figures = {}
    for line in report.splitlines():
        words = line.split()
        if words and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                figures[words[0]] = float(words[4])
            except (IndexError, ValueError):
                raise TraceError(f"cannot read power line {line!r}")
    if "Total" not in figures:
        raise TraceError("the power report has no total")
    return figures


def annotated_share(report):
    """Share of pins that the activity file annotates, from the annotation summary."""
    counts = {}
    for line in report.splitlines():
        match = re.match(r"^(saif|vcd|user|unannotated)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if not total or "unannotated" not in counts:
        return None
    return 1 - counts["unannotated"] / total


def main():
    parser = argparse.ArgumentParser(description="Idle and one-pipe standard-cell power against full load.")
    parser.add_argument("--def", dest="def_file", help="layout DEF (default: the latest of the layout folder)")
    parser.add_argument("--spef", help="extracted parasitics (default: one beside the DEF, else estimated)")
    parser.add_argument("--netlist", help="netlist written from that DEF (default: written here)")
    parser.add_argument("--activity", help="JSON file naming a SAIF file per workload, to judge instead of running")
    parser.add_argument("--build", default=str(BUILD))
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each run")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    failures = []
    try:
        design = bench_sim.read_design()
        # The activity of an earlier run is judged on the layout that run used.
        recorded = build / "power" / "layout.json"
        if arguments.activity and not arguments.def_file:
            if not recorded.is_file():
                raise TraceError(f"no record of the layout of the earlier run ({recorded})")
            arguments.def_file = json.loads(recorded.read_text())["def"]
        def_file = Path(arguments.def_file) if arguments.def_file else latest_def(LAYOUT)
        spef = Path(arguments.spef) if arguments.spef else def_file.with_suffix(".spef")
        spef = spef if spef.is_file() else None
        routed = spef is None and is_routed(def_file)
        log(f"layout {def_file}, parasitics " + (f"from {spef}" if spef else "extracted from its wires" if routed
                                                 else "estimated from placement"))
        log("spare cells, in standard-cell power with their leakage and no switching, since their inputs are "
            "tied: " + spare_note(read_def_components(def_file)))
        if arguments.activity:
            listed = json.loads(Path(arguments.activity).read_text())
            saifs = {test: Path(listed[test]) for test in WORKLOADS}
            log(f"activity taken from {arguments.activity}")
        else:
            saifs = simulate(def_file, design, build, flow_home, arguments, log)
            recorded.write_text(json.dumps({"def": str(def_file.resolve())}) + "\n")

        # power of each workload
        figures = {}
        for test in WORKLOADS:
            same = [other for other in figures if saifs[other].resolve() == saifs[test].resolve()]
            if same:
                log(f"{test}: same activity as {same[0]}")
                figures[test] = figures[same[0]]
            else:
                figures[test] = analyse(def_file, spef, routed, saifs[test], design, build / "power", flow_home, test)
    except (bench_sim.SimError, TraceError, NetlistError, OSError, KeyError, subprocess.SubprocessError) as error:
        log(f"FAIL, cannot run: {error}")
        return 2

    full = figures["full_load"]
    log("workload    standard cells (mW)   macros (mW)   share of full load")
    for test in WORKLOADS:
        share = figures[test][0] / full[0] if full[0] else float("nan")
        log(f"{test:10s}  {1e3 * figures[test][0]:18.3f}  {1e3 * figures[test][1]:12.3f}   {100 * share:6.1f}%")
    if full[0] <= 0:
        failures.append("full-load standard-cell power is not positive")
    else:
        for test, limit in LIMITS.items():
            share = figures[test][0] / full[0]
            if share > limit:
                failures.append(f"{test} standard-cell power is {100 * share:.1f}% of full load, "
                                f"above {100 * limit:.0f}%")
    for failure in failures:
        log(f"FAIL, {failure}")
    log("FAIL" if failures else "PASS")
    return 1 if failures else 0


def simulate(def_file, design, build, flow_home, arguments, log):
    """Run the three workloads on the layout's netlist and keep each one's activity window."""
    netlist = Path(arguments.netlist) if arguments.netlist else write_netlist(
        def_file, build / "layout" / f"{def_file.stem}.v", flow_home, log)
    rows = rows_of(design, ".")

    # windows from the RTL runs of the same workloads
    windows = {}
    for test in WORKLOADS:
        result = bench_sim.run(design, build / "power" / "rtl", test, [f"+test={test}"], arguments.timeout, log=log)
        trace = PortTrace(result["ports"], rows)
        start, end = window(trace, test)
        windows[test] = (start, end, trace.time_ps(start))
        log(f"{test}: window from core cycle {start} to {'the end' if end < 0 else end}")

    saifs = {}
    for test in WORKLOADS:
        start, end, start_ps = windows[test]
        nets = build / "power" / f"{test}.nets.saif"
        saifs[test] = build / "power" / f"{test}.saif"
        plusargs = [f"+test={test}"] + ([f"+finish_at={end}"] if end >= 0 else [])
        result = bench_sim.run(design, build / "power" / "netlist", test, plusargs, arguments.timeout, netlist=netlist,
                               activity=(nets, SCOPE.replace("/", "."), start_ps), log=log)
        trace = PortTrace(result["ports"], rows)
        if end < 0 and not result["passed"]:
            raise bench_sim.SimError(f"the {test} run on the netlist did not pass (see {result['log']})")
        if not nets.is_file():
            raise bench_sim.SimError(f"the {test} run on the netlist wrote no activity")
        if end >= 0:
            seen = sum(1 for digest in trace.digests if start <= digest[0] <= end)
            expected = sum(1 for digest in PortTrace(build / "power" / "rtl" / f"{test}.ports", rows).digests
                           if start <= digest[0] <= end)
            log(f"{test}: {seen} digests in the window on the netlist, {expected} on the RTL")
            if seen != expected:
                raise bench_sim.SimError(f"the {test} run on the netlist differs from the RTL run, so its window "
                                         "does not apply")
        found, pins = pin_activity(nets, netlist, design, saifs[test])
        log(f"{test}: activity for {found} of {pins} netlist pins in {saifs[test]}")
    return saifs


def is_routed(def_file):
    """Whether the DEF holds signal wires."""
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif inside and line.startswith("END NETS"):
                return False
            elif inside and ("+ ROUTED" in line or " NEW " in line):
                return True
    return False


def analyse(def_file, spef, routed, saif, design, work, flow_home, test):
    work.mkdir(parents=True, exist_ok=True)
    if not Path(saif).is_file():
        raise TraceError(f"no activity {saif}")
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"] + kit_lefs(flow_home, design["macros"])
    libraries = typical_libraries(flow_home, design["macros"])
    environment = dict(os.environ, POWER_LEFS=" ".join(map(str, lefs)), POWER_LIBS=" ".join(map(str, libraries)),
                       POWER_DEF=str(def_file), POWER_SDC=design["flow"]["sdc"][0],
                       POWER_RC=str(Path(flow_home) / "platforms" / "asap7" / "setRC.tcl"),
                       POWER_SPEF=str(spef or ""), POWER_SAIF=str(saif), POWER_SCOPE=SCOPE,
                       POWER_RCX=str(Path(flow_home) / "platforms" / "asap7" / "rcx_patterns.rules") if routed else "")
    script = Path(__file__).resolve().parent / "power.tcl"
    log(f"{test}: power analysis of {saif}")
    lines = []
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                               env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(ANALYSIS_SECONDS, process.kill)
    watchdog.start()
    for line in process.stdout:
        lines.append(line.rstrip("\n"))
        if line.startswith("power: "):
            log(f"{test}: {line[7:].strip()}")
    status = process.wait()
    expired = not watchdog.is_alive()
    watchdog.cancel()
    if expired:
        raise TraceError(f"power analysis of {test} ran past {ANALYSIS_SECONDS} s")
    if status != 0:
        raise TraceError(f"power analysis of {test} failed: {' '.join(lines[-8:])}")
    report = "\n".join(lines)
    (work / f"{test}.report").write_text(report + "\n")
    share = annotated_share(report)
    if share is None:
        raise TraceError(f"no activity annotation summary for {test}")
    log(f"{test}: activity annotates {100 * share:.1f}% of the pins")
    if share < LEAST_ANNOTATED:
        raise TraceError(f"the activity of {test} annotates only {100 * share:.1f}% of the pins")
    figures = power_of(report)
    cells = figures["Total"] - figures.get("Macro", 0.0) - figures.get("Pad", 0.0)
    log(f"{test}: total {1e3 * figures['Total']:.3f} mW, macros {1e3 * figures.get('Macro', 0.0):.3f} mW, "
        f"standard cells {1e3 * cells:.3f} mW")
    return cells, figures.get("Macro", 0.0)


if __name__ == "__main__":
    sys.exit(main())
