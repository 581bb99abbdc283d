include = ["signoff/hhd.limits.toml", "signoff/hhd.power.toml"]
design = "eco/eco1.json"

# the whole run takes about half an hour at this size
patience = 2

# the ECO's own build folder, beside release 1.4's
[vars]
build = "build/eco1"
base = "build/hhd"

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
to = ["reset_sync.stages"]
modes = ["func"]
reason = "the asynchronous core reset enters only the reset synchronizer, which releases it after three core edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["rst_core_stage"]
modes = ["func"]
reason = "release 1.4's first stage of the reset tree samples the synchronizer's immediate assertion on a clock edge, so it can go metastable and its copies can take the reset in different cycles; the layout that replaced release 1.4 takes the assertion through a two-flop synchronizer"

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

# released hand-off views of the patched layout, copied by make eco1-handoff-release from those
# that make eco1-handoff builds
[[rebuilt]]
committed = "handoff/eco1/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/eco1/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/eco1/*.sdc"
built = "$build/handoff/*.sdc"

# Metal-only change on release 1.4's final layout: the cells, their places, the clock tree, the
# pins and the outline stay, and so do the supply wires of M8 and M9.
[frozen]
start = "$base/layout/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "ECO 1 is made in metal on the spare cells of release 1.4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the nets whose connections the patch changes (flow/eco_edit.py lists them)
[[goal]]
figure = "nets_rerouted"
max = 28
