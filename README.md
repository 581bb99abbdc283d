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

Release 1.4 is commit 861563b and holds two sign-off configurations: the base `hhd`, now with 64
clusters of 16 spare cells, and `hhd_eco1`, ECO 1 (ID revision 2, words 0x034 to 0x03C read 0
with OKAY) made in metal alone on 14 of those spares. A clean checkout of 861563b ran
`make signoff` in 135 minutes: **SIGNOFF PASS** on `hhd` (29 passed) and on `hhd_eco1` (28
passed, `frozen` 0 changes in all 8 items, goals `cells_added`/`moved`/`removed` 0 and
`nets_rerouted` 28 of at most 28), every own check passing on both layouts, exit code 0. CI
(`make ci`, clean clone, empty HOME) passed in 15 minutes at the same commit, the ECO's
equivalence proof in 34 s. `signoff/pending` is empty. Records: "Spare cells: cost against
release 1.3", "ECO 1 on the spare cells", "DRC draws on release 1.4 and ECO 1", "Global route
congestion".

Thinnest margins, the same on both configurations (sign-off, run of 861563b): IR drop on VDD
2.39% against 2.4% (release 1.3: 2.31%), setup `func` at SS +15.7 ps (+13.0), hold at FF
+8.6 ps (+3.9). The spares cost 0.2 points of utilization (61.5%), 1.6% of full-load
standard-cell power, and open no target.

Clock figures, so that one is not taken for another: sign-off's clock-pin slew at TT over all
32,268 register clock pins is 43.5 ps against 60 (release 1.3: 52.4 ps, which the release 1.3
README and record called "skew"); the furthest of 657 `clk_core` port registers lies 26.5 ps from
their mean clock arrival at SS against 33.9; sign-off also reports `clock_skew_ns` 79.3 ps
(0.0714 ns on release 1.3), a figure that no limit holds.

Open in release 1.4:

- The IR margin on VDD is 0.01 points; why it rose 0.08 points from release 1.3 at the same
  spot was not traced (run record "Spare cells: cost against release 1.3").
- No spare flops (design review SP-2); a change on the core's critical paths needs more than
  the spares reach (SP-3); the floorplan check's spare rules do not run on the ECO layout
  (SP-4).
- The congestion fix over the table memories was tried on three placements and not applied: its
  gain lies within the spread between placements (run record "Global route congestion").
- DRC judged 262 of the 496 windows over four draws a configuration, with no judged marker.
- The ECO's hand-off views are built and checked, not released into `handoff/`.
- The mutant survivors listed below stand on both configurations.

Release 1.3 (commit 11c39e8) stays buildable from its commit.

Closed in release 1.3, since release 1.2:

- One-pipe standard-cell power: 37.9% of full load against 40% (27.059 of 71.458 mW), where
  release 1.2 read 40.6%. Each pipe's estimate, key and set now go from its own lane to the
  collector's admission queue and its bypass, and only the queue's control follows the rotating
  order of the pipes. Before, every pipe's data passed through rotated positions that moved with
  one busy pipe at every slot, and the logic in front of the queue drew 92% of its full-load
  power with one pipe (run record "One-pipe power"). An equivalence proof holds the new
  collector equal to release 1.2's wherever the admission is valid (`make equiv-admission`).
- Scan enable fan-out: every net of the scan enable tree with more than 96 loads is split by
  place after the placement repair, and the floorplan check now follows the tree through clock
  inverters too. The widest net of the placed design drives 93 pins against 100.
- Timing margin: the flow's setup at SS is +5.3 ps and sign-off's +13.0 ps, against +0.23 and
  +5.9 in release 1.2. The collector gives the table a one-bit conflict flag in place of a
  compare behind the queue head, the table's estimate compares are trees, and synthesis takes
  60 ps of clock uncertainty for the skew between gated branches (run record "Closure after the
  admission lanes").
- Routing near the table memories: the rows of an 8 um strip in front of their 1,030-pin column
  are cut. Three of seven layouts before it stopped with unrouted nets there.
- CI (`make ci` in a clean clone with an empty HOME) passes in 9 minutes at commit 17ed805, the
  equivalence jobs in 23 s at four threads.

Open in release 1.3 and still so:

- The flow's setup at SS reads 7.7 ps below sign-off's on the same layout; hold agrees within
  1 ps (run record "Flow timing against sign-off").
- Hold at FF is +3.9 ps in sign-off, the thinnest figure of this release; the flow's repair aims
  at 5 ps.
- Surviving mutants of sign-off's draw: 4 of 30 and 2 of 20 in control, within the limits.
  Four change power only: the lane count's reset value in a row (13), the bank read clock gate
  stuck open (14), the ingress wake term (17) and the collector's lane enable reset term (24).
  The lane gate checks (`python3 tb/run_lane_gates.py`) catch 13, 17 and 24 on the RTL, and the
  SRAM enable check catches 14, but both read signals inside the design, so sign-off's draw,
  which runs only the bench, cannot. The bank's older-bypass load condition (93) and the valid
  term of the crossbar's queue column routing (107) change no port and are proved equivalent on
  their units (`python3 tb/formal/prove.py`; run record "Verification gaps").
- The power check's bad input is not a sign-off fault: the check takes about 25 minutes a run,
  and a fault runs it twice. `make check-own-bad` runs it.
- Neither mode times a capture pulse on both clocks with `scan_en` low, so test patterns must mask
  the fabric-to-core crossings (plan, Scan).

## Targets and results

The table below still gives release 1.3's figures. Release 1.4's, for `hhd` and `hhd_eco1`,
are in Status above and in the run records "Spare cells: cost against release 1.3" and "ECO 1 on
the spare cells" (run of 861563b); a table per configuration is not yet written here.

Every figure comes from the release 1.3 run of `make signoff` at commit 11c39e8: "Sign-off" is
its `signoff run` (figures in `runs/signoff.csv`), and the make targets are its own checks on the
same final layout, except `make check` and `make equiv`, which ran on the same layout before the
release run (run record "Closure after the admission lanes").

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained rate, four pipes, uniform keys | at least 3.8 digests a cycle | 3.944 | sign-off bench, `full_load` |
| Idle latency, digest to table | 14 cycles | admit event 14 cycles after the port cycle | sign-off bench, `latency` |
| Setup, every mode and corner, 678 ps in `func` | 0 ps | met: `func` +13.0 ps SS, +105.9 TT, +153.1 FF; `shift` +546.1 ps and more; TNS 0 | sign-off slack |
| Hold, every mode and corner | 0 ps | met: `func` +6.9 ps SS, +7.6 TT, +3.9 FF, the same in `shift` | sign-off slack |
| Port registers against the mean clock arrival | 33.9 ps | met: 22.5 ps at SS for `clk_core`, 18.5 TT, 18.9 FF; `clk_fabric` at most 7.9 ps | sign-off clocks |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical |
| Synthesized cells | about 80,000, ceiling 160,000 | 98,581 at two rows | sign-off size |
| Die area at RTL freeze | at most 47,290 um2 | 47,286 um2 (306.18 x 154.44 um) | sign-off goals |
| Utilization at RTL freeze | 63% | 61.3% of the core (cells with scan flops, memories, halos) | `make check` |
| SLVT share | at most 25% | 11.55% | `make check-vt` |
| Flops behind clock gates | at least 92% | 99.22%, gates at unit, row, bank and lane levels | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 3.7% | `make check-power` |
| One pipe standard-cell power | at most 40% of full load | 37.9% (27.059 of 71.458 mW) | `make check-power` |
| SRAM enabled without a request | never | never, every macro in every cycle and every bank memory clock pulse of the idle, one-pipe and full-load runs on the final netlist | `make check-sram-layout` |
| Static IR drop at full load, memories at their Liberty power | at most 2.4% | 2.31% VDD (16.2 mV), 1.90% VSS | sign-off ir |
| Static IR drop at 1.25 times full load, memories at 1.6 and 2.0 mW | at most 3% | 1.85% VDD, 1.70% VSS | `make check-ir` |
| Router violations | none | 0 | sign-off routing |
| DRC and LVS | clean | clean: no marker beyond the rules that stock blocks break too, in the 100 windows the deck ran; LVS clean | sign-off drc, lvs |
| Scan | 16 balanced chains | 16 chains of 2,016 or 2,017 flops, 2 lockup latches at the 2 domain crossings, shift simulation passes | `make check-scan` |
| Memory BIST on the final netlist | passes | passes (gate-level runs of the bench, 24 of 24 items) | sign-off gatesim |
| Four-state reset | no control output unknown | none unknown on the RTL and the netlist | `make check-reset` |
| Line and branch coverage | at least 90% | 99.86% and 99.84% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (survivors listed above) | sign-off mutants |
| Equivalence, routed netlist against RTL | proved | proved in four jobs; sign-off's equiv and rtl checks pass | `make equiv`, sign-off |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed, none failed | sign-off |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests and, beside the flow, `signoff run signoff/hhd.toml --only
lock,design,bench,coverage,mutants`. The flow runs at full size through detailed routing and the
repair on the routed layout, with the flow checks on extracted wires at every corner, the early
sign-off and the floorplan and scan check on the placed design, and the equivalence proof of the
RTL against the routed netlist. `make signoff` rebuilds every stage from a clean checkout and the
hand-off views, and then runs the full sign-off with `--record` beside the project's own target
checks on the final layout.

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
| `make signoff` | every stage from synthesis to GDS and the hand-off views, then the full sign-off and the own checks |

Make `build/` a link to a folder outside the checkout before the first run. Stages are redone
when the content of their inputs changes, and the flow repeats exactly at the same thread count
(`THREADS`, 4 by default). The flow takes about 10 minutes from synthesis to GDS and the
hand-off views about 2. The release 1.3 run of `make signoff` took 67 minutes from an
empty build folder with five sign-off checks at a time. Run nothing large beside it.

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
