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

# OUTLINE
# The 3:2 die of 168.48 x 112.32 um fixed at RTL freeze. The specification's
# limits hold its area; these hold each side.
[[goal]]
figure = "die_width_um"
min = 168.479
max = 168.481

[[goal]]
figure = "die_height_um"
min = 112.319
max = 112.321

# POWER TARGET
# Release 1.2 gates each macro clock pin to its own accesses. The workload's
# power at the typical corner must come to at most 58 mW. The macros', the
# clock network's and the leakage share are recorded beside it.
[[goal]]
figure = "power_mw"
max = 58.0

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "leakage_power_mw"

# PLANTED FAULTS
# Each gate fault makes a wrapper clock its macro with the enable high while
# the gate is off, which the wrapper's assertion and the data checks of the
# stall runs catch.
[[fault]]
patch = "tests/faults/write_gate_on_stream_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_gate_from_next_slot.patch"
fails = "bench"

# POWER
# The chip's grid lands on each M9 strap where it crosses the M8 strap of its
# own net nearest to the bump rows at 6.16, 56.16 and 106.16 um, which lie
# 50 um apart with the middle row on the die's centre line. A point between
# two crossings reaches the strap only through one end of a dangling chain in
# the solver's mesh, which adds up to 12 um of M9 to its path.
# The straps lie at a pitch of 21.504 um, VSS 3.2 um west of VDD.
[power]
workload = "test=workload"
mode = "func"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
sources.VDD = [
    ["M9", 9.280, 1.977], ["M9", 9.280, 55.977], ["M9", 9.280, 109.977],
    ["M9", 30.784, 1.977], ["M9", 30.784, 55.977], ["M9", 30.784, 109.977],
    ["M9", 52.288, 1.977], ["M9", 52.288, 55.977], ["M9", 52.288, 109.977],
    ["M9", 73.792, 1.977], ["M9", 73.792, 55.977], ["M9", 73.792, 109.977],
    ["M9", 95.296, 1.977], ["M9", 95.296, 55.977], ["M9", 95.296, 109.977],
    ["M9", 116.800, 1.977], ["M9", 116.800, 55.977], ["M9", 116.800, 109.977],
    ["M9", 138.304, 1.977], ["M9", 138.304, 55.977], ["M9", 138.304, 109.977],
    ["M9", 159.808, 1.977], ["M9", 159.808, 55.977], ["M9", 159.808, 109.977],
]
sources.VSS = [
    ["M9", 6.080, 6.993], ["M9", 6.080, 60.993], ["M9", 6.080, 104.193],
    ["M9", 27.584, 6.993], ["M9", 27.584, 60.993], ["M9", 27.584, 104.193],
    ["M9", 49.088, 6.993], ["M9", 49.088, 60.993], ["M9", 49.088, 104.193],
    ["M9", 70.592, 6.993], ["M9", 70.592, 60.993], ["M9", 70.592, 104.193],
    ["M9", 92.096, 6.993], ["M9", 92.096, 60.993], ["M9", 92.096, 104.193],
    ["M9", 113.600, 6.993], ["M9", 113.600, 60.993], ["M9", 113.600, 104.193],
    ["M9", 135.104, 6.993], ["M9", 135.104, 60.993], ["M9", 135.104, 104.193],
    ["M9", 156.608, 6.993], ["M9", 156.608, 60.993], ["M9", 156.608, 104.193],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
    "res_data[35]", "res_data[36]", "res_data[37]", "res_data[38]",
    "res_data[39]", "res_data[42]", "res_data[43]", "res_data[44]",
    "res_data[45]", "res_data[46]", "res_data[47]", "res_data[56]",
    "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]",
    "res_data[61]", "res_data[62]", "res_data[63]",
]
reason = "bits of a result beat that the interface leaves 0: bit 35 of WINNER at two lanes, and bits 39:36, 47:42 and 63:56"

[[allow]]
what = "unread_input"
names = [
    "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]",
    "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]",
    "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]",
    "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]",
    "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]",
    "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]",
    "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]",
    "cmd_data[60]", "cmd_data[61]",
]
reason = "command bits 47:24 and 61:56, which no field of a header or lane beat uses"

[[allow]]
what = "unread_input"
names = [
    "ref_tdata[120]", "ref_tdata[121]", "ref_tdata[122]", "ref_tdata[123]",
    "ref_tdata[124]", "ref_tdata[125]", "ref_tdata[126]", "ref_tdata[127]",
]
reason = "bits 127:120 of a reference beat, which carry no sample"
