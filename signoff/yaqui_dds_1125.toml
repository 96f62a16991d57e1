# the 1.125 GHz grade: the same layout as yaqui_dds.toml, judged at 888 ps
include = "signoff/yaqui_dds_1125.limits.toml"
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
sdc = ["flow/constraints/func_1125.sdc"]

# scan shift runs at 100 MHz in both grades, so both read one shift file
[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL declares the ports and ties scan_out low"

# the 1.0625 GHz grade's 50.2 mW at the same energy a cycle, with the 7.2 mW SRAM allowance and
# 0.66 mW of leakage held fixed: (50.2 - 7.86) x 941 / 888.9 + 7.86
[[goal]]
figure = "power_mw"
max = 52.7

[power]
# the sustained workload with the bench's clock at this grade's 888 ps
workload = "test=workload +period_ns=0.888"
# The controller's grid joins the block's m8 and m9 straps where they meet the die edge
# (specification, Power grid), so the drop is judged from one point on each strap end.
# scripts/check_power_sources.sh compares this block with the floorplan's grid.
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
  ["M9", 9.180, 0.500],
  ["M9", 15.660, 0.500],
  ["M9", 22.140, 0.500],
  ["M9", 28.620, 0.500],
  ["M9", 35.100, 0.500],
  ["M9", 41.580, 0.500],
  ["M9", 48.060, 0.500],
  ["M9", 54.540, 0.500],
  ["M9", 61.020, 0.500],
  ["M9", 67.500, 0.500],
  ["M9", 73.980, 0.500],
  ["M9", 80.460, 0.500],
  ["M9", 86.940, 0.500],
  ["M9", 93.420, 0.500],
  ["M9", 99.900, 0.500],
  ["M9", 106.380, 0.500],
  ["M9", 112.860, 0.500],
  ["M9", 119.340, 0.500],
  ["M9", 125.820, 0.500],
  ["M9", 132.300, 0.500],
  ["M9", 138.780, 0.500],
  ["M9", 145.260, 0.500],
  ["M9", 151.740, 0.500],
  ["M9", 158.220, 0.500],
  ["M9", 164.700, 0.500],
  ["M9", 171.180, 0.500],
  ["M9", 177.660, 0.500],
  ["M9", 184.140, 0.500],
  ["M9", 190.620, 0.500],
  ["M9", 197.100, 0.500],
  ["M9", 203.580, 0.500],
  ["M9", 210.060, 0.500],
  ["M9", 216.540, 0.500],
  ["M9", 223.020, 0.500],
  ["M9", 9.180, 113.980],
  ["M9", 15.660, 113.980],
  ["M9", 22.140, 113.980],
  ["M9", 28.620, 113.980],
  ["M9", 35.100, 113.980],
  ["M9", 41.580, 113.980],
  ["M9", 48.060, 113.980],
  ["M9", 54.540, 113.980],
  ["M9", 61.020, 113.980],
  ["M9", 67.500, 113.980],
  ["M9", 73.980, 113.980],
  ["M9", 80.460, 113.980],
  ["M9", 86.940, 113.980],
  ["M9", 93.420, 113.980],
  ["M9", 99.900, 113.980],
  ["M9", 106.380, 113.980],
  ["M9", 112.860, 113.980],
  ["M9", 119.340, 113.980],
  ["M9", 125.820, 113.980],
  ["M9", 132.300, 113.980],
  ["M9", 138.780, 113.980],
  ["M9", 145.260, 113.980],
  ["M9", 151.740, 113.980],
  ["M9", 158.220, 113.980],
  ["M9", 164.700, 113.980],
  ["M9", 171.180, 113.980],
  ["M9", 177.660, 113.980],
  ["M9", 184.140, 113.980],
  ["M9", 190.620, 113.980],
  ["M9", 197.100, 113.980],
  ["M9", 203.580, 113.980],
  ["M9", 210.060, 113.980],
  ["M9", 216.540, 113.980],
  ["M9", 223.020, 113.980],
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
  ["M9", 5.940, 0.500],
  ["M9", 12.420, 0.500],
  ["M9", 18.900, 0.500],
  ["M9", 25.380, 0.500],
  ["M9", 31.860, 0.500],
  ["M9", 38.340, 0.500],
  ["M9", 44.820, 0.500],
  ["M9", 51.300, 0.500],
  ["M9", 57.780, 0.500],
  ["M9", 64.260, 0.500],
  ["M9", 70.740, 0.500],
  ["M9", 77.220, 0.500],
  ["M9", 83.700, 0.500],
  ["M9", 90.180, 0.500],
  ["M9", 96.660, 0.500],
  ["M9", 103.140, 0.500],
  ["M9", 109.620, 0.500],
  ["M9", 116.100, 0.500],
  ["M9", 122.580, 0.500],
  ["M9", 129.060, 0.500],
  ["M9", 135.540, 0.500],
  ["M9", 142.020, 0.500],
  ["M9", 148.500, 0.500],
  ["M9", 154.980, 0.500],
  ["M9", 161.460, 0.500],
  ["M9", 167.940, 0.500],
  ["M9", 174.420, 0.500],
  ["M9", 180.900, 0.500],
  ["M9", 187.380, 0.500],
  ["M9", 193.860, 0.500],
  ["M9", 200.340, 0.500],
  ["M9", 206.820, 0.500],
  ["M9", 213.300, 0.500],
  ["M9", 219.780, 0.500],
  ["M9", 5.940, 113.980],
  ["M9", 12.420, 113.980],
  ["M9", 18.900, 113.980],
  ["M9", 25.380, 113.980],
  ["M9", 31.860, 113.980],
  ["M9", 38.340, 113.980],
  ["M9", 44.820, 113.980],
  ["M9", 51.300, 113.980],
  ["M9", 57.780, 113.980],
  ["M9", 64.260, 113.980],
  ["M9", 70.740, 113.980],
  ["M9", 77.220, 113.980],
  ["M9", 83.700, 113.980],
  ["M9", 90.180, 113.980],
  ["M9", 96.660, 113.980],
  ["M9", 103.140, 113.980],
  ["M9", 109.620, 113.980],
  ["M9", 116.100, 113.980],
  ["M9", 122.580, 113.980],
  ["M9", 129.060, 113.980],
  ["M9", 135.540, 113.980],
  ["M9", 142.020, 113.980],
  ["M9", 148.500, 113.980],
  ["M9", 154.980, 113.980],
  ["M9", 161.460, 113.980],
  ["M9", 167.940, 113.980],
  ["M9", 174.420, 113.980],
  ["M9", 180.900, 113.980],
  ["M9", 187.380, 113.980],
  ["M9", 193.860, 113.980],
  ["M9", 200.340, 113.980],
  ["M9", 206.820, 113.980],
  ["M9", 213.300, 113.980],
  ["M9", 219.780, 113.980],
]
# end power sources

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the asynchronous reset; it reaches only the clear and set pins of the two-flop synchronizer, whose output gates the cmd_ready, dac_valid, gate_active and gate_frame ports and enters the reset pipeline, and is the enable or data of no other register"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives every region reset from rst_n directly, so reset is not synchronized in shift"

[[allow]]
what = "unread_input"
names = ["cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]"]
reason = "bits 55 to 52 of a command word belong to no field of any opcode"
