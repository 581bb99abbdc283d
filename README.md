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

Release 1.2 is commit 171ca23. A clean checkout of it ran `make signoff`, which gave
**SIGNOFF PASS** (run record "Release 1.2"): every sign-off check that applies passed. Of the
project's own checks, one misses: one pipe at full rate takes 40.6% of full-load standard-cell
power against 40%, listed in `signoff/pending`. CI's floorplan check, which the release run does
not include, lists one scan enable net of 113 loads against its own limit of 100 as pending.

Closed since release 1.1:

- DRC rule M7.W.2: the M7 power straps are 0.6 um wide every 2.7 um, each net's twice as dense
  as before, in place of 1.4 um every 5.4 um. Sign-off's DRC finds nothing under any judged rule,
  and the drop at full load reads 2.29% on VDD and 1.91% on VSS against 2.4% (2.21% and 1.80%
  with the 1.4 um straps).
- Clock skew at the port registers: after the tree, each register on a port path more than
  20 ps after its clock's mean is hung by a buffer of its own from a nearby net of its own gate's
  tree, and the routed-layout repair does the same for any register more than 30 ps off.
  Sign-off's clocks check passes at every corner; the furthest `clk_core` port register lies
  22.4 ps from the mean at SS against 33.9 ps, where release 1.1 read 38.5 ps (run record "Port
  register clocks"). The flow report checks the same offsets on every CI run.
- The mending of router markers frees 0.7 um more around each marker in each round; in one
  layout the same 11 nets freed in every round kept three markers at a register file's pin.
- CI (`make ci` in a clean clone with an empty HOME) passes in 9 minutes at commit 8fc7e99.
- The 7.9 ps by which the flow's setup at SS read below sign-off's on release 1.1's layout is
  split: about 5 ps come from the flow's extraction, which reads 3 to 5% more capacitance than
  sign-off's on the worst path, and the rest from the two timers' reading of the table memory's
  read path, whose cause was not found (run record "Flow timing against sign-off"). On this
  layout the flow reads +0.23 ps and sign-off +5.9 ps.

Open:

- One-pipe standard-cell power: 40.6% of full load on this layout against 40% (30.081 of 74.171
  mW), where release 1.1's layout of the same netlist read 39.99%. Lane gates and the rows'
  floor copies loading only on a change brought it from 51.2%; layouts of one netlist spread it
  over 0.6 points, and the table and report stream's combinational power, which one pipe drives
  nearly as hard as four, sets the rest (run record "One-pipe power").
- The scan enable tree of the placed design has one net of 113 loads against the floorplan check's
  100, which CI's floorplan check reports as pending. Sign-off passes every pin's slew on the
  final layout; a split of the net gave a layout 41.7 ps short of setup (run record "Release
  1.2").
- The flow's setup at SS reads 5 to 8 ps below sign-off's on the same layout (above); hold agrees
  within 0.6 ps.
- Surviving mutants of sign-off's draw: 4 of 30 and 2 of 20 in control, within the limits.
  Four change power only: the lane count's reset value in a row (13), the bank read clock gate stuck open (14), the ingress wake term
  (17) and the collector's lane enable reset term (22). The lane gate checks
  (`python3 tb/run_lane_gates.py`) catch 13, 17 and 22 on the RTL, and the SRAM enable check
  catches 14, but both read signals inside the design, so sign-off's draw, which runs only the
  bench, cannot. The bank's older-bypass load condition (93) and the valid term of the crossbar's
  queue column routing (108) change no port and are proved equivalent on their units
  (`python3 tb/formal/prove.py`; run record "Verification gaps").
- The power check's bad input is not a sign-off fault: the check takes about 25 minutes a run,
  and a fault runs it twice. `make check-own-bad` runs it.
- Neither mode times a capture pulse on both clocks with `scan_en` low, so test patterns must mask
  the fabric-to-core crossings (plan, Scan).

## Targets and results

Every figure comes from the release 1.2 run of `make signoff` at commit 171ca23: "Sign-off" is
its `signoff run` (figures in `runs/signoff.csv`), and the make targets are its own checks on the
same final layout, except `make check` and `make equiv`, which ran in CI at commit 8fc7e99, whose
design and flow are the same.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained rate, four pipes, uniform keys | at least 3.8 digests a cycle | 3.944 | sign-off bench, `full_load` |
| Idle latency, digest to table | 14 cycles | admit event 14 cycles after the port cycle | sign-off bench, `latency` |
| Setup, every mode and corner, 678 ps in `func` | 0 ps | met: `func` +5.9 ps SS, +98.6 TT, +143.9 FF; `shift` +545.3 ps and more; TNS 0 | sign-off slack |
| Hold, every mode and corner | 0 ps | met: `func` +16.7 ps SS, +11.9 TT, +7.4 FF, the same in `shift` | sign-off slack |
| Port registers against the mean clock arrival | 33.9 ps | met: 22.4 ps at SS for `clk_core`, 18.7 TT, 18.8 FF; `clk_fabric` 10.4 ps | sign-off clocks |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical |
| Synthesized cells | about 80,000, ceiling 160,000 | 97,736 at two rows | sign-off size |
| Die area at RTL freeze | at most 47,290 um2 | 47,286 um2 (306.18 x 154.44 um) | sign-off goals |
| Utilization at RTL freeze | 63% | 61.4% of the core (cells with scan flops, memories, halos) | `make check` |
| SLVT share | at most 25% | 12.58% | `make check-vt` |
| Flops behind clock gates | at least 92% | 99.22%, gates at unit, row, bank and lane levels | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 3.2% | `make check-power` |
| One pipe standard-cell power | at most 40% of full load | **40.6%** (30.081 of 74.171 mW) | `make check-power` |
| SRAM enabled without a request | never | never, every macro in every cycle and every bank memory clock pulse of the idle, one-pipe and full-load runs on the final netlist | `make check-sram-layout` |
| Static IR drop at full load, memories at their Liberty power | at most 2.4% | 2.29% VDD (16.0 mV), 1.91% VSS | sign-off ir |
| Static IR drop at 1.25 times full load, memories at 1.6 and 2.0 mW | at most 3% | 2.09% VDD, 1.67% VSS | `make check-ir` |
| Router violations | none | 0 | sign-off routing |
| DRC and LVS | clean | clean: no marker beyond the rules that stock blocks break too, in the 100 windows the deck ran; LVS clean | sign-off drc, lvs |
| Scan | 16 balanced chains | 16 chains of 2,016 or 2,017 flops, 2 lockup latches at the 2 domain crossings, shift simulation passes | `make check-scan` |
| Memory BIST on the final netlist | passes | passes (gate-level runs of the bench, 24 of 24 items) | sign-off gatesim |
| Four-state reset | no control output unknown | none unknown on the RTL and the netlist | `make check-reset` |
| Line and branch coverage | at least 90% | 99.86% and 99.84% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (survivors listed above) | sign-off mutants |
| Equivalence, routed netlist against RTL | proved | proved in four jobs, 23 s at four threads; sign-off's equiv and rtl checks pass | `make equiv` (CI), sign-off |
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
| `make check-own`, `make check-own-bad` | clock-gating share, SLVT share, SRAM enables, power ratios, static IR drop, four-state reset, scan shift and the lane gates on the RTL, and each check on its bad input |
| `make picture` | the layout picture `doc/layout.png` |
| `make handoff` | the hand-off views in `build/hhd/handoff/`: GDS, powered netlist, abstract LEF, Liberty models and SDC for each mode and corner, SPEF for each corner, and the check that holds them to each other |
| `make handoff-release` | copies the abstract, the Liberty models and the SDC into `handoff/`, which sign-off holds equal to the views it builds |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, then the full sign-off and the own checks |

Make `build/` a link to a folder outside the checkout before the first run. Stages are redone
when the content of their inputs changes, and the flow repeats exactly at the same thread count
(`THREADS`, 4 by default). The flow takes about 10 minutes from synthesis to GDS and the
hand-off views about 2. The release 1.2 run of `make signoff` took 68 minutes from an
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
