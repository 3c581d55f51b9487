include = "signoff/zgemm_tile.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/zgemm_tile/1_synth.v"
odb = "build/flow/zgemm_tile/6_final.odb"
gds = "build/flow/zgemm_tile/6_final.gds"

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

# Hardened partitions
[[macro]]
name = "zgemm_engine"
lef = "build/flow/zgemm_engine/zgemm_engine.lef"
gds = "build/flow/zgemm_engine/6_final.gds"
lib = { slow = "build/flow/zgemm_engine/zgemm_engine_slow.lib", typical = "build/flow/zgemm_engine/zgemm_engine_typical.lib", fast = "build/flow/zgemm_engine/zgemm_engine_fast.lib" }

[[macro]]
name = "zgemm_combiner"
lef = "build/flow/zgemm_combiner/zgemm_combiner.lef"
gds = "build/flow/zgemm_combiner/6_final.gds"
lib = { slow = "build/flow/zgemm_combiner/zgemm_combiner_slow.lib", typical = "build/flow/zgemm_combiner/zgemm_combiner_typical.lib", fast = "build/flow/zgemm_combiner/zgemm_combiner_fast.lib" }
