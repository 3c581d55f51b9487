include = ["signoff/zgemm_tile.limits.toml", "signoff/zgemm_tile.bumps.toml"]
design = "design_revb.json"
patience = 4

[files]
synth = "build/revb/flow/zgemm_tile/1_synth.v"
odb = "build/revb/flow/zgemm_tile/6_final.odb"
gds = "build/revb/flow/zgemm_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zgemm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zgemm_tile.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
# Run-time copy without the placeholder clock energy, so that power.macro_mw
# counts the macro power once
lib = { typical = "build/views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
# Run-time copy without the placeholder clock energy, so that power.macro_mw
# counts the macro power once
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the flow's scan script"

# Hardened partitions. The engine is revision A's own layout and sign-off
# run, since revision B leaves it unchanged; the combiner is the ECO's.
[[macro]]
name = "zgemm_engine"
lef = "build/flow/zgemm_engine/zgemm_engine.lef"
gds = "build/flow/zgemm_engine/6_final.gds"
lib = { slow = "build/flow/zgemm_engine/zgemm_engine_slow.lib", typical = "build/flow/zgemm_engine/zgemm_engine_typical.lib", fast = "build/flow/zgemm_engine/zgemm_engine_fast.lib" }
report = "build/signoff/zgemm_engine/report.json"

[[macro]]
name = "zgemm_combiner"
lef = "build/revb/flow/zgemm_combiner/zgemm_combiner.lef"
gds = "build/revb/flow/zgemm_combiner/6_final.gds"
lib = { slow = "build/revb/flow/zgemm_combiner/zgemm_combiner_slow.lib", typical = "build/revb/flow/zgemm_combiner/zgemm_combiner_typical.lib", fast = "build/revb/flow/zgemm_combiner/zgemm_combiner_fast.lib" }
report = "build/signoff/zgemm_combiner_revb/report.json"

# Configuration bus bits that no register holds: the interface's JOB
# fields table gives bits 31:25 as read 0 and writes ignored, and no other
# register is wider than 25 bits
[[allow]]
what = "constant_output"
names = ["cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "JOB bits 31:25 read 0 (interface, JOB fields); no other register has those bits"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "JOB bits 31:25 ignore writes (interface, JOB fields); no other register has those bits"

# Crossings between clk_cfg and clk_core, as in revision A, and the
# combiner's overflow flag into the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.start_req", "u_cfg_regs.core_reset_seen", "u_issue.u_job.busy", "u_issue.u_job.refused", "u_issue.u_job.start_ack"]
reason = "start handshake and core reset status, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_combiner"]
to = ["u_cfg_regs.u_overflow_sync.stage1"]
reason = "STATUS.overflow: the combiner drives status_overflow from a clk_core register and it changes at most once a job, so a two-flop synchronizer without reset in the register file carries it like busy and refused (specification, Overflow status)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.start_job"]
reason = "JOB snapshot, which clk_cfg holds stable while start_req is high; clk_core copies it only when it takes a start, which follows from the synchronized start_req (bench run reset_cfg)"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_cfg.stage1", "u_reset_cfg.stage2"]
reason = "asynchronous reset input, asserted at once and released through the clk_cfg reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_cfg_regs.u_core_reset_sync.stage1", "u_cfg_regs.u_core_reset_sync.stage2", "u_reset_core.stage1", "u_reset_core.stage2"]
reason = "asynchronous reset input, released through the clk_core reset synchronizer, and seen by clk_cfg through a reset synchronizer of its own (core_in_reset), which the register file decodes only through a two-flop copy"

# The ECO starts from revision A's routed tile. Outline, pins, clock tree and
# placement stay as they are, apart from the register file, which gains the
# overflow synchronizer (two clk_cfg flops that join an existing clock leaf)
# and a term in the read of STATUS bit 3. The combiner keeps its place, and its new pin is
# checked in its own configuration.
[frozen]
start = "build/flow/zgemm_tile/6_final.odb"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["u_cfg_regs/*"]
reason = "u_cfg_regs/*: the register file takes the combiner's status_overflow through a new synchronizer into STATUS bit 3, so its flops join the clk_cfg tree and the read of bit 3 gains a term decoded from the register port's inputs"
