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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement by the flow's scan script"

# The engines' plane files, met only in the bench around the combiner
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Partition port budgets: the partition keeps 20% of the period for its side
# of a boundary path, so the outside gets 80% in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
