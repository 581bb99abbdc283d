include = ["signoff/hhd.limits.toml", "signoff/hhd.power.toml"]
design = "design.json"

# the whole run takes about half an hour at this size
patience = 2

# build folder, -D build=DIR for another
[vars]
build = "build/hhd"

[files]
synth = "$build/synth/hhd.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hhd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# scan chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after placement; in functional mode scan_en and test_mode are low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch joins a chain where it passes from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 1 of HTRANS alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave takes SEQ like NONSEQ"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_config.bist_ack", "core_config.commit_ack", "core_config.config_fetch", "core_config.count_ack",
        "core_config.status_epoch_bit", "core_config.table_read_ack", "mbist.bist_busy", "mbist.bist_done",
        "mbist.bist_fail", "mbist.bist_pass", "mbist.mem_ready", "regs.bist_req", "regs.commit_req",
        "regs.count_req", "regs.table_read_req"]
reason = "handshake requests and acknowledges and the memory test status, each through a two-flop hhd_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["reset_sync.stages", "reset_assert_sync.first_stage"]
modes = ["func"]
reason = "the asynchronous core reset enters the reset synchronizer, which releases it after three core edges, and the synchronizer's immediate assertion enters the reset tree only through the two-flop assertion synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the tester drives the core reset around the synchronizer as a timed input, and holds it while shifting"

[[crossing]]
scheme = "qualified"
from = ["regs.commit_seed", "regs.commit_floor", "regs.commit_epoch_len"]
to = ["core_config.cfg_seed", "core_config.cfg_floor", "core_config.cfg_epoch_len"]
reason = "configuration held in the fabric's hold registers and loaded in the core only after the synchronized commit request or fetch acknowledge"

[[crossing]]
scheme = "qualified"
from = ["regs.table_read_set", "regs.table_read_way"]
to = ["core_config.readout_set", "core_config.readout_way"]
reason = "readout select held while the request is open, loaded in the core on the synchronized readout request"

[[crossing]]
scheme = "qualified"
from = ["core_config.table_read_data", "core_config.count_drops", "core_config.count_epochs"]
to = ["regs.readout_data", "regs.drops_value", "regs.epochs_value"]
reason = "readout data and counts held in the core's hold registers and loaded in the fabric on the synchronized acknowledge"

# Own target checks, each failing on its bad input. The power check is left out: a run takes
# about 25 minutes, a fault runs it twice, and make check-own-bad runs its bad input.
[[fault]]
name = "ungated_netlist"
build = "cp tests/cases/gating_ungated.v $build/synth/hhd.v"
command = "python3 scripts/check_gating.py $build/synth/hhd.v"
says = "gating: FAIL"

[[fault]]
name = "slvt_heavy_layout"
build = "cp tests/cases/vt_slvt_heavy.def $build/layout/final.def"
command = "python3 scripts/check_vt.py $build/layout/final.def"
says = "FAIL"

[[fault]]
name = "sram_idle_enable"
patch = "tests/cases/sram_idle_enable.patch"
command = "python3 scripts/check_sram.py --tests idle one_pipe"
says = "without a request"

[[fault]]
name = "sram_read_clock_on_write"
patch = "tests/cases/sram_read_clock_on_write.patch"
command = "python3 scripts/check_sram.py --tests idle"
says = "gated clock pulses"

[[fault]]
name = "reset_keeps_rpt_valid"
patch = "tests/cases/reset_keeps_rpt_valid.patch"
command = "python3 tools/check_reset.py"
says = "FAIL"

[[fault]]
name = "scan_cut_chain"
build = "python3 tests/cases/scan_cut_def.py $build/layout/final.def $build/layout/scan_chains.txt 3 100"
command = "python3 scripts/check_scan.py"
says = "scan: FAIL"
needs = ["$build/layout/scan_chains.txt"]

[[fault]]
name = "lane_gate_late"
patch = "tests/cases/lane_gate_late.patch"
command = "python3 tb/run_lane_gates.py --work build/checks/lanes_fault --threads 2"
says = "shut at a capture"

# released hand-off views, copied by make handoff-release from those that make handoff builds
[[rebuilt]]
committed = "handoff/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "$build/handoff/*.sdc"
