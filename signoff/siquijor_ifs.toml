include = "signoff/siquijor_ifs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/siquijor_ifs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/siquijor_ifs/base/6_final.odb"
gds = "build/flow/results/asap7/siquijor_ifs/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/siquijor_ifs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siquijor_ifs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan; the RTL ties scan_out low"

# PORTS OUTSIDE THEIR MODE
# The specification budgets the functional ports in func and the scan ports
# in shift. The SDC of each mode also constrains the other ports, and these
# entries hold those delays to the same budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "mask_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_received", "u_config_sync.core_config_acknowledge", "u_config_sync.core_status_toggle", "u_config_sync.ring_config_toggle", "u_config_sync.ring_status_acknowledge"]
reason = "request and acknowledge toggles of the configuration and status handshakes, and the core's request for a resend, each through a two-flop ifs_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.release_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop ifs_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.release_n"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through the two-flop ifs_reset_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.ring_config_hold"]
to = ["u_config_sync.lambda", "u_config_sync.lane_enable"]
reason = "lambda and the lane enables are held on ring_clk until the core acknowledges them, and the core loads them only on a new request out of u_core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.core_status_hold"]
to = ["u_ring_node.pass_count"]
reason = "the status word is held on clk until the ring acknowledges it, and the ring loads it only on a new request out of u_ring_sync"

# POWER
# The chip's bumps are taken to land on the block's M9 straps every 50 um
# along each strap, at 6.43, 56.43 and 106.43 um from the bottom of the die.
# The straps lie at a pitch of 21.504 um, VSS 3.2 um west of VDD.
[power]
mode = "func"
workload = "test=workload"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
sources.VDD = [
    ["M9", 9.280, 6.43], ["M9", 9.280, 56.43], ["M9", 9.280, 106.43],
    ["M9", 30.784, 6.43], ["M9", 30.784, 56.43], ["M9", 30.784, 106.43],
    ["M9", 52.288, 6.43], ["M9", 52.288, 56.43], ["M9", 52.288, 106.43],
    ["M9", 73.792, 6.43], ["M9", 73.792, 56.43], ["M9", 73.792, 106.43],
    ["M9", 95.296, 6.43], ["M9", 95.296, 56.43], ["M9", 95.296, 106.43],
    ["M9", 116.800, 6.43], ["M9", 116.800, 56.43], ["M9", 116.800, 106.43],
    ["M9", 138.304, 6.43], ["M9", 138.304, 56.43], ["M9", 138.304, 106.43],
    ["M9", 159.808, 6.43], ["M9", 159.808, 56.43], ["M9", 159.808, 106.43],
]
sources.VSS = [
    ["M9", 6.080, 6.43], ["M9", 6.080, 56.43], ["M9", 6.080, 106.43],
    ["M9", 27.584, 6.43], ["M9", 27.584, 56.43], ["M9", 27.584, 106.43],
    ["M9", 49.088, 6.43], ["M9", 49.088, 56.43], ["M9", 49.088, 106.43],
    ["M9", 70.592, 6.43], ["M9", 70.592, 56.43], ["M9", 70.592, 106.43],
    ["M9", 92.096, 6.43], ["M9", 92.096, 56.43], ["M9", 92.096, 106.43],
    ["M9", 113.600, 6.43], ["M9", 113.600, 56.43], ["M9", 113.600, 106.43],
    ["M9", 135.104, 6.43], ["M9", 135.104, 56.43], ["M9", 135.104, 106.43],
    ["M9", 156.608, 6.43], ["M9", 156.608, 56.43], ["M9", 156.608, 106.43],
]
