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

Release 1.1 is commit e6aaa3c. A clean checkout of it ran `make signoff`, which gave
**SIGNOFF FAIL** (run record "Release 1.1"). The design is **not signed off**. Two checks
failed: DRC, because the 1.4 um M7 power straps that closed the IR drop break the kit's
0.64 um maximum width of M7 (rule M7.W.2), and clock skew at the port registers, where two of 657
registers take `clk_core` 38.5 ps after the mean at SS against 33.9 ps. Both are listed in
`signoff/pending` with their figures. Every other sign-off check that applies and every own
check passed.

Closed since release 1.0:

- Static IR drop at full load: each bank memory's read and write clocks are gated by that port's
  enable, which takes the memories from 101.6 to 66.8 mW, and the M7 power straps are 1.4 um wide
  in place of 0.544 um. Sign-off reads 2.21% on VDD and 1.80% on VSS against 2.4% (run record
  "Static IR drop at full load"). The project's own analysis with the specification's memory
  powers reads 2.21% and 1.65% against 3%. The straps break M7.W.2, so this item is closed only
  for the drop: the grid must be redrawn with straps of at most 0.64 um.
- One pipe at full rate takes 39.99% of full-load standard-cell power against 40%. It meets
  the limit by 0.01 points, and layouts of the same netlist with other M7 straps read 40.04% and
  40.2%, so the margin lies inside the spread between layouts (run record "One-pipe power").
- The routed-layout repair routes again the pins around each router marker it leaves, which
  cleared the bank memory pin markers that it left in each new layout.
- The report output register takes its next word from registers alone, so `rpt_ready`, the
  worst setup path of release 1.0, enters only its load enable.
- The SRAM enable check judges every pulse of a bank memory's clocks, and catches the bank read
  clock gate stuck open; the lane gate checks run in `make check-own`, in CI and as a sign-off
  fault.
- CI takes 14 minutes (CI run of commit fdf184c).

Open:

- DRC rule M7.W.2 at the M7 power straps, and the port-register clock skew of `clk_core` at SS
  (above; run record "Release 1.1"). A grid of 0.6 um M7 straps every 2.7 um passes sign-off's
  DRC and reads 2.29% and 1.90% of drop, but its layout misses setup by 1.2 ps after the repair,
  so it is not yet in the design (run record "Static IR drop at full load").
- The flow's setup at SS on extracted wires reads 7.9 ps below sign-off's on the release layout
  (+5.4 against +13.3 ps), where release 1.0 agreed within 3 ps; hold agrees within 0.5 ps. The
  cause has not been looked at.
- Surviving mutants of sign-off's draw: 4 of 30 and 2 of 20 in control, within the limits.
  Four change power only: the lane count's reset value in a row (13), the bank read clock gate stuck open (14), the ingress wake term
  (17) and the collector's lane enable reset term (22). The lane gate checks
  (`python3 tb/run_lane_gates.py`) catch 13, 17 and 22 on the RTL, and the SRAM enable check
  catches 14, but both read signals inside the design, so sign-off's draw, which runs only the
  bench, cannot. The bank's older-bypass load condition (93) and the valid term of the crossbar's
  queue column routing (108) change no port and are proved equivalent on their units
  (`python3 tb/formal/prove.py`; run record "Verification gaps").
- The power check's bad input is not a sign-off fault: the check takes about 25 minutes a run,
  a fault runs it twice, and it passed on the clean design for the first time in this release.
  `make check-own-bad` runs it.
- Neither mode times a capture pulse on both clocks with `scan_en` low, so test patterns must mask
  the fabric-to-core crossings (plan, Scan).

## Targets and results

Every figure comes from the release 1.1 run of `make signoff` at commit e6aaa3c: "Sign-off" is
its `signoff run` (figures in `runs/signoff.csv`), and the make targets are its own checks on the
same final layout, except `make check` and `make equiv`, which ran in CI at commit fdf184c, whose
design and flow are the same.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained rate, four pipes, uniform keys | at least 3.8 digests a cycle | 3.944 | sign-off bench, `full_load` |
| Idle latency, digest to table | 14 cycles | admit event 14 cycles after the port cycle | sign-off bench, `latency` |
| Setup, every mode and corner, 678 ps in `func` | 0 ps | met: `func` +13.3 ps SS, +110.5 TT, +159.9 FF; `shift` +545.9 ps and more; TNS 0 | sign-off slack |
| Hold, every mode and corner | 0 ps | met: `func` +23.2 ps SS, +14.2 TT, +8.6 FF, the same in `shift` | sign-off slack |
| Port registers against the mean clock arrival | 33.9 ps | **38.5 ps** at SS for `clk_core` (2 of 657 registers over); 33.2 TT, 29.9 FF; `clk_fabric` 10.3 ps | sign-off clocks |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical |
| Synthesized cells | about 80,000, ceiling 160,000 | 97,736 at two rows | sign-off size |
| Die area at RTL freeze | at most 47,290 um2 | 47,286 um2 (306.18 x 154.44 um) | sign-off goals |
| Utilization at RTL freeze | 63% | 61.4% of the core (cells with scan flops, memories, halos) | `make check` |
| SLVT share | at most 25% | 11.67% | `make check-vt` |
| Flops behind clock gates | at least 92% | 99.22%, gates at unit, row, bank and lane levels | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 2.9% | `make check-power` |
| One pipe standard-cell power | at most 40% of full load | 39.99% (29.518 of 73.822 mW) | `make check-power` |
| SRAM enabled without a request | never | never, every macro in every cycle and every bank memory clock pulse of the idle, one-pipe and full-load runs on the final netlist | `make check-sram-layout` |
| Static IR drop at full load, memories at their Liberty power | at most 2.4% | 2.21% VDD (15.4 mV), 1.80% VSS | sign-off ir |
| Static IR drop at 1.25 times full load, memories at 1.6 and 2.0 mW | at most 3% | 2.21% VDD, 1.65% VSS | `make check-ir` |
| Router violations | none | 0 | sign-off routing |
| DRC and LVS | clean | **112 markers of M7.W.2** (M7 wider than 0.64 um) at the power straps; no other marker beyond the stock blocks' rules; LVS clean | sign-off drc, lvs |
| Scan | 16 balanced chains | 16 chains of 2,016 or 2,017 flops, 2 lockup latches at the 2 domain crossings, shift simulation passes | `make check-scan` |
| Memory BIST on the final netlist | passes | passes (gate-level runs of the bench, 24 of 24 items) | sign-off gatesim |
| Four-state reset | no control output unknown | none unknown on the RTL and the netlist | `make check-reset` |
| Line and branch coverage | at least 90% | 99.86% and 99.84% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (survivors listed above) | sign-off mutants |
| Equivalence, routed netlist against RTL | proved | proved in four jobs, 36 s at four threads; sign-off's equiv and rtl checks pass | `make equiv` (CI), sign-off |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL: drc and clocks failed, every other check passed** | sign-off |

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
| `make check-own`, `make check-own-bad` | clock-gating share, SLVT share, SRAM enables, power ratios, static IR drop, four-state reset, scan shift and the lane gates on the RTL, and each check on its bad input |
| `make picture` | the layout picture `doc/layout.png` |
| `make handoff` | the hand-off views in `build/hhd/handoff/`: GDS, powered netlist, abstract LEF, Liberty models and SDC for each mode and corner, SPEF for each corner, and the check that holds them to each other |
| `make handoff-release` | copies the abstract, the Liberty models and the SDC into `handoff/`, which sign-off holds equal to the views it builds |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, then the full sign-off and the own checks |

Make `build/` a link to a folder outside the checkout before the first run. Stages are redone
when the content of their inputs changes, and the flow repeats exactly at the same thread count
(`THREADS`, 4 by default). The flow takes about 25 minutes from synthesis to GDS and the
hand-off views about 12. The release 1.0 run of `make signoff` took 2 hours 26 minutes from an empty
build folder with five sign-off checks at a time, and its largest process held 17 GB; the
sign-off and own checks of release 1.1 took 83 minutes on a built layout. Run nothing large
beside it.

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
