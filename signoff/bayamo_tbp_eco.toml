# The after-ECO budgets come first, so that their port entries bind ahead of
# the base limits.
include = ["signoff/bayamo_tbp_eco.limits.toml", "signoff/bayamo_tbp.limits.toml"]
design = "design.json"

# folders of the ECO and of its routed base, which a run may set with -D
[vars]
eco = "build/eco"
base = "build/flow/final.def"

[files]
synth = "build/synth/bayamo_tbp.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_eco.sdc"]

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

# The base is read from its DEF, because the sign-off tools can't read the
# layout tool's own database. Its pins and their order change by design. The
# requirement lets up to 2% of the standard cells be added, resized or moved,
# and the cells of every TX DMA port path move, so placement is not kept here:
# make eco-check counts each moved cell against that limit.
[frozen]
start = "$base"
keep = ["ports", "clock_tree", "logic", "outline"]
