include = "signoff/savu_engine.limits.toml"
design = "designs/savu_engine.json"

[files]
synth = "build/savu_engine/synth.v"
def = "build/savu_engine/final.def"
gds = "build/savu_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/savu_engine/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/savu_engine/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/savu_engine/shift.sdc"]

# PORT BUDGETS
# Registered on both sides: the engine keeps 40% of the period inside each port path.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no test-mode logic of its own, since its clock gates open on scan_en; the port keeps the partition's pins equal to the plan's list"
