include = "signoff/zgemm_combiner.limits.toml"
design = "designs/zgemm_combiner.json"

[files]
synth = "build/flow/zgemm_combiner/1_synth.v"
odb = "build/flow/zgemm_combiner/6_final.odb"
gds = "build/flow/zgemm_combiner/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zgemm_combiner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zgemm_combiner.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
# Run-time copy without the placeholder clock energy, so that power.macro_mw
# counts the macro power once
lib = { typical = "build/views/fakeram7_64x256.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the flow's scan script"

# The engines' plane files, met only in the bench around the combiner
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
# Run-time copy without the placeholder clock energy, so that power.macro_mw
# counts the macro power once
lib = { typical = "build/views/fakeregfile_128x64.lib" }

# Partition port budgets: the partition keeps 20% of the period for its side
# of a boundary path, so the outside gets 80% in the functional mode. The
# outside also guarantees 30 ps of minimum delay into the partition's inputs
# (3.2% of the period, under the 3.3% bound below), which the top's registers and wires must meet and flat
# timing checks; without it, setup leaves no room to repair hold at the inputs.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [3.3, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.3, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
