#!/usr/bin/env python3
"""Layout stage keys"""

import hashlib
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("HHD_BUILD", ROOT / "build" / "hhd")).resolve()
STAGES = ["synth", "floorplan", "place", "cts", "route", "eco", "final"]

# files each stage reads besides its settings and the stage before it
STAGE_FILES = {
    "synth": ["tools/synth.tcl", "constraints/hhd_func.sdc"],
    "floorplan": ["synth/hhd.v", "constraints/hhd_func.sdc", "flow/floorplan_pre.tcl", "flow/pins.tcl",
                  "flow/scan_procs.tcl", "flow/scan_swap.tcl", "flow/macro_place.tcl", "flow/regions.tcl",
                  "flow/pdn.tcl"],
    "place": ["flow/scan_procs.tcl", "flow/scan_stitch.tcl", "flow/spares.tcl", "flow/global_place_post.tcl",
              "flow/place_repair.tcl", "flow/scan_enable.tcl"],
    "cts": ["flow/scan_procs.tcl", "flow/set_rc.tcl", "flow/cts_pre.tcl", "flow/cts_post.tcl",
            "flow/clock_procs.tcl", "flow/port_clocks.tcl"],
    "route": [],
    "eco": ["flow/eco.tcl", "tools/layout_procs.tcl", "flow/scan_procs.tcl", "flow/clock_procs.tcl"],
    "final": ["flow/final_pre.tcl"],
    "eco1": ["eco/eco1_gates.txt", "flow/def_text.py", "flow/eco_edit.py", "flow/eco_hold.py", "flow/eco_route.tcl",
             "flow/eco_splice.py", "flow/eco_database.tcl", "layout/final.def"],
}


def config_sections():
    """Split the flow settings into their stage sections."""
    sections = {"common": []}
    current = "common"
    for line in (ROOT / "flow" / "config.mk").read_text().splitlines():
        heading = re.match(r"^# stage (\w+)$", line)
        if heading:
            current = heading.group(1)
            sections.setdefault(current, [])
        sections[current].append(line)
    return sections


def rtl_files():
    design = json.loads((ROOT / os.environ.get("HHD_DESIGN", "design.json")).read_text())
    return design["files"]


def key_of(stage):
    digest = hashlib.sha256()
    for name in ["tools/tools.mk"]:
        digest.update((ROOT / name).read_bytes())
    if stage == "synth":
        names = STAGE_FILES["synth"] + rtl_files()
    else:
        sections = config_sections()
        digest.update("\n".join(sections["common"] + sections.get(stage, [])).encode())
        names = list(STAGE_FILES[stage])
        if stage in STAGES:
            before = STAGES[STAGES.index(stage) - 1]
            if before != "synth":
                digest.update((BUILD / "keys" / f"{before}.key").read_bytes())
    for name in names:
        path = BUILD / name if name.startswith(("synth/", "layout/")) else ROOT / name
        digest.update(name.encode())
        digest.update(path.read_bytes() if path.exists() else b"missing")
    return digest.hexdigest() + "\n"


def main():
    # Rewrite the key only when the digest changes, so that make follows content, not dates.
    stage, key_path = sys.argv[1], Path(sys.argv[2])
    key = key_of(stage)
    if key_path.exists() and key_path.read_text() == key:
        return
    key_path.parent.mkdir(parents=True, exist_ok=True)
    key_path.write_text(key)
    print(f"{stage}: inputs changed, stage will run")


if __name__ == "__main__":
    main()
