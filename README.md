# ABLATION-HHD

ABLATION-HHD is the flow sketch and heavy-hitter detector of a 3.2 Tb/s switch. Four ingress pipes
each send one 118-bit digest (flow key and byte length) per cycle over credit-based links. Every
digest adds its length to one counter in each row of a count-min sketch, the smallest row count is
the flow's estimate, and estimates above a programmable floor compete for a place in a 64-set,
4-way candidate table. Admissions and evictions leave on a 128-bit report stream, and software
reaches the seeds, floor, epoch length, table readout and memory BIST over AHB-Lite. The block is
one flat ASAP7 level, `hhd`, at 1.475 GHz (678 ps at SS, 0.63 V, 100 C), with full scan and memory
BIST. The first synthesis set the sketch to two rows (see the plan's Sizes section), so it has 12
bank macros and 2 table macros.

![Layout](doc/layout.png)

## Targets and results

Figures come from the runs named in the last column. "First sign-off" is the full
`signoff run` on the layout built from commit c84861b (run record "First sign-off");
the own checks ran on that layout's final netlist; the bench figures are from the sign-off
function checks at commit 8f1ce25.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained rate, four pipes, uniform keys | at least 3.8 digests a cycle | 3.944 | bench `full_load` |
| Idle latency, digest to table | 14 cycles | way written 12 cycles after the port cycle, admit event at 14 | bench `latency` |
| Setup, `func`, slow corner, 678 ps | 0 ps | **-20.6 ps**, 98 endpoints (`rpt_ready` to the report output register); -16.7 ps at the first sign-off | sign-off slack check on the repaired layout of c9359d2 |
| Hold, every mode and corner | 0 ps | met; -4.0 ps at the first sign-off | sign-off slack check on the repaired layout |
| `shift` mode | closes | setup and hold met; the first sign-off had -72 ps of removal on `rst_core_n` | sign-off slack check on the repaired layout |
| Slew | Liberty and SDC limits | **36 scan-enable pins at 361 ps** against 320 ps | sign-off electrical check on the repaired layout |
| Synthesized cells | about 80,000, ceiling 160,000 | 100,014 at two rows (162,012 at four) | synthesis, run record "First synthesis and the row count" |
| Utilization at RTL freeze | 63% | 62.6% (cells with scan flops, macros, halos); die 306.18 x 154.44 um | `make check` |
| SLVT share | at most 25% | 13.3% | `make check-vt`, final layout |
| Flops behind clock gates | at least 92% | 99.26%, gates at unit, row and bank levels | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 4.0% | `make check-power` |
| One pipe standard-cell power | at most 40% of full load | **51.3%** | `make check-power` |
| SRAM enabled without a request | never | never, in the idle, one-pipe and full-load runs | `make check-sram` |
| Static IR drop at full load | at most 2.4% | **11.8%** VDD, **9.2%** VSS (4.4% and 3.8% with the widened grid, not yet signed off) | first sign-off |
| Router violations | none | **7** | first sign-off |
| Scan | 16 balanced chains | 16 chains of 2,004 or 2,005 flops, shift simulation passes | `make check-scan` |
| Memory BIST on the final netlist | passes | passes (gate-level runs of the bench) | first sign-off, gatesim |
| Four-state reset | no control output unknown | none unknown on the RTL and the netlists | `make check-reset` |
| Line and branch coverage | at least 90% | 99.7% and 99.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |
| Equivalence, routed netlist against RTL | proved | routed against synthesized proved; RTL against synthesized ends without an answer | `make equiv` |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 21 checks passed, 8 failed | first sign-off |

## Status

The block is **not signed off**. Everything that fails stands in `signoff/pending` with its
figure.

Closed: the specification, reference model, RTL at full size (two rows), testbench with twelve
runs, constraints for `func` and `shift`, synthesis, floorplan, pins, power grid, scan, clock
tree, routing to GDS, the first full sign-off and the project's own checks. The RTL is frozen at
commit 8d4f724, where it last changed in 6c3aa66, and changed once since, in 10f589e, for the
reason that the plan's RTL freeze section gives; the outline at freeze is a die of 306.18 x 154.44 um
(47,286 um2). The block is flat, so there is no flat-timing script across levels.

Open:

- Setup in `func` at the slow corner: -20.6 ps on the `rpt_ready` path into the report output
  register, on the repaired layout. Hold and the `shift` mode now meet there; a full sign-off
  has not yet run on that layout.
- Slew on 36 scan-enable pins of pipe 2's ingress buffer (361 ps against 320 ps).
- Static IR drop: 11.8% against 2.4%. The widened grid reads 4.4% on the same placement; the
  rest depends on the full-load power density (212.7 mW in 0.047 mm2) under the fixed bump
  pattern.
- Port-register skew of the report stream (up to 104 ps after the mean at the slow corner).
- Router violations at memory pins (7 at the first sign-off, 1 on the latest layout).
- One-pipe power at 51.3% of full load, because slot-wide clocks stay open with one digest a slot.
- The RTL check of sign-off: its RTL reader ran out of memory. The equivalence of the RTL with
  the synthesized netlist ends without an answer; the synthesized and routed netlists are
  proved equal, and sign-off's own netlist equivalence passes.
- The abstract LEF, Liberty models and SPEF of the hand-off are not yet built by the Makefile.

## Use

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, `signoff run signoff/hhd.toml --only lock,design,bench,coverage,mutants`,
the flow at full size through detailed routing with the flow checks, the early sign-off on the
placed design, the floorplan and scan check, and the equivalence check of the routed netlist
against the RTL. `make signoff` rebuilds every stage from a clean checkout and runs the full
sign-off and the project's own target checks (`make check-own`).

| Target | What it does |
| --- | --- |
| `make synth` | synthesis at the slow corner into `build/hhd/synth/` |
| `make floorplan place cts route final` | layout stages, each saved as a database and a DEF in `build/hhd/layout/` |
| `make early`, `make check` | early sign-off and the floorplan and scan check on the placed design |
| `make check-own` | clock-gating share, SLVT share, SRAM enables, power ratios, four-state reset and scan shift |
| `make picture` | the layout picture `doc/layout.png` |
| `make signoff` | everything above from a clean build, then the full sign-off |

Make `build/` a link to a folder outside the checkout before the first run. Stages are redone
when the content of their inputs changes.

## Required tools

- The `signoff` command (version 1.6d), which is the project's sign-off. Only SIGNOFF PASS is
  signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, OpenROAD and KLayout.
- The installed synthesis, place-and-route, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst), which also says which tool runs each step.
- Verilator 5, Python 3.11 with docutils.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench (`hhd_tb`) and unit testbenches in `tb/unit/` |
| `model/` | Python reference model, throughput model and hash vector generator |
| `constraints/` | `func` and `shift` SDC |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair and ECO hooks for OpenROAD-flow-scripts |
| `scripts/` | the project's own target checks and flow checks |
| `tools/` | everything that names the installed tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review table and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | test inputs written by the project, including deliberate bad inputs |
