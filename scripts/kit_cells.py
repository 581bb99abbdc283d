"""Cell models of the kit for netlist simulation"""

import os
import re
from pathlib import Path

FLAVOURS = ("L", "SL", "R")
COMBINATIONAL = ("AO", "OA", "SIMPLE", "INVBUF")
ITEM = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)

# Two-state models of the sequential cells. The kit's own models route their data
# through specify-block delayed nets, which stay undriven where specify blocks are ignored.
PLAIN_SEQUENTIAL = (
    (("1", "2", "3"), """
module DFFHQNx{size}_ASAP7_75t_{flavour} (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule"""),
    (("1", "2", "3"), """
module DFFLQNx{size}_ASAP7_75t_{flavour} (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule"""),
    (("4",), """
module DFFHQx{size}_ASAP7_75t_{flavour} (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule"""),
    (("4",), """
module DFFLQx{size}_ASAP7_75t_{flavour} (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule"""),
    (("1", "2", "3", "4"), """
module SDFHx{size}_ASAP7_75t_{flavour} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule"""),
    (("1", "2", "3", "4"), """
module SDFLx{size}_ASAP7_75t_{flavour} (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule"""),
    (("1", "2", "3"), """
module DHLx{size}_ASAP7_75t_{flavour} (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule"""),
    (("1", "2", "3"), """
module DLLx{size}_ASAP7_75t_{flavour} (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule"""),
    (("1",), """
module DFFASRHQNx{size}_ASAP7_75t_{flavour} (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule"""),
    (("1", "2", "2p67DC", "3", "4DC", "4", "5", "5p33DC", "6p67DC", "8DC"), """
module ICGx{size}_ASAP7_75t_{flavour} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule"""),
)

PHYSICAL = ("TAPCELL_ASAP7_75t_{flavour}", "TAPCELL_WITH_FILLER_ASAP7_75t_{flavour}", "FILLERxp5_ASAP7_75t_{flavour}",
            "FILLER_ASAP7_75t_{flavour}", "DECAPx1_ASAP7_75t_{flavour}", "DECAPx2_ASAP7_75t_{flavour}",
            "DECAPx4_ASAP7_75t_{flavour}", "DECAPx6_ASAP7_75t_{flavour}", "DECAPx10_ASAP7_75t_{flavour}")


def kit_model_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"


def kit_items(path):
    """Return (kind, name, text) for every module and primitive of a kit file."""
    text = path.read_text()
    return [(match.group(1), match.group(2), match.group(0)) for match in ITEM.finditer(text)]


def write_library(path, sequential="plain"):
    """Write one file of cell models for every flavour: sequential cells as the kit has
    them (four-state, for a simulator that keeps specify-block delayed nets) or plain."""
    source = kit_model_dir()
    files = {name: next(iter(sorted(source.glob(f"asap7sc7p5t_{name}_RVT_TT_*.v"))), None)
             for name in COMBINATIONAL + ("SEQ",)}
    missing = [name for name, found in files.items() if found is None]
    if missing:
        raise FileNotFoundError(f"no kit models for {', '.join(missing)} in {source}")

    parts = ["`timescale 1ns/1ps\n"]
    primitives = {}
    modules = []
    for name in COMBINATIONAL + (("SEQ",) if sequential == "kit" else ()):
        for kind, item, text in kit_items(files[name]):
            if kind == "primitive":
                primitives[item] = text
            else:
                modules.append(text)
    if sequential == "kit":
        parts.extend(primitives.values())
    for flavour in FLAVOURS:
        for text in modules:
            parts.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
        if sequential != "kit":
            for sizes, template in PLAIN_SEQUENTIAL:
                for size in sizes:
                    parts.append(template.format(size=size, flavour=flavour))
        for cell in PHYSICAL:
            parts.append(f"module {cell.format(flavour=flavour)};\nendmodule\n")
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(parts))
    return path
