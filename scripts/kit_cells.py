"""Cell models of the kit for netlist simulation"""

import os
import re
from pathlib import Path

FLAVOURS = ("L", "SL", "R")
COMBINATIONAL = ("AO", "OA", "SIMPLE", "INVBUF")
ITEM = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)

PHYSICAL = ("TAPCELL_ASAP7_75t_{flavour}", "TAPCELL_WITH_FILLER_ASAP7_75t_{flavour}", "FILLERxp5_ASAP7_75t_{flavour}",
            "FILLER_ASAP7_75t_{flavour}", "DECAPx1_ASAP7_75t_{flavour}", "DECAPx2_ASAP7_75t_{flavour}",
            "DECAPx4_ASAP7_75t_{flavour}", "DECAPx6_ASAP7_75t_{flavour}", "DECAPx10_ASAP7_75t_{flavour}")


def kit_model_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"


def kit_items(path):
    """Return (kind, name, text) for every module and primitive of a kit file."""
    text = path.read_text()
    return [(match.group(1), match.group(2), match.group(0)) for match in ITEM.finditer(text)]


def write_library(path):
    """Write one file of the kit's cell models for every threshold flavour, its primitives once."""
    source = kit_model_dir()
    files = {name: next(iter(sorted(source.glob(f"asap7sc7p5t_{name}_RVT_TT_*.v"))), None)
             for name in COMBINATIONAL + ("SEQ",)}
    missing = [name for name, found in files.items() if found is None]
    if missing:
        raise FileNotFoundError(f"no kit models for {', '.join(missing)} in {source}")

    primitives = {}
    modules = []
    for name in COMBINATIONAL + ("SEQ",):
        for kind, item, text in kit_items(files[name]):
            if kind == "primitive":
                primitives[item] = text
            else:
                modules.append(text)
    parts = ["`timescale 1ns/1ps\n"] + list(primitives.values())
    for flavour in FLAVOURS:
        for text in modules:
            parts.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
        for cell in PHYSICAL:
            parts.append(f"module {cell.format(flavour=flavour)};\nendmodule\n")
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(parts))
    return path
