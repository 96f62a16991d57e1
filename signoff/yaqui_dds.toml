include = "signoff/yaqui_dds.limits.toml"
design = "design.json"

# the layout that the layout and timing checks read; "-D results=..." points them at
# another results folder while working
[vars]
results = "build/flow/results"

[files]
synth = "$results/synth.v"
odb = "$results/final.odb"
gds = "$results/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
# The controller's grid joins the block's m8 and m9 straps where they meet the die edge
# (specification, Power, clock and scan), so the drop is judged from one point on each strap
# end. scripts/check_power_sources.sh compares this block with the built grid.
# begin power sources (written by scripts/power_sources.tcl)
sources.VDD = [
  ["M8", 0.500, 7.020],
  ["M8", 228.460, 7.020],
  ["M8", 0.500, 13.500],
  ["M8", 228.460, 13.500],
  ["M8", 0.500, 19.980],
  ["M8", 228.460, 19.980],
  ["M8", 0.500, 26.460],
  ["M8", 228.460, 26.460],
  ["M8", 0.500, 32.940],
  ["M8", 228.460, 32.940],
  ["M8", 0.500, 39.420],
  ["M8", 228.460, 39.420],
  ["M8", 0.500, 45.900],
  ["M8", 228.460, 45.900],
  ["M8", 0.500, 52.380],
  ["M8", 228.460, 52.380],
  ["M8", 0.500, 58.860],
  ["M8", 228.460, 58.860],
  ["M8", 0.500, 65.340],
  ["M8", 228.460, 65.340],
  ["M8", 0.500, 71.820],
  ["M8", 228.460, 71.820],
  ["M8", 0.500, 78.300],
  ["M8", 228.460, 78.300],
  ["M8", 0.500, 84.780],
  ["M8", 228.460, 84.780],
  ["M8", 0.500, 91.260],
  ["M8", 228.460, 91.260],
  ["M8", 0.500, 97.740],
  ["M8", 228.460, 97.740],
  ["M8", 0.500, 104.220],
  ["M8", 228.460, 104.220],
  ["M8", 0.500, 110.700],
  ["M8", 228.460, 110.700],
  ["M9", 12.420, 0.500],
  ["M9", 23.220, 0.500],
  ["M9", 34.020, 0.500],
  ["M9", 44.820, 0.500],
  ["M9", 55.620, 0.500],
  ["M9", 66.420, 0.500],
  ["M9", 77.220, 0.500],
  ["M9", 88.020, 0.500],
  ["M9", 98.820, 0.500],
  ["M9", 109.620, 0.500],
  ["M9", 120.420, 0.500],
  ["M9", 131.220, 0.500],
  ["M9", 142.020, 0.500],
  ["M9", 152.820, 0.500],
  ["M9", 163.620, 0.500],
  ["M9", 174.420, 0.500],
  ["M9", 185.220, 0.500],
  ["M9", 196.020, 0.500],
  ["M9", 206.820, 0.500],
  ["M9", 217.620, 0.500],
  ["M9", 12.420, 113.980],
  ["M9", 23.220, 113.980],
  ["M9", 34.020, 113.980],
  ["M9", 44.820, 113.980],
  ["M9", 55.620, 113.980],
  ["M9", 66.420, 113.980],
  ["M9", 77.220, 113.980],
  ["M9", 88.020, 113.980],
  ["M9", 98.820, 113.980],
  ["M9", 109.620, 113.980],
  ["M9", 120.420, 113.980],
  ["M9", 131.220, 113.980],
  ["M9", 142.020, 113.980],
  ["M9", 152.820, 113.980],
  ["M9", 163.620, 113.980],
  ["M9", 174.420, 113.980],
  ["M9", 185.220, 113.980],
  ["M9", 196.020, 113.980],
  ["M9", 206.820, 113.980],
  ["M9", 217.620, 113.980],
]
sources.VSS = [
  ["M8", 0.500, 3.780],
  ["M8", 228.460, 3.780],
  ["M8", 0.500, 10.260],
  ["M8", 228.460, 10.260],
  ["M8", 0.500, 16.740],
  ["M8", 228.460, 16.740],
  ["M8", 0.500, 23.220],
  ["M8", 228.460, 23.220],
  ["M8", 0.500, 29.700],
  ["M8", 228.460, 29.700],
  ["M8", 0.500, 36.180],
  ["M8", 228.460, 36.180],
  ["M8", 0.500, 42.660],
  ["M8", 228.460, 42.660],
  ["M8", 0.500, 49.140],
  ["M8", 228.460, 49.140],
  ["M8", 0.500, 55.620],
  ["M8", 228.460, 55.620],
  ["M8", 0.500, 62.100],
  ["M8", 228.460, 62.100],
  ["M8", 0.500, 68.580],
  ["M8", 228.460, 68.580],
  ["M8", 0.500, 75.060],
  ["M8", 228.460, 75.060],
  ["M8", 0.500, 81.540],
  ["M8", 228.460, 81.540],
  ["M8", 0.500, 88.020],
  ["M8", 228.460, 88.020],
  ["M8", 0.500, 94.500],
  ["M8", 228.460, 94.500],
  ["M8", 0.500, 100.980],
  ["M8", 228.460, 100.980],
  ["M8", 0.500, 107.460],
  ["M8", 228.460, 107.460],
  ["M9", 7.020, 0.500],
  ["M9", 17.820, 0.500],
  ["M9", 28.620, 0.500],
  ["M9", 39.420, 0.500],
  ["M9", 50.220, 0.500],
  ["M9", 61.020, 0.500],
  ["M9", 71.820, 0.500],
  ["M9", 82.620, 0.500],
  ["M9", 93.420, 0.500],
  ["M9", 104.220, 0.500],
  ["M9", 115.020, 0.500],
  ["M9", 125.820, 0.500],
  ["M9", 136.620, 0.500],
  ["M9", 147.420, 0.500],
  ["M9", 158.220, 0.500],
  ["M9", 169.020, 0.500],
  ["M9", 179.820, 0.500],
  ["M9", 190.620, 0.500],
  ["M9", 201.420, 0.500],
  ["M9", 212.220, 0.500],
  ["M9", 223.020, 0.500],
  ["M9", 7.020, 113.980],
  ["M9", 17.820, 113.980],
  ["M9", 28.620, 113.980],
  ["M9", 39.420, 113.980],
  ["M9", 50.220, 113.980],
  ["M9", 61.020, 113.980],
  ["M9", 71.820, 113.980],
  ["M9", 82.620, 113.980],
  ["M9", 93.420, 113.980],
  ["M9", 104.220, 113.980],
  ["M9", 115.020, 113.980],
  ["M9", 125.820, 113.980],
  ["M9", 136.620, 113.980],
  ["M9", 147.420, 113.980],
  ["M9", 158.220, 113.980],
  ["M9", 169.020, 113.980],
  ["M9", 179.820, 113.980],
  ["M9", 190.620, 113.980],
  ["M9", 201.420, 113.980],
  ["M9", 212.220, 113.980],
  ["M9", 223.020, 113.980],
]
# end power sources

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the asynchronous reset; it reaches only the clear and set pins of the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives every region reset from rst_n directly, so reset is not synchronized in shift"

[[allow]]
what = "unread_input"
names = ["cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]"]
reason = "bits 55 to 52 of a command word belong to no field of any opcode"
