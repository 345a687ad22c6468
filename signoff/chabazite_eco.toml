include = ["signoff/chabazite_eco.limits.toml", "signoff/power.toml"]
design = "eco/design.json"

# the layout under judgment: the ECO's, or release 1.0's for a reading of the capture mode
[vars]
layout = "build/eco/flow"

[files]
synth = "build/eco/flow/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chabazite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chabazite_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/chabazite_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan_mode stays free, so that the reset bypass is proved too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["g_carrier[*].u_buffer.read_gray", "g_carrier[*].u_buffer.write_gray"]
reason = "buffer pointers cross in Gray code, one bit changing per entry"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.carrier_enable"]
reason = "a static enable bit per carrier, loaded by a configuration transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.request_seen", "u_ring_node.report_request", "u_ring_node.report_seen"]
reason = "toggle request and acknowledge of the configuration transfer and of the status report"

[[crossing]]
scheme = "synchroniser"
from = ["u_carrier_sum.swap_armed"]
reason = "the armed swap as a level, read on clk_ring to decide whether a SWAP arms another and to see a swap take effect before the next report"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_mod_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is synchronized on assertion and release in every domain it enters"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_mod_n", "rst_ring_n"]
modes = ["capture"]
reason = "in capture every tree runs on scan_clk and each reset reaches its reset pins through the bypass, as an input timed on scan_clk for recovery and removal; the tester changes a reset only between capture pulses"

[[crossing]]
scheme = "qualified"
from = ["g_carrier[*].u_buffer.start_flags"]
reason = "start flags are read only behind the synchronized write pointer, like the SRAM words beside them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*"]
reason = "configuration held on clk_ring and loaded on clk_smp in the cycle that the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.report_*"]
reason = "status held on clk_smp and loaded on clk_ring in the cycle that the synchronized report request toggles"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    # gates that joined a synchronizer's last stage with scan_mode, replaced by the bypass
    "_34319_", "_48078_", "_48636_", "_48738_", "_48739_", "_50850_", "_60845_",
    # buffers that drove only those gates, left without a load
    "rebuffer2417", "load_slew9853", "load_slew9854", "load_slew12354",
]
reason = "release 1.1 removes only the reset gates that held every reset released in scan mode, and the buffers that fed them alone; eco/patch.tcl lists each in its changes report"

# the ECO's own targets on the frozen figures: the repair adds buffers only, so nothing of release 1.0
# is resized or moved; the patch removes the seven reset gates and four buffers that fed them alone
# and adds 13 cells, with room for 27 repair buffers
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_added"
max = 40
