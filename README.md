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

Figures come from the run named in the last column. "Sign-off" is the full `signoff run` of a
clean rebuild at commit e8fd719 (run record "Full sign-off from a clean rebuild"), whose
layout has the port register clocks of commit 559f8bb. The own checks ran on that rebuild's
final layout. Later commits change the flow check, CI and documents, and move the layout
tool's own commands, unchanged, into procedures under `tools/`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained rate, four pipes, uniform keys | at least 3.8 digests a cycle | 3.944 | sign-off bench, `full_load` |
| Idle latency, digest to table | 14 cycles | way written 12 cycles after the port cycle, admit event at 14 | sign-off bench, `latency` |
| Setup, every mode and corner, 678 ps in `func` | 0 ps | met: +10.6 ps `func` SS, +93.3 TT, +137.3 FF; `shift` +437 ps and more | sign-off slack |
| Hold, every mode and corner | 0 ps | met: +9.5 ps at FF, +14.9 TT, +22.2 SS, in both modes | sign-off slack |
| Port registers against the mean clock arrival | 33.9 ps | 25.7 ps at worst; clock skew 66 ps, insertion 353 ps | sign-off clocks |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical |
| Synthesized cells | about 80,000, ceiling 160,000 | 99,894 at two rows (162,012 at four) | sign-off size |
| Utilization at RTL freeze | 63% | 62.6% (cells with scan flops, macros, halos); die 306.18 x 154.44 um | `make check` |
| SLVT share | at most 25% | 12.6% | `make check-vt` |
| Flops behind clock gates | at least 92% | 99.26%, gates at unit, row and bank levels | `make check-gating` |
| Idle standard-cell power | at most 15% of full load | 3.6% | `make check-power` |
| One pipe standard-cell power | at most 40% of full load | **51.2%** | `make check-power` |
| SRAM enabled without a request | never | never, in the idle, one-pipe and full-load runs on the final netlist | `make check-sram-layout` |
| Static IR drop at full load | at most 2.4% | **4.45%** VDD, **3.78%** VSS, with the memories' Liberty power added to the specification's estimates (see Status) | sign-off ir |
| Router violations | none | 0 | sign-off routing |
| DRC and LVS | clean | no DRC marker beyond the stock blocks' rules in 100 of 496 windows, LVS clean | sign-off drc, lvs |
| Scan | 16 balanced chains | 16 chains of 2,005 or 2,006 flops, shift simulation passes | `make check-scan` |
| Memory BIST on the final netlist | passes | passes (gate-level runs of the bench, 24 of 24 items) | sign-off gatesim |
| Four-state reset | no control output unknown | none unknown on the RTL and the netlist | `make check-reset` |
| Line and branch coverage | at least 90% | 99.7% and 99.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (survivors listed below) | sign-off mutants |
| Equivalence, routed netlist against RTL | proved | synthesized against routed proved; RTL against synthesized ends without an answer; sign-off's equiv and rtl checks pass (4 of 98,700 rtl compare points rest on random cycles) | `make equiv`, sign-off |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 26 checks passed, IR drop open, and the exceptions check failed only on a stale pending row (its own items passed) | sign-off |

## Status

The block is **not signed off**. Everything that fails stands in `signoff/pending` with its
figure.

Closed: the specification, reference model, RTL at full size (two rows), testbench with twelve
runs, constraints for `func` and `shift`, synthesis, floorplan, pins, power grid, scan, clock
tree, routing to GDS, the repair on the routed layout, a full sign-off from a clean rebuild, the
project's own checks and the hand-off views (`make handoff`). The RTL is frozen at
commit 8d4f724, where it last changed in 6c3aa66, and changed once since, in 10f589e, for the
reason that the plan's RTL freeze section gives. The outline at freeze is a die of 306.18 x 154.44 um
(47,286 um2). The block is flat, so there is no flat-timing script across levels.

Open:

- Static IR drop: 4.45% on VDD and 3.78% on VSS against 2.4%. The locked limits add the
  specification's 1.6 mW and 2.0 mW to each memory's own Liberty power (7.7 mW a bank memory,
  4.3 mW a table memory), because sign-off's power check adds `macro_mw` to each instance. The
  drop is therefore judged at about 125 mW of memory power, where the specification takes
  23.2 mW for IR analysis. That locked entry misstates the requirement and is listed as such.
  The worst points are in the north corners, furthest from the bumps of each net.
- One-pipe power at 51.2% of full load. Synthesis puts at most 7 flops behind each
  register-level gate, and the 4,810 gates see every edge of their unit clock whatever the
  number of digests in a slot.
- The equivalence of the RTL with the synthesized netlist ends without an answer within its
  budget (3,600 s, 600 s in CI). Seven units are proved alone, and sign-off's own netlist
  equivalence and RTL checks pass.
- The flow's own extraction reads -32 ps of hold on the repaired layout, where sign-off's
  extraction meets hold at every corner (row `flow-hold`).
- Surviving mutants: of all 30, a power-only wake term of an ingress gate, the BIST drain
  term of the collector's admission valid, and a term of the table's idle flag; of the 20 in
  control, bit 30 of a stored result, a bank bypass term believed equivalent, and the valid
  term of the crossbar's queue column routing, new with the change after the freeze. Each
  needs a better test.
- The port-register section of `scripts/clock_report.tcl` counts every register, because its
  fan-out search does not stop at registers, so its port figures are wrong. Its insertion and
  skew figures stand, and sign-off's clocks check gives the port figures above.
- The sign-off's verdict was FAIL, not OPEN, because the pending list still held a row for the
  exceptions check, which then passed. The row is gone, and the next full run will show it.

## Use

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, `signoff run signoff/hhd.toml --only lock,design,bench,coverage,mutants`,
the flow at full size through detailed routing with the flow checks, the early sign-off on the
placed design, the floorplan and scan check, and the equivalence check of the routed netlist
against the RTL. `make signoff` rebuilds every stage from a clean checkout, runs the full
sign-off with `--record` (figures in `runs/signoff.csv`) and then the project's own target
checks on the final layout.

| Target | What it does |
| --- | --- |
| `make synth` | synthesis at the slow corner into `build/hhd/synth/` |
| `make floorplan place cts route eco final` | layout stages, each saved as a database and a DEF in `build/hhd/layout/`; `eco` repairs timing on the routed layout |
| `make early`, `make check` | early sign-off and the floorplan and scan check on the placed design |
| `make check-own` | clock-gating share, SLVT share, SRAM enables, power ratios, four-state reset and scan shift |
| `make picture` | the layout picture `doc/layout.png` |
| `make handoff` | the hand-off views in `build/hhd/handoff/`: GDS, powered netlist, abstract LEF, a Liberty model and SPEF for each corner, SDC |
| `make signoff` | every stage from synthesis to GDS, then the full sign-off and the own checks |

Make `build/` a link to a folder outside the checkout before the first run. Stages are redone
when the content of their inputs changes. The flow takes about 25 minutes from synthesis to GDS.
The full sign-off takes about 1 hour 50 minutes with five cores and needs most of a 48 GB
machine, so run nothing large beside it.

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
