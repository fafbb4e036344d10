include = ["signoff/savu_tf.limits.toml", "signoff/savu_tf.sources.toml"]
design = "build/eco_sync/design.json"

# Release 1.3 repairs the crossings between the register and the main domain as an ECO on the routed
# top of release 1.2. The design is the copy of the RTL and bench with both releases' patches, its
# synthesis is the reference of the equivalence check, and the layout is the ECO stage's.

[files]
synth = "build/eco_sync/synth.v"
def = "build/savu_tf_sync/final.def"
gds = "build/savu_tf_sync/final.gds"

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
scheme = "synchroniser"
from = ["u_cfg_sync.clear_request"]
reason = "four-phase request of the counter clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_main.stage2"]
reason = "the main reset, asserted and released through two register clock flops for the register side of the crossings"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.image_hold", "u_cfg_sync.status_snapshot", "u_cfg_sync.clear_snapshot"]
reason = "held words captured after their synchronised request; the clear's acknowledge returns in the status snapshot"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_top*", "scan_out_top*", "scan_in_eng*", "scan_out_eng*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first placement, at both levels"

# FROZEN LAYOUT
# The ECO starts from release 1.2's routed top before fill, and adds cells in free sites and moves reset
# pins without moving or removing any start cell; the fill comes after the change.
[frozen]
start = "build/savu_tf_eco/11_eco_clear_shift.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.3 is an ECO on the signed-off layout of release 1.2"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# POWER
# The top is fed at the ends of its TopMetal2 straps on the west and east edges of the die; the straps
# in the keep-out's band end at its west side and are fed from the west alone. The feed points follow
# the layout and stand in the included, generated file. The mode and workload stay at their defaults
# here, so that the BIST-power variant can set its own.
