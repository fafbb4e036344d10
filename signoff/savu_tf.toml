include = ["signoff/savu_tf.limits.toml", "signoff/savu_tf.sources.toml"]
design = "design.json"

[files]
synth = "build/savu_tf/synth.v"
def = "build/savu_tf/final.def"
gds = "build/savu_tf/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/savu_tf/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/savu_tf/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/savu_tf/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "savu_engine"
lef = "build/savu_engine/savu_engine.lef"
gds = "build/savu_engine/final.gds"
lib = { slow = "build/savu_engine/savu_engine_slow_1p08V_125C.lib", typical = "build/savu_engine/savu_engine_typ_1p20V_25C.lib", fast = "build/savu_engine/savu_engine_fast_1p32V_m40C.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode rst_sync passes each reset pin straight to its flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.image_request", "u_cfg_sync.image_acknowledge", "u_cfg_sync.image_ask", "u_cfg_sync.status_request", "u_cfg_sync.status_acknowledge"]
reason = "toggle handshake of the register image and the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.image_hold", "u_cfg_sync.status_snapshot"]
reason = "held words captured after their synchronised request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_top*", "scan_out_top*", "scan_in_eng*", "scan_out_eng*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement, at both levels"

# POWER
# The top is fed at the ends of its TopMetal2 straps on the west and east edges of the die; the straps
# in the keep-out's band end at its west side and are fed from the west alone. The feed points follow
# the layout and stand in the included, generated file. The mode and workload stay at their defaults
# here, so that the BIST-power variant can set its own.
