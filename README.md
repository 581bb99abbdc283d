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

Release 1.5 is one new layout of repaired RTL, signed off as the single configuration `hhd`. The
RTL mends four faults that release 1.4 and ECO 1 shared: consecutive admissions to one table set
took three cycles, a digest sent on an early initial credit lost its credit, the credits and
`rpt_valid` stayed high for three edges after `rst_core_n` fell, and a `COMMIT` at an epoch change
could give an epoch the new seeds with the old length. It takes in ECO 1's register change (`ID`
0x48484403, revision 3).

**Release 1.5 is signed off: SIGNOFF PASS.** A clean checkout of commit be36385, whose design,
constraints and scripts are those of commit 9308f5b, ran `make signoff` in 1 hour and 17 minutes:
SIGNOFF PASS with 29 checks passed, and the own checks passed on the same layout. `lock` had no
locked limits to compare in that clone, and `signoff run --only lock` in the working checkout at
the same commit passed. The earlier run on the build of commit 9308f5b in the working checkout
passed all 30 checks that apply, `lock` included, with the same figures. CI passed on commit
9308f5b. Record: "Release 1.5".

ECO 1's scripts and patches (`eco/`, `flow/eco.mk`, `signoff/hhd_eco1.toml` and the ECO stage's
scripts in `flow/`) stay in the tree but outside the build and CI, since the new layout no longer
needs them. They run at commit f8a330e, where `make signoff` rebuilds release 1.4 and ECO 1.
Release 1.4 stays buildable from commit e553de6 and release 1.3 from commit 11c39e8.

Closed in release 1.5, since release 1.4:

- Admissions to one table set keep the rate of one every two cycles: the second of a pair takes
  the first one's written way from the write stage (plan, Table; design review DR-13).
- A digest that leaves the ingress buffer while the initial credits go out gets a pulse of its
  own, so the sender ends with its 8 credits.
- The credits and `rpt_valid` are low from the fall of `rst_core_n` in both modes, and the reset's
  assertion enters the tree through a two-flop synchronizer, so the crossing check passes with no
  waiver.
- The dispatcher takes the seeds and the next epoch's length in the same cycle, the epoch's last,
  in which it launches no digest.
- `ahb_hreadyout` and `ahb_hresp` show an idle slave from the fall of `ahb_hresetn`, and
  `BIST_FAIL` reads 0 until `BIST_DONE` is set.
- Each mend has a testbench check that fails on release 1.4's RTL. The twelve bench runs also
  pass on the RTL at `ROWS` 3 and 4 (run record "Release 1.5"); no layout was made at 3 or 4.
- The interface specification states the table's rate during a sweep, the epoch changes counted
  from the epoch event with count 0, the epoch event's delay (12 to 54 cycles, a bound derived
  from the sizes), and the other rules that a testbench needs.
- Layout: the south placement regions hold their units again, the dispatcher is held west of the
  table macros, scan chains no longer end on bank registers, and the routed repair mends pins that
  lie across a memory's supply bar, delays early port registers and repairs the scan-enable tree's
  slew with `scan_en` free (run record "Release 1.5").
- The shift constraints time `rst_core_n` as a clocked test input with the 30% budget of every
  other port, which the integration guide already asks of the tester, in place of a 7 ns
  `set_max_delay` above sign-off's 0.678 ns limit.
- Each bank memory's two clock gates and their buffer stand on VDD rails of their own, which
  takes the VDD drop in the north-east bank channel from 2.457% to 2.21% (limit 2.4%).
- The routed repair drives the reset synchronizer's clear pins from two buffers of their own,
  so their removal check in `shift` mode, which failed by up to 10.5 ps, passes by 33 ps or more.

Open in release 1.5:

- The flow's repair times the functional constraints only. The reset synchronizer's removal in
  `shift` mode, which only the shift constraints check, is met by two fixed buffers and not by a
  repair that reads that mode, so another layout may need a different count.
- No spare flops (design review SP-2), and a change on the core's critical paths needs more
  than the spares reach (SP-3).
- The congestion fix over the table memories was tried on three placements of release 1.3 and
  not applied (run record "Global route congestion"). Global route now ends 175 tracks over its
  adjusted capacity, and detailed routing closes.
- Sign-off's DRC judged 354 of the die's 496 windows in seven draws (run record "DRC draws on
  release 1.5"); the other 142 were not run.
- Sign-off's bench cannot catch the four surviving mutants that change power only (13, 14, 18
  and 24), because it must not read the enables inside the design. The lane gate and SRAM enable
  checks catch each of them, and the other two (94 and 108) are proved equivalent on their units
  (run record "Release 1.5").
- The power check's bad input is not a sign-off fault: the check takes about 25 minutes a run,
  and a fault runs it twice. `make check-own-bad` runs it.
- Neither mode times a capture pulse on both clocks with `scan_en` low, so test patterns must
  mask the fabric-to-core crossings (plan, Scan).
- The equivalence record ("Equivalence") names the equivalence tool outside `tools/`.
- Sign-off's gate-level runs use the default `COMMIT` sweep of 28 to 26 cycles. The full sweep
  (`+commit_sweep=38,21`) passed on the final netlist in four runs outside sign-off (run record
  "Release 1.5"), and is not part of sign-off or CI.

## Targets and results

Every figure below comes from `make signoff` on a clean checkout of commit be36385 (run record
"Release 1.5"), and the make targets are the own checks that ran in it on the same final layout.
The run on the build of commit 9308f5b gave the same figures.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained rate, four pipes, uniform keys | at least 3.8 digests a cycle | 3.944 digests a cycle | sign-off bench, `full_load` |
| Idle latency, digest to table | 14 cycles | admit event 14 cycles after the port cycle | sign-off bench, `latency` |
| Setup, every mode and corner, 678 ps in `func` | 0 ps | met: `func` +10.3 ps SS, +77.1 TT, +93.9 FF; `shift` +3,620 ps and more | sign-off slack |
| Hold and removal, every mode and corner | 0 ps | met: hold +21.2 ps SS, +14.4 TT, +9.3 FF in both modes; removal in `shift` +66.1 ps SS, +42.4 TT, +33.1 FF | sign-off slack |
| Port registers against the mean clock arrival | 33.9 ps | met (16 of 16 items), the furthest `clk_core` register 18.0 ps late at SS | sign-off clocks |
| Slew, capacitance | Liberty and SDC limits | met (13 of 13 items) | sign-off electrical |
| SDC limits | sign-off's | met (23 of 23 items) | sign-off sdc |
| SLVT share | at most 25% | 12.25% | `make check-vt` |
| Flops behind clock gates | at least 92% | 99.22% | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 3.1% | `make check-power` |
| One pipe standard-cell power | at most 40% of full load | 37.3% (26.411 of 70.797 mW) | `make check-power` |
| SRAM enabled without a request | never | never, in the idle, one-pipe and full-load runs on the final netlist | `make check-sram-layout` |
| Static IR drop at full load, memories at their Liberty power | at most 2.4% | 2.21% VDD (15.5 mV), 1.92% VSS | sign-off ir |
| Static IR drop at 1.25 times full load, memories at 1.6 and 2.0 mW | at most 3% | 1.90% VDD, 1.48% VSS | `make check-ir` |
| Router violations | none | 0 | sign-off routing |
| DRC and LVS | clean | clean: no marker beyond the rules that stock blocks break too, in the default draw of windows and six more (354 of 496 windows); LVS clean | sign-off drc, lvs; `--only drc --seed 1` to `6` |
| Scan | 16 balanced chains | 16 chains of 2,016 or 2,017 flops, 2 lockup latches at the 2 domain crossings, shift simulation passes | `make check-scan` |
| Memory BIST and the bench on the final netlist | passes | 24 of 24 items | sign-off gatesim |
| Four-state reset | no control output unknown | none unknown on the RTL and the netlist | `make check-reset` |
| Line and branch coverage | at least 90% | 99.86% of lines, 99.84% of branches | sign-off coverage |
| Mutants caught | at least 85%, 70% in control | 26 of 30, 18 of 20 in control; survivors 13, 14, 18 and 24, and 94 and 108 in control | sign-off mutants |
| Planted faults found | all | 7 of 7 | sign-off faults |
| Equivalence, routed netlist against RTL | proved | sign-off's equiv and rtl checks pass | sign-off |
| Hand-off views | equal to those built | the abstract, 6 timing models and 6 SDC files in `handoff/` equal the views built | sign-off rebuilt |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks passed; frozen, antenna, levels and record not applicable) | sign-off |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests and, beside the flow, `signoff run --only
lock,design,bench,coverage,mutants` of `signoff/hhd.toml`. The flow runs at full size through
detailed routing and the repair on the routed layout, with the flow checks on extracted wires at
every corner, the early sign-off and the floorplan and scan check on the placed design, and the
equivalence proof of the RTL against the routed netlist. `make signoff` rebuilds every stage from
a clean checkout and the hand-off views, and then runs the full sign-off with `--record` beside
the project's own target checks on the final layout.

| Target | What it does |
| --- | --- |
| `make synth` | synthesis at the slow corner into `build/hhd/synth/` |
| `make floorplan place cts route eco final` | layout stages, each saved as a database and a DEF in `build/hhd/layout/`; `eco` repairs timing and limits on the routed layout |
| `make early`, `make check`, `make check-flow` | early sign-off and the floorplan and scan check on the placed design, and the flow's timing and routing checks |
| `make equiv` | the equivalence proof of the RTL against the synthesized and routed netlists, unit by unit |
| `make equiv-admission`, `make equiv-admission-bad` | the proof of the collector against release 1.2's wherever the admission is valid, and the same proof on a collector with the rotation reversed, which must miss |
| `make check-own`, `make check-own-bad` | clock-gating share, SLVT share, SRAM enables, power ratios, static IR drop, four-state reset, scan shift and the lane gates on the RTL, and each check on its bad input (after `make check-power`, whose activity the power check's bad input reads) |
| `make picture` | the layout picture `doc/layout.png` |
| `make handoff` | the hand-off views in `build/hhd/handoff/`: GDS, powered netlist, abstract LEF, Liberty models and SDC for each mode and corner, SPEF for each corner, and the check that holds them to each other |
| `make handoff-release` | copies the abstract, the Liberty models and the SDC into `handoff/`, which sign-off holds equal to the views it builds |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, then the full sign-off and the own checks |

Make `build/` a link to a folder outside the checkout before the first run. Stages are redone
when the content of their inputs changes, and the flow repeats exactly at the same thread count
(`THREADS`, 4 by default). In the clean-checkout run of `make signoff` at commit be36385 the flow
took about 7 minutes from synthesis to GDS on four threads, and the whole run 1 hour and 17
minutes from an empty build folder with five sign-off checks at a time. Run nothing large beside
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
