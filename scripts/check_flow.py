#!/usr/bin/env python3
"""Flow report check"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

DESIGN = "hhd"


class Report:
    """Collects the result of each check and prints it as it comes."""

    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failed += 1


def read_figures(path):
    """Leading 'name value' lines of a report, as a dict; a missing file stops the check."""
    if not path.exists():
        raise FileNotFoundError(path)
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures.setdefault(words[0], words[1])
    return figures


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, check, item):
    """True when a pending row covers the check's item for this design."""
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatch(DESIGN, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatch(item, parts[2]) or fnmatch.fnmatch(parts[2], item):
            return True
    return False


def allowed_unread(config):
    """Input ports that the sign-off configuration lists as unread on purpose."""
    names = []
    for entry in tomllib.loads(config.read_text()).get("allow", []):
        if entry.get("what") == "unread_input":
            names.extend(entry.get("names", []))
    return names


def router_violations(path):
    """Count of markers in the router's own violation report."""
    if not path.exists():
        raise FileNotFoundError(path)
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))


def repaired_violations(log):
    """Markers left by the last detailed route of the routed-layout repair, or None if it routed nothing."""
    if not log.exists():
        raise FileNotFoundError(log)
    text = log.read_text()
    start = text.rfind("Start detail routing")
    if start < 0:
        return None
    counts = re.findall(r"Number of violations = (\d+)", text[start:])
    if not counts:
        raise ValueError(f"{log}: the last detailed route reports no violation count")
    return int(counts[-1])


def overflow(log):
    """Overflow left by the last global route of a stage log, in tracks."""
    if not log.exists():
        raise FileNotFoundError(log)
    text = log.read_text()
    found = []
    for match in re.finditer(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.M):
        found.append((match.start(), int(match.group(1))))
    for match in re.finditer(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", text):
        found.append((match.start(), int(match.group(1))))
    for match in re.finditer(r"GRT-0752\] Incremental routing .* left an overflow of (\d+)\.(?![\s\S]*GRT-9010)", text):
        found.append((match.start(), int(match.group(1))))
    if not found:
        raise ValueError(f"no global route summary in {log}")
    return max(found)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", type=Path, required=True, help="folder written by flow/flow_report.tcl")
    parser.add_argument("--drc", type=Path, required=True, help="the router's violation report")
    parser.add_argument("--grt-log", type=Path, required=True, help="log of the global route step")
    parser.add_argument("--eco-log", type=Path, help="log of the routed-layout repair, whose last route counts")
    parser.add_argument("--ports", type=Path, help="port register report, by default the one in the checks folder")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--config", type=Path, default=Path("signoff/hhd.toml"))
    args = parser.parse_args()
    report = Report()
    keys = pending_keys(args.pending)

    try:
        # constraints
        text = (args.checks / "check_setup.rpt").read_text() if (args.checks / "check_setup.rpt").exists() else None
        if text is None:
            raise FileNotFoundError(args.checks / "check_setup.rpt")
        # An input that nothing reads has no path to constrain; the sign-off lists those it allows.
        unread = allowed_unread(args.config)
        listed_ends = [line.strip() for line in text.splitlines() if line.startswith("  ")]
        ends = [name for name in listed_ends if name not in unread]
        warnings = [line for line in text.splitlines()
                    if re.search(r"(?i)warning", line) and not re.search(r"unconstrained endpoint", line)]
        report.check("constraints cover every endpoint", not warnings and not ends,
                     f"{len(ends)} unconstrained endpoints, {len(warnings)} other warnings from check_setup"
                     + (f" ({len(listed_ends) - len(ends)} unread inputs allowed)" if len(listed_ends) > len(ends) else ""))
        sdc_reports = sorted(args.checks.glob("sdc_*.rpt"))
        if not sdc_reports:
            raise FileNotFoundError(args.checks / "sdc_*.rpt")
        for sdc in sdc_reports:
            misses = int(read_figures(sdc)["misses"])
            report.check(f"{sdc.stem} names only existing objects", misses == 0, f"{misses} objects not found")

        # macros, supplies, placement
        macros = read_figures(args.checks / "macros.rpt")
        report.check("macros legal", int(macros["illegal"]) == 0 and int(macros["macros"]) > 0,
                     f"{macros['illegal']} of {macros['macros']} illegal")
        supply = read_figures(args.checks / "supply.rpt")
        report.check("supplies connected", int(supply["unconnected_supply_pins"]) == 0 and int(supply["grid_faults"]) == 0,
                     f"{supply['unconnected_supply_pins']} open supply pins, {supply['grid_faults']} grid faults")
        placement = read_figures(args.checks / "placement.rpt")
        report.check("placement legal", int(placement["placement_faults"]) == 0,
                     f"{placement['placement_faults']} check_placement failures")

        # routing
        routing = read_figures(args.checks / "routing.rpt")
        report.check("every net routed", int(routing["unrouted_nets"]) == 0 and int(routing["wiring_faults"]) == 0,
                     f"{routing['unrouted_nets']} unrouted nets, {routing['wiring_faults']} wiring faults")
        total_overflow = overflow(args.grt_log)
        print(f"NOTE  global route ends {total_overflow} tracks over its adjusted capacity", flush=True)
        # The repair on the routed layout routes its changes again, and its last count stands.
        markers = router_violations(args.drc)
        source = "detailed route"
        if args.eco_log:
            repaired = repaired_violations(args.eco_log)
            if repaired is not None:
                markers, source = repaired, "routed-layout repair"
        pending = markers > 0 and listed(keys, "routing", "rules/*")
        report.check("router violations", markers == 0 or pending,
                     f"{markers} markers after the {source}" + (" (listed as pending)" if pending else ""))

        # slack at each corner, on the routed stage's extracted wires
        slack = read_figures(args.checks / "slack.rpt")
        corners = [name.split("_", 1)[1] for name in slack if name.startswith("setup_") and name != "setup_failing"]
        if not corners:
            raise KeyError("setup_CORNER")
        for kind in ("setup", "hold"):
            for corner in corners:
                value = float(slack[f"{kind}_{corner}"])
                ok = value >= 0 or listed(keys, "slack", f"{kind}/*")
                report.check(f"{kind} slack at {corner}", ok, f"{value:.2f} ps ({slack['parasitics']} wires)"
                             + (" (listed as pending)" if value < 0 and ok else ""))
            print(f"NOTE  {slack[f'{kind}_failing']} endpoints fail {kind} at some corner", flush=True)

        # registers on port paths against their clock's mean arrival, on the same wires
        ports = read_figures(args.ports or args.checks / "ports.rpt")
        clocks = [name[len("port_offset_"):] for name in ports if name.startswith("port_offset_")]
        if int(ports["port_registers"]) == 0 or not clocks:
            raise KeyError("port_offset_CLOCK")
        for clock in clocks:
            offset, limit = float(ports[f"port_offset_{clock}"]), float(ports[f"port_limit_{clock}"])
            report.check(f"port registers of {clock} near its mean arrival", abs(offset) <= limit,
                         f"worst {offset:+.2f} ps against {limit:.2f} ps over {ports[f'port_registers_{clock}']} registers")
    except (FileNotFoundError, KeyError, ValueError) as error:
        report.check("reports present", False, f"cannot read {error}")

    print(f"{'FAILED' if report.failed else 'PASSED'}: flow checks, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
