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

## Status

Release 1.4 holds two sign-off configurations: the base `hhd`, release 1.3's RTL and constraints
on a layout with 64 clusters of 16 spare cells, and `hhd_eco1`, ECO 1 (ID revision 2, words
0x034 to 0x03C read 0 with OKAY) made in metal alone on 14 of those spares. A clean checkout of
commit e553de6 ran `make signoff` in 140 minutes: **SIGNOFF PASS** on `hhd` (29 passed) and on
`hhd_eco1` (29 passed, `frozen` 0 changes in all 8 items, goals `cells_added`/`moved`/`removed`
0 and `nets_rerouted` 28 of at most 28), every own check passing on both layouts, exit code 0.
Every sign-off figure repeats the earlier run of commit 861563b exactly. The commits after
e553de6 add the ECO's spare rules to CI, an analysis script, records and documents; none changes
what `make signoff` builds. CI (`make ci`, clean clone, empty HOME) passed in 15 minutes at
commit 4b80261, the ECO's equivalence proof in 30 s, and again in 15 minutes at commit 439c5a5.
`signoff/pending` is empty. Records: "Release 1.4", "Spare cells: cost against release 1.3",
"ECO 1 on the spare cells", "DRC draws on release 1.4 and ECO 1", "Global route congestion".

Thinnest margins, the same on both configurations (sign-off, run of e553de6): IR drop on VDD
2.39% against 2.4% (release 1.3: 2.31%), setup `func` at SS +15.7 ps (+13.0), hold at FF
+8.6 ps (+3.9). The spares cost 0.2 points of utilization (61.5%), 1.6% of full-load
standard-cell power, and open no target.

Clock figures, so that one is not taken for another: sign-off's clock-pin slew at TT over all
32,268 register clock pins is 43.5 ps against 60 (release 1.3: 52.4 ps, which the release 1.3
README and record called "skew"); the furthest of 657 `clk_core` port registers lies 26.5 ps from
their mean clock arrival at SS against 33.9; sign-off also reports `clock_skew_ns` 79.3 ps
(0.0714 ns on release 1.3), a figure that no limit holds.

Closed in release 1.4, since release 1.3:

- Spare cells: 1,024 LVT cells in 64 clusters, every unit served at least at its share of the
  cells (run record "Spare cells: cost against release 1.3").
- ECO 1 on 14 of the spares, in two clusters, with 28 nets routed again and every other wire
  held (run record "ECO 1 on the spare cells").
- The floorplan check's spare rules run on the ECO layout too (`make eco1-spares`, in CI and in
  the ECO's own checks): the spares taken drive their nets, and the 1,010 free ones stay tied
  and open.
- ECO 1's abstract, timing models and SDC are released in `handoff/eco1/`. The views of the run
  of 861563b rested on guessed wire resistance, which is now set as in the base (run record
  "Release 1.4").

Open in release 1.4:

- The IR margin on VDD is 0.01 points. The rise of 0.08 points from release 1.3 comes from a
  larger clock tree and more repair buffers within 80 um of the spot, whose power rose 5.6%
  against 0.7% for the block, and not from the spares (run record "Release 1.4"). A change
  that adds load near the north edge must be judged against this margin.
- No spare flops (design review SP-2), and a change on the core's critical paths needs more
  than the spares reach (SP-3).
- The congestion fix over the table memories was tried on three placements and not applied: its
  gain lies within the spread between placements (run record "Global route congestion").
- DRC judged 262 of the 496 windows over four draws a configuration, with no judged marker.
- The flow's setup at SS reads 9.6 ps below sign-off's on the same layout (7.7 ps in release
  1.3); hold agrees within 1 ps (run record "Flow timing against sign-off").
- Surviving mutants of sign-off's draw, the same on both configurations: 4 of 30 and 2 of 20 in
  control, within the limits. Four change power only: the lane count's reset value in a row
  (13), the bank read clock gate stuck open (14), the ingress wake term (17) and the collector's
  lane enable reset term (24). The lane gate checks (`python3 tb/run_lane_gates.py`) catch 13,
  17 and 24 on the RTL, and the SRAM enable check catches 14, but both read signals inside the
  design, so sign-off's draw, which runs only the bench, cannot. The bank's older-bypass load
  condition (93) and the valid term of the crossbar's queue column routing (107) change no port
  and are proved equivalent on their units (`python3 tb/formal/prove.py`; run record
  "Verification gaps").
- The power check's bad input is not a sign-off fault: the check takes about 25 minutes a run,
  and a fault runs it twice. `make check-own-bad` runs it.
- Neither mode times a capture pulse on both clocks with `scan_en` low, so test patterns must
  mask the fabric-to-core crossings (plan, Scan).

Release 1.3 (commit 11c39e8) stays buildable from its commit.

## Targets and results

Every figure below comes from the clean-checkout run of `make signoff` at commit e553de6, on
release 1.4's layout and on ECO 1's: "sign-off" is that run's `signoff run` of the configuration
(figures in `runs/signoff.csv`), and the make targets are the own checks that the same run made on
the same final layout (run record "Release 1.4"). `make check` is the floorplan check on the
placed design, which CI at commit 4b80261 built byte for byte as the run did.

### `hhd`, release 1.4

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained rate, four pipes, uniform keys | at least 3.8 digests a cycle | 3.944 | sign-off bench, `full_load` |
| Idle latency, digest to table | 14 cycles | admit event 14 cycles after the port cycle | sign-off bench, `latency` |
| Setup, every mode and corner, 678 ps in `func` | 0 ps | met: `func` +15.7 ps SS, +119.3 TT, +164.8 FF; `shift` +546.9 ps and more; TNS 0 | sign-off slack |
| Hold, every mode and corner | 0 ps | met: +24.9 ps SS, +14.3 TT, +8.6 FF in both modes | sign-off slack |
| Port registers against the mean clock arrival | 33.9 ps | met: 26.5 ps at SS for `clk_core`, 21.4 TT, 18.3 FF; `clk_fabric` at most 11.1 ps | sign-off clocks |
| Clock-pin slew at TT | 60 ps | 43.5 ps over 32,268 register clock pins | sign-off clocks |
| Slew, capacitance | Liberty and SDC limits | met, worst slew 279.9 ps against 320 | sign-off electrical |
| Synthesized cells | about 80,000, ceiling 160,000 | 98,581 at two rows | sign-off size |
| Die area at RTL freeze | at most 47,290 um2 | 47,286 um2 (306.18 x 154.44 um) | sign-off goals |
| Utilization at RTL freeze | 63% | 61.5% of the core (cells with scan flops, spares, memories, halos) | `make check` |
| Spare cells | about 1% of the cells (plan) | 64 clusters of 16 LVT cells, 1,024 (0.97%), every unit served at least at its share | `make check` |
| SLVT share | at most 25% | 11.89% | `make check-vt` |
| Flops behind clock gates | at least 92% | 99.22%, gates at unit, row, bank and lane levels | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 3.2% | `make check-power` |
| One pipe standard-cell power | at most 40% of full load | 37.6% (27.298 of 72.614 mW) | `make check-power` |
| SRAM enabled without a request | never | never, every macro in every cycle and every bank memory clock pulse of the idle, one-pipe and full-load runs on the final netlist | `make check-sram-layout` |
| Static IR drop at full load, memories at their Liberty power | at most 2.4% | 2.39% VDD (16.7 mV), 1.97% VSS | sign-off ir |
| Static IR drop at 1.25 times full load, memories at 1.6 and 2.0 mW | at most 3% | 1.82% VDD, 1.70% VSS | `make check-ir` |
| Router violations | none | 0 | sign-off routing |
| DRC and LVS | clean | clean: no marker beyond the rules that stock blocks break too, in the 100 windows of the default draw and in three more draws (262 of 496 windows in all); LVS clean | sign-off drc, lvs |
| Scan | 16 balanced chains | 16 chains of 2,016 or 2,017 flops, 2 lockup latches at the 2 domain crossings, shift simulation passes | `make check-scan` |
| Memory BIST on the final netlist | passes | passes in the gate-level runs of the bench | sign-off gatesim |
| Four-state reset | no control output unknown | none unknown on the RTL and the netlist | `make check-reset` |
| Line and branch coverage | at least 90% | 99.86% and 99.84% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (survivors listed above) | sign-off mutants |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass | sign-off |
| Hand-off views | equal to those built | the abstract, 6 timing models and 6 SDC files in `handoff/` equal the views built | sign-off rebuilt |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, none failed | sign-off |

### `hhd_eco1`, ECO 1 on release 1.4

ECO 1 keeps every target of the base. Its figures equal those of `hhd` above, except the rows
below.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| New function | `ID` 0x48484402, words 0x034 to 0x03C read 0 with OKAY | the bench's `ahb` run checks both, passing on the patched RTL and the routed netlist | sign-off bench, gatesim |
| Base layers, placement, clock tree, pins, pin order, outline, M8 and M9 | unchanged from release 1.4 | 0 changes in each of the 8 items | sign-off frozen |
| Cells added, moved, removed | 0 each | 0 each | sign-off goals |
| Nets rerouted | at most 28, the nets that the patch changes | 28 | sign-off goals |
| Spare cells | taken ones connected, the others tied and open | 14 taken from clusters 61 and 62, each driving its net; 1,010 free, tied and open | `make eco1-spares` |
| Setup, `func` at TT | 0 ps | +120.3 ps (base +119.3) | sign-off slack |
| Synthesized cells | ceiling 160,000 | 97,921 from the patched RTL | sign-off size |
| Equivalence, routed ECO netlist against the patched RTL | proved | sign-off's equiv (32,305 registers, 167 outputs, 2,282 macro inputs) and rtl checks pass | sign-off |
| Hand-off views | equal to those built | the abstract, 6 timing models and 6 SDC files in `handoff/eco1/` equal the views built | sign-off rebuilt |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, none failed | sign-off |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests and, beside the flow, `signoff run --only
lock,design,bench,coverage,mutants` of `signoff/hhd.toml` and of `signoff/hhd_eco1.toml`, the
ECO's configuration. The flow runs at full size through detailed routing and the repair on the
routed layout, with the flow checks on extracted wires at every corner, the early sign-off and
the floorplan and scan check on the placed design, and the equivalence proof of the RTL against
the routed netlist. ECO 1 is then made on the final layout, proved against the patched RTL, and
its spares are checked. `make signoff` rebuilds every stage from a clean checkout and the
hand-off views, and then runs the full sign-off with `--record` beside the project's own target
checks on the final layout, and the same for ECO 1.

| Target | What it does |
| --- | --- |
| `make synth` | synthesis at the slow corner into `build/hhd/synth/` |
| `make floorplan place cts route eco final` | layout stages, each saved as a database and a DEF in `build/hhd/layout/`; `eco` repairs timing on the routed layout |
| `make early`, `make check`, `make check-flow` | early sign-off and the floorplan and scan check on the placed design, and the flow's timing and routing checks |
| `make equiv` | the equivalence proof of the RTL against the synthesized and routed netlists, unit by unit |
| `make equiv-admission`, `make equiv-admission-bad` | the proof of the collector against release 1.2's wherever the admission is valid, and the same proof on a collector with the rotation reversed, which must miss |
| `make check-own`, `make check-own-bad` | clock-gating share, SLVT share, SRAM enables, power ratios, static IR drop, four-state reset, scan shift and the lane gates on the RTL, and each check on its bad input |
| `make picture` | the layout picture `doc/layout.png` |
| `make handoff` | the hand-off views in `build/hhd/handoff/`: GDS, powered netlist, abstract LEF, Liberty models and SDC for each mode and corner, SPEF for each corner, and the check that holds them to each other |
| `make handoff-release` | copies the abstract, the Liberty models and the SDC into `handoff/`, which sign-off holds equal to the views it builds |
| `make eco1-layout` | ECO 1 on release 1.4's final layout, in `build/eco1/layout/`: the patch on spare cells, and only its nets routed again |
| `make eco1-equiv`, `make eco1-equiv-bad` | the proof of the ECO's routed netlist against the patched RTL, and the same proof on release 1.4's layout, which must miss |
| `make eco1-handoff`, `make eco1-handoff-release` | the ECO's hand-off views in `build/eco1/handoff/` with their check, and the copy of its abstract, models and SDC into `handoff/eco1/` |
| `make eco1-spares`, `make eco1-spares-bad` | the floorplan check's spare rules on the ECO layout, and the same rules on two bad inputs |
| `make eco1-checks`, `make eco1-signoff` | the own checks on the ECO layout and the patched RTL, and the ECO's sign-off beside them |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, then the full sign-off and the own checks, and then the same for ECO 1 |

Make `build/` a link to a folder outside the checkout before the first run. Stages are redone
when the content of their inputs changes, and the flow repeats exactly at the same thread count
(`THREADS`, 4 by default). The flow takes about 10 minutes from synthesis to GDS and the
hand-off views about 2. The release 1.4 run of `make signoff` took 140 minutes from an
empty build folder with five sign-off checks at a time: about 11 for the flow and the views, 66
for the base's sign-off and 62 for ECO 1's layout, views and sign-off. Run nothing large beside
it.

## Required tools

- The `signoff` command (version 1.6d), which is the project's sign-off. Only SIGNOFF PASS is
  signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, OpenROAD and KLayout.
- The installed synthesis, place-and-route, simulation and equivalence tools listed with their
  versions in [tools/README.rst](tools/README.rst), which also says which tool runs each step.
- Verilator 5, Python 3.11 with docutils, and sby with Yosys for the unit proofs in `tb/formal/`.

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
