include = "signoff/bayamo_tbp_fast.limits.toml"
design = "designs/bayamo_tbp_fast.json"

[files]
synth = "build/fast/synth/bayamo_tbp.v"
def = "build/fast/final.def"
gds = "build/fast/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a scan chain's data for half a cycle where the chain passes from the clk branch to the clk_reg branch"
