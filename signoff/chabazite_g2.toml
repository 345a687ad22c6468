include = ["signoff/chabazite_g2.limits.toml", "signoff/power_g2.toml"]
design = "g2/design.json"

[files]
synth = "build/g2/flow/synth.v"
def = "build/g2/flow/final.def"
gds = "build/g2/flow/final.gds"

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

# design.json has the twelve runs that the design check allows
[[extra_bench]]
top = "chabazite_tb"
files = ["model/cfr_model.sv", "build/g2/src/tb/chabazite_tb.sv"]
plusargs = ["+test=ring_reset_write_gate +seed=1"]
timescale = "1ns/1ps"
