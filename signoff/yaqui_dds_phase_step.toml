include = "signoff/yaqui_dds.limits.toml"
design = "eco/phase_step/design.json"

# the layout that the layout and timing checks read; "-D results=..." points them at
# another results folder while working
[vars]
results = "build/eco/phase_step/flow/results"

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

# Four of these channels sit on one controller. The goal is release 1.1's, on the sustained workload.
[[goal]]
figure = "power_mw"
max = 50.2

[power]
workload = "test=workload"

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
