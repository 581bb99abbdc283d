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

Release 1.0 is commit 9b193b1, tagged `v1.0`. A clean checkout of it ran `make signoff`, which
gave **SIGNOFF OPEN** (run record "Release 1.0"). The design is **not signed off**: sign-off's
IR drop check is open, and one own check, one-pipe power, misses. Both stand in
`signoff/pending` with their figures.

Closed since the previous release candidate:

- The flow times the routed layout on extracted wires read back as SPEF at every corner, and its
  figures agree with sign-off's slack check within 3 ps (run record "Flow timing against
  sign-off"). The flow check in CI therefore means what sign-off means.
- The RTL is proved equal to the routed netlist by `make equiv` in four jobs, in about 60 s at
  four threads (run record "Equivalence of the RTL and the netlist"). The proof needed the reads
  past the last entry of three buffers defined in the RTL, a change after the freeze.
- In `shift`, both clock ports are one in-phase 10 ns tester clock, each chain crossing is timed
  through its lockup latch, and only the hold of the fabric-to-core functional crossings is
  excepted, with the paths it matches (run record "Shift constraints").
- Lane gates for each pipe in the rows and the collector, and register-level gates of 4 to 24
  bits, took one-pipe power from 51.2% to 40.4% of full load (run record "One-pipe power").
- The SRAM enable check judges every macro in every cycle, the clock report counts only port
  registers, the saturation cases run in the bench, and the own checks' bad inputs stand as
  sign-off faults.
- The hand-off views and the integration notes are complete (`make handoff`, `handoff/`).
- CI takes 23 minutes, with its parts side by side.

Open, each listed in `signoff/pending`:

- Static IR drop in sign-off: 3.75% on VDD and 3.49% on VSS against 2.4%, with each memory
  at its Liberty power. The project's own analysis with the specification's memory powers and 1.25
  times full-load power reads 2.52% and 2.13% against 3% and passes. Memory clock gates
  and a wider grid were tried and did not close (plan, Power grid and IR drop).
- One pipe at full rate takes 40.4% of full-load standard-cell power against 40%.
- Surviving mutants of the release draw. The lane count's reset value in a row, the ingress wake
  term and the collector's lane enable reset term change power only. The lane gate checks
  (`python3 tb/run_lane_gates.py`) catch all three on the RTL, but they probe inside the design,
  so sign-off's runs skip them and its draw cannot catch these three. The bank's older-bypass
  load condition and the valid term of the crossbar's queue column routing change no port and
  are proved equivalent on their units (`python3 tb/formal/prove.py`). Sign-off has not run the
  draw again since (run record "Verification gaps", section "Surviving mutants of the release
  draw").
- Neither mode times a capture pulse on both clocks with `scan_en` low, so test patterns must mask
  the fabric-to-core crossings (plan, Scan).

## Targets and results

Every figure comes from the release run of `make signoff` at commit 9b193b1: "Sign-off" is its
`signoff run` (figures in `runs/signoff.csv`), and the make targets are its own checks on the same
final layout, except `make check` and `make equiv`, which ran in CI at the same commit.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained rate, four pipes, uniform keys | at least 3.8 digests a cycle | 3.944 | sign-off bench, `full_load` |
| Idle latency, digest to table | 14 cycles | admit event 14 cycles after the port cycle | sign-off bench, `latency` |
| Setup, every mode and corner, 678 ps in `func` | 0 ps | met: `func` +7.5 ps SS, +93.8 TT, +135.8 FF; `shift` +551 ps and more; TNS 0 | sign-off slack |
| Hold, every mode and corner | 0 ps | met: `func` +20.7 ps SS, +15.0 TT, +6.5 FF, the same in `shift` | sign-off slack |
| Port registers against the mean clock arrival | 33.9 ps | 14.7 ps at worst; clock skew 51 ps, mean insertion 368 ps at SS | sign-off clocks |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical |
| Synthesized cells | about 80,000, ceiling 160,000 | 97,729 at two rows | sign-off size |
| Die area at RTL freeze | at most 47,290 um2 | 47,286 um2 (306.18 x 154.44 um) | sign-off goals |
| Utilization at RTL freeze | 63% | 61.4% of the core (cells with scan flops, memories, halos) | `make check` |
| SLVT share | at most 25% | 14.55% | `make check-vt` |
| Flops behind clock gates | at least 92% | 99.22%, gates at unit, row, bank and lane levels | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 2.9% | `make check-power` |
| One pipe standard-cell power | at most 40% of full load | **40.4%** (29.43 of 72.82 mW) | `make check-power` |
| SRAM enabled without a request | never | never, every macro in every cycle of the idle, one-pipe and full-load runs on the final netlist | `make check-sram-layout` |
| Static IR drop at full load, memories at their Liberty power | at most 2.4% | **3.75%** VDD (26.2 mV), **3.49%** VSS (24.4 mV) | sign-off ir |
| Static IR drop at 1.25 times full load, memories at 1.6 and 2.0 mW | at most 3% | 2.52% VDD, 2.13% VSS | `make check-ir` |
| Router violations | none | 0 | sign-off routing |
| DRC and LVS | clean | no marker beyond the stock blocks' rules, LVS clean | sign-off drc, lvs |
| Scan | 16 balanced chains | 16 chains of 2,016 or 2,017 flops, 2 lockup latches at the 2 domain crossings, shift simulation passes | `make check-scan` |
| Memory BIST on the final netlist | passes | passes (gate-level runs of the bench, 24 of 24 items) | sign-off gatesim |
| Four-state reset | no control output unknown | none unknown on the RTL and the netlist | `make check-reset` |
| Line and branch coverage | at least 90% | 99.86% and 99.83% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (survivors listed below) | sign-off mutants |
| Equivalence, routed netlist against RTL | proved | proved in four jobs, 60 s at four threads; sign-off's equiv and rtl checks pass | `make equiv`, sign-off |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN: 29 checks passed, IR drop open and listed** | sign-off |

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
hand-off views about 12. The release run of `make signoff` took 2 hours 26 minutes from an empty build folder with five sign-off checks at a time, and its largest process held 17 GB; run nothing large beside it.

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
