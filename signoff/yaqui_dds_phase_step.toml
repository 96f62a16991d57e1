include = "signoff/yaqui_dds.limits.toml"
design = "eco/phase_step/design.json"

# The ECO's netlist keeps release 1.1's structure while the reference is a new synthesis of the
# patched RTL, so the L1 square registers take longer to prove than in release 1.1's own check.
patience = 4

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

# The edits add 1,186 cells (the command unit's new cones, the step decode and four pre-adds)
# and repair about 20 buffers; the room left in the core bounds the rest.
[[goal]]
figure = "cells_added"
max = 1300

# Release 1.2 is release 1.1's final layout changed by flow/eco_phase_step.tcl. Only the cells
# that the ECO removes, and any old cell that its repair sized and legalization moved, may differ
# from the start.
[frozen]
start = "build/flow/results/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the old pre-add of each lane and the command unit's old cones behind the retire condition are removed, since the new pre-add and the copied cones replace them"
except = [
# begin removed and moved cells (written by flow/eco_phase_step.py --frozen)
  "g_lane[0].u_lane.cell_10731",
  "g_lane[0].u_lane.cell_10732",
  "g_lane[0].u_lane.cell_10733",
  "g_lane[0].u_lane.cell_10734",
  "g_lane[0].u_lane.cell_10735",
  "g_lane[0].u_lane.cell_10736",
  "g_lane[0].u_lane.cell_7244",
  "g_lane[0].u_lane.cell_7245",
  "g_lane[0].u_lane.cell_7246",
  "g_lane[0].u_lane.cell_7247",
  "g_lane[0].u_lane.cell_7248",
  "g_lane[0].u_lane.cell_7249",
  "g_lane[0].u_lane.cell_7250",
  "g_lane[0].u_lane.cell_7251",
  "g_lane[0].u_lane.cell_7252",
  "g_lane[0].u_lane.cell_7253",
  "g_lane[0].u_lane.cell_7254",
  "g_lane[0].u_lane.cell_7255",
  "g_lane[0].u_lane.cell_7256",
  "g_lane[0].u_lane.cell_7257",
  "g_lane[0].u_lane.cell_7258",
  "g_lane[0].u_lane.cell_7259",
  "g_lane[0].u_lane.cell_7260",
  "g_lane[0].u_lane.cell_7261",
  "g_lane[0].u_lane.cell_7262",
  "g_lane[0].u_lane.cell_7263",
  "g_lane[0].u_lane.cell_7264",
  "g_lane[0].u_lane.cell_7265",
  "g_lane[0].u_lane.cell_7266",
  "g_lane[0].u_lane.cell_7267",
  "g_lane[0].u_lane.cell_7268",
  "g_lane[0].u_lane.cell_7269",
  "g_lane[0].u_lane.cell_7270",
  "g_lane[0].u_lane.cell_7271",
  "g_lane[0].u_lane.cell_7272",
  "g_lane[0].u_lane.cell_7273",
  "g_lane[0].u_lane.cell_7274",
  "g_lane[0].u_lane.cell_7275",
  "g_lane[0].u_lane.cell_7276",
  "g_lane[0].u_lane.cell_7277",
  "g_lane[0].u_lane.cell_7278",
  "g_lane[0].u_lane.cell_7279",
  "g_lane[0].u_lane.cell_7280",
  "g_lane[0].u_lane.cell_7281",
  "g_lane[0].u_lane.cell_7282",
  "g_lane[0].u_lane.cell_7283",
  "g_lane[0].u_lane.cell_7284",
  "g_lane[0].u_lane.cell_7285",
  "g_lane[0].u_lane.cell_7286",
  "g_lane[0].u_lane.cell_7287",
  "g_lane[0].u_lane.cell_7288",
  "g_lane[0].u_lane.cell_7289",
  "g_lane[0].u_lane.cell_7290",
  "g_lane[0].u_lane.cell_7291",
  "g_lane[0].u_lane.cell_7292",
  "g_lane[0].u_lane.cell_7293",
  "g_lane[0].u_lane.cell_7294",
  "g_lane[0].u_lane.cell_7295",
  "g_lane[0].u_lane.cell_7296",
  "g_lane[0].u_lane.cell_7297",
  "g_lane[0].u_lane.cell_7298",
  "g_lane[0].u_lane.cell_7299",
  "g_lane[0].u_lane.cell_7300",
  "g_lane[0].u_lane.cell_7301",
  "g_lane[0].u_lane.cell_7302",
  "g_lane[0].u_lane.cell_7303",
  "g_lane[0].u_lane.cell_7304",
  "g_lane[0].u_lane.cell_7305",
  "g_lane[0].u_lane.cell_7306",
  "g_lane[0].u_lane.cell_7307",
  "g_lane[0].u_lane.cell_7308",
  "g_lane[0].u_lane.cell_7309",
  "g_lane[0].u_lane.cell_7310",
  "g_lane[0].u_lane.cell_7311",
  "g_lane[0].u_lane.cell_7312",
  "g_lane[0].u_lane.cell_7313",
  "g_lane[0].u_lane.cell_7314",
  "g_lane[0].u_lane.cell_7315",
  "g_lane[0].u_lane.cell_7316",
  "g_lane[0].u_lane.cell_7317",
  "g_lane[0].u_lane.cell_7318",
  "g_lane[0].u_lane.cell_7319",
  "g_lane[0].u_lane.cell_7320",
  "g_lane[0].u_lane.cell_7321",
  "g_lane[0].u_lane.cell_7322",
  "g_lane[0].u_lane.cell_7323",
  "g_lane[0].u_lane.cell_7324",
  "g_lane[0].u_lane.cell_7325",
  "g_lane[0].u_lane.cell_7326",
  "g_lane[0].u_lane.cell_7327",
  "g_lane[0].u_lane.cell_7328",
  "g_lane[0].u_lane.cell_7329",
  "g_lane[0].u_lane.cell_7330",
  "g_lane[0].u_lane.cell_7331",
  "g_lane[0].u_lane.cell_7332",
  "g_lane[0].u_lane.cell_7333",
  "g_lane[0].u_lane.cell_7334",
  "g_lane[0].u_lane.cell_7335",
  "g_lane[0].u_lane.cell_7336",
  "g_lane[0].u_lane.cell_7337",
  "g_lane[0].u_lane.cell_7338",
  "g_lane[0].u_lane.cell_7339",
  "g_lane[0].u_lane.cell_7340",
  "g_lane[0].u_lane.cell_7341",
  "g_lane[0].u_lane.cell_7342",
  "g_lane[0].u_lane.cell_7343",
  "g_lane[0].u_lane.cell_7344",
  "g_lane[0].u_lane.cell_7346",
  "g_lane[0].u_lane.cell_7347",
  "g_lane[0].u_lane.cell_7348",
  "g_lane[0].u_lane.cell_7349",
  "g_lane[0].u_lane.cell_7350",
  "g_lane[0].u_lane.cell_7351",
  "g_lane[0].u_lane.cell_7352",
  "g_lane[0].u_lane.cell_7353",
  "g_lane[0].u_lane.cell_7354",
  "g_lane[0].u_lane.cell_7355",
  "g_lane[0].u_lane.cell_7357",
  "g_lane[0].u_lane.cell_7358",
  "g_lane[0].u_lane.cell_7359",
  "g_lane[0].u_lane.cell_7361",
  "g_lane[0].u_lane.cell_7362",
  "g_lane[0].u_lane.cell_7363",
  "g_lane[0].u_lane.cell_7364",
  "g_lane[0].u_lane.cell_7365",
  "g_lane[0].u_lane.cell_7366",
  "g_lane[0].u_lane.cell_7367",
  "g_lane[0].u_lane.cell_7368",
  "g_lane[0].u_lane.cell_7369",
  "g_lane[0].u_lane.cell_7370",
  "g_lane[0].u_lane.cell_7371",
  "g_lane[0].u_lane.cell_7372",
  "g_lane[0].u_lane.cell_7373",
  "g_lane[0].u_lane.cell_7374",
  "g_lane[0].u_lane.cell_7375",
  "g_lane[0].u_lane.cell_7376",
  "g_lane[0].u_lane.cell_7377",
  "g_lane[0].u_lane.cell_7378",
  "g_lane[0].u_lane.cell_7379",
  "g_lane[0].u_lane.cell_7380",
  "g_lane[0].u_lane.cell_7381",
  "g_lane[0].u_lane.cell_7382",
  "g_lane[0].u_lane.cell_7383",
  "g_lane[0].u_lane.cell_7384",
  "g_lane[0].u_lane.cell_7385",
  "g_lane[0].u_lane.cell_7386",
  "g_lane[0].u_lane.cell_7387",
  "g_lane[0].u_lane.cell_7388",
  "g_lane[0].u_lane.cell_7389",
  "g_lane[0].u_lane.cell_7390",
  "g_lane[0].u_lane.cell_7391",
  "g_lane[0].u_lane.cell_7392",
  "g_lane[0].u_lane.cell_7393",
  "g_lane[0].u_lane.cell_7394",
  "g_lane[0].u_lane.cell_7395",
  "g_lane[0].u_lane.cell_7396",
  "g_lane[0].u_lane.cell_7397",
  "g_lane[0].u_lane.cell_7398",
  "g_lane[0].u_lane.cell_7399",
  "g_lane[0].u_lane.cell_7400",
  "g_lane[0].u_lane.cell_7401",
  "g_lane[0].u_lane.cell_7402",
  "g_lane[0].u_lane.cell_7403",
  "g_lane[0].u_lane.cell_7404",
  "g_lane[0].u_lane.cell_7405",
  "g_lane[0].u_lane.cell_7406",
  "g_lane[0].u_lane.cell_7407",
  "g_lane[0].u_lane.cell_7408",
  "g_lane[0].u_lane.cell_7409",
  "g_lane[0].u_lane.cell_7410",
  "g_lane[0].u_lane.cell_7411",
  "g_lane[0].u_lane.cell_7412",
  "g_lane[0].u_lane.cell_7413",
  "g_lane[0].u_lane.cell_7414",
  "g_lane[0].u_lane.cell_7415",
  "g_lane[0].u_lane.cell_7416",
  "g_lane[0].u_lane.cell_7418",
  "g_lane[0].u_lane.cell_7419",
  "g_lane[0].u_lane.cell_7420",
  "g_lane[0].u_lane.cell_7421",
  "g_lane[1].u_lane.cell_10709",
  "g_lane[1].u_lane.cell_10710",
  "g_lane[1].u_lane.cell_10711",
  "g_lane[1].u_lane.cell_10712",
  "g_lane[1].u_lane.cell_10713",
  "g_lane[1].u_lane.cell_7231",
  "g_lane[1].u_lane.cell_7232",
  "g_lane[1].u_lane.cell_7233",
  "g_lane[1].u_lane.cell_7234",
  "g_lane[1].u_lane.cell_7235",
  "g_lane[1].u_lane.cell_7236",
  "g_lane[1].u_lane.cell_7237",
  "g_lane[1].u_lane.cell_7238",
  "g_lane[1].u_lane.cell_7239",
  "g_lane[1].u_lane.cell_7240",
  "g_lane[1].u_lane.cell_7241",
  "g_lane[1].u_lane.cell_7242",
  "g_lane[1].u_lane.cell_7243",
  "g_lane[1].u_lane.cell_7244",
  "g_lane[1].u_lane.cell_7245",
  "g_lane[1].u_lane.cell_7246",
  "g_lane[1].u_lane.cell_7247",
  "g_lane[1].u_lane.cell_7248",
  "g_lane[1].u_lane.cell_7249",
  "g_lane[1].u_lane.cell_7250",
  "g_lane[1].u_lane.cell_7251",
  "g_lane[1].u_lane.cell_7252",
  "g_lane[1].u_lane.cell_7253",
  "g_lane[1].u_lane.cell_7254",
  "g_lane[1].u_lane.cell_7255",
  "g_lane[1].u_lane.cell_7256",
  "g_lane[1].u_lane.cell_7257",
  "g_lane[1].u_lane.cell_7258",
  "g_lane[1].u_lane.cell_7259",
  "g_lane[1].u_lane.cell_7260",
  "g_lane[1].u_lane.cell_7261",
  "g_lane[1].u_lane.cell_7262",
  "g_lane[1].u_lane.cell_7263",
  "g_lane[1].u_lane.cell_7264",
  "g_lane[1].u_lane.cell_7265",
  "g_lane[1].u_lane.cell_7266",
  "g_lane[1].u_lane.cell_7267",
  "g_lane[1].u_lane.cell_7268",
  "g_lane[1].u_lane.cell_7269",
  "g_lane[1].u_lane.cell_7270",
  "g_lane[1].u_lane.cell_7271",
  "g_lane[1].u_lane.cell_7272",
  "g_lane[1].u_lane.cell_7273",
  "g_lane[1].u_lane.cell_7274",
  "g_lane[1].u_lane.cell_7275",
  "g_lane[1].u_lane.cell_7276",
  "g_lane[1].u_lane.cell_7277",
  "g_lane[1].u_lane.cell_7278",
  "g_lane[1].u_lane.cell_7279",
  "g_lane[1].u_lane.cell_7280",
  "g_lane[1].u_lane.cell_7281",
  "g_lane[1].u_lane.cell_7282",
  "g_lane[1].u_lane.cell_7283",
  "g_lane[1].u_lane.cell_7284",
  "g_lane[1].u_lane.cell_7285",
  "g_lane[1].u_lane.cell_7286",
  "g_lane[1].u_lane.cell_7287",
  "g_lane[1].u_lane.cell_7288",
  "g_lane[1].u_lane.cell_7289",
  "g_lane[1].u_lane.cell_7290",
  "g_lane[1].u_lane.cell_7291",
  "g_lane[1].u_lane.cell_7292",
  "g_lane[1].u_lane.cell_7293",
  "g_lane[1].u_lane.cell_7294",
  "g_lane[1].u_lane.cell_7295",
  "g_lane[1].u_lane.cell_7296",
  "g_lane[1].u_lane.cell_7297",
  "g_lane[1].u_lane.cell_7298",
  "g_lane[1].u_lane.cell_7299",
  "g_lane[1].u_lane.cell_7300",
  "g_lane[1].u_lane.cell_7301",
  "g_lane[1].u_lane.cell_7302",
  "g_lane[1].u_lane.cell_7303",
  "g_lane[1].u_lane.cell_7304",
  "g_lane[1].u_lane.cell_7306",
  "g_lane[1].u_lane.cell_7307",
  "g_lane[1].u_lane.cell_7308",
  "g_lane[1].u_lane.cell_7309",
  "g_lane[1].u_lane.cell_7310",
  "g_lane[1].u_lane.cell_7311",
  "g_lane[1].u_lane.cell_7312",
  "g_lane[1].u_lane.cell_7313",
  "g_lane[1].u_lane.cell_7314",
  "g_lane[1].u_lane.cell_7315",
  "g_lane[1].u_lane.cell_7316",
  "g_lane[1].u_lane.cell_7317",
  "g_lane[1].u_lane.cell_7318",
  "g_lane[1].u_lane.cell_7319",
  "g_lane[1].u_lane.cell_7320",
  "g_lane[1].u_lane.cell_7321",
  "g_lane[1].u_lane.cell_7322",
  "g_lane[1].u_lane.cell_7323",
  "g_lane[1].u_lane.cell_7324",
  "g_lane[1].u_lane.cell_7325",
  "g_lane[1].u_lane.cell_7326",
  "g_lane[1].u_lane.cell_7327",
  "g_lane[1].u_lane.cell_7328",
  "g_lane[1].u_lane.cell_7329",
  "g_lane[1].u_lane.cell_7330",
  "g_lane[1].u_lane.cell_7331",
  "g_lane[1].u_lane.cell_7332",
  "g_lane[1].u_lane.cell_7333",
  "g_lane[1].u_lane.cell_7334",
  "g_lane[1].u_lane.cell_7335",
  "g_lane[1].u_lane.cell_7336",
  "g_lane[1].u_lane.cell_7337",
  "g_lane[1].u_lane.cell_7338",
  "g_lane[1].u_lane.cell_7339",
  "g_lane[1].u_lane.cell_7340",
  "g_lane[1].u_lane.cell_7341",
  "g_lane[1].u_lane.cell_7342",
  "g_lane[1].u_lane.cell_7343",
  "g_lane[1].u_lane.cell_7344",
  "g_lane[1].u_lane.cell_7345",
  "g_lane[1].u_lane.cell_7346",
  "g_lane[1].u_lane.cell_7347",
  "g_lane[1].u_lane.cell_7348",
  "g_lane[1].u_lane.cell_7349",
  "g_lane[1].u_lane.cell_7350",
  "g_lane[1].u_lane.cell_7351",
  "g_lane[1].u_lane.cell_7352",
  "g_lane[1].u_lane.cell_7353",
  "g_lane[1].u_lane.cell_7354",
  "g_lane[1].u_lane.cell_7355",
  "g_lane[1].u_lane.cell_7356",
  "g_lane[1].u_lane.cell_7357",
  "g_lane[1].u_lane.cell_7358",
  "g_lane[1].u_lane.cell_7359",
  "g_lane[1].u_lane.cell_7360",
  "g_lane[1].u_lane.cell_7361",
  "g_lane[1].u_lane.cell_7362",
  "g_lane[1].u_lane.cell_7363",
  "g_lane[1].u_lane.cell_7364",
  "g_lane[1].u_lane.cell_7365",
  "g_lane[1].u_lane.cell_7366",
  "g_lane[1].u_lane.cell_7367",
  "g_lane[1].u_lane.cell_7368",
  "g_lane[1].u_lane.cell_7369",
  "g_lane[1].u_lane.cell_7370",
  "g_lane[1].u_lane.cell_7371",
  "g_lane[1].u_lane.cell_7372",
  "g_lane[1].u_lane.cell_7373",
  "g_lane[1].u_lane.cell_7374",
  "g_lane[1].u_lane.cell_7375",
  "g_lane[1].u_lane.cell_7376",
  "g_lane[1].u_lane.cell_7377",
  "g_lane[1].u_lane.cell_7378",
  "g_lane[1].u_lane.cell_7379",
  "g_lane[1].u_lane.cell_7380",
  "g_lane[1].u_lane.cell_7381",
  "g_lane[1].u_lane.cell_7382",
  "g_lane[1].u_lane.cell_7383",
  "g_lane[1].u_lane.cell_7384",
  "g_lane[1].u_lane.cell_7385",
  "g_lane[1].u_lane.cell_7386",
  "g_lane[1].u_lane.cell_7387",
  "g_lane[1].u_lane.cell_7388",
  "g_lane[1].u_lane.cell_7389",
  "g_lane[1].u_lane.cell_7390",
  "g_lane[1].u_lane.cell_7391",
  "g_lane[1].u_lane.cell_7392",
  "g_lane[1].u_lane.cell_7393",
  "g_lane[1].u_lane.cell_7394",
  "g_lane[1].u_lane.cell_7395",
  "g_lane[1].u_lane.cell_7396",
  "g_lane[1].u_lane.cell_7397",
  "g_lane[1].u_lane.cell_7398",
  "g_lane[1].u_lane.cell_7399",
  "g_lane[1].u_lane.cell_7400",
  "g_lane[1].u_lane.cell_7401",
  "g_lane[1].u_lane.cell_7402",
  "g_lane[1].u_lane.cell_7403",
  "g_lane[1].u_lane.cell_7404",
  "g_lane[1].u_lane.cell_7405",
  "g_lane[1].u_lane.cell_7406",
  "g_lane[1].u_lane.cell_7407",
  "g_lane[1].u_lane.cell_7408",
  "g_lane[1].u_lane.cell_7409",
  "g_lane[1].u_lane.cell_7410",
  "g_lane[1].u_lane.cell_7412",
  "g_lane[1].u_lane.cell_7413",
  "g_lane[1].u_lane.cell_7414",
  "g_lane[1].u_lane.cell_7415",
  "g_lane[2].u_lane.cell_10709",
  "g_lane[2].u_lane.cell_10710",
  "g_lane[2].u_lane.cell_10711",
  "g_lane[2].u_lane.cell_10712",
  "g_lane[2].u_lane.cell_10713",
  "g_lane[2].u_lane.cell_7231",
  "g_lane[2].u_lane.cell_7232",
  "g_lane[2].u_lane.cell_7233",
  "g_lane[2].u_lane.cell_7234",
  "g_lane[2].u_lane.cell_7235",
  "g_lane[2].u_lane.cell_7236",
  "g_lane[2].u_lane.cell_7237",
  "g_lane[2].u_lane.cell_7238",
  "g_lane[2].u_lane.cell_7239",
  "g_lane[2].u_lane.cell_7240",
  "g_lane[2].u_lane.cell_7241",
  "g_lane[2].u_lane.cell_7242",
  "g_lane[2].u_lane.cell_7243",
  "g_lane[2].u_lane.cell_7244",
  "g_lane[2].u_lane.cell_7245",
  "g_lane[2].u_lane.cell_7246",
  "g_lane[2].u_lane.cell_7247",
  "g_lane[2].u_lane.cell_7248",
  "g_lane[2].u_lane.cell_7249",
  "g_lane[2].u_lane.cell_7250",
  "g_lane[2].u_lane.cell_7251",
  "g_lane[2].u_lane.cell_7252",
  "g_lane[2].u_lane.cell_7253",
  "g_lane[2].u_lane.cell_7254",
  "g_lane[2].u_lane.cell_7255",
  "g_lane[2].u_lane.cell_7256",
  "g_lane[2].u_lane.cell_7257",
  "g_lane[2].u_lane.cell_7258",
  "g_lane[2].u_lane.cell_7259",
  "g_lane[2].u_lane.cell_7260",
  "g_lane[2].u_lane.cell_7261",
  "g_lane[2].u_lane.cell_7262",
  "g_lane[2].u_lane.cell_7263",
  "g_lane[2].u_lane.cell_7264",
  "g_lane[2].u_lane.cell_7265",
  "g_lane[2].u_lane.cell_7266",
  "g_lane[2].u_lane.cell_7267",
  "g_lane[2].u_lane.cell_7268",
  "g_lane[2].u_lane.cell_7269",
  "g_lane[2].u_lane.cell_7270",
  "g_lane[2].u_lane.cell_7271",
  "g_lane[2].u_lane.cell_7272",
  "g_lane[2].u_lane.cell_7273",
  "g_lane[2].u_lane.cell_7274",
  "g_lane[2].u_lane.cell_7275",
  "g_lane[2].u_lane.cell_7276",
  "g_lane[2].u_lane.cell_7277",
  "g_lane[2].u_lane.cell_7278",
  "g_lane[2].u_lane.cell_7279",
  "g_lane[2].u_lane.cell_7280",
  "g_lane[2].u_lane.cell_7281",
  "g_lane[2].u_lane.cell_7282",
  "g_lane[2].u_lane.cell_7283",
  "g_lane[2].u_lane.cell_7284",
  "g_lane[2].u_lane.cell_7285",
  "g_lane[2].u_lane.cell_7286",
  "g_lane[2].u_lane.cell_7287",
  "g_lane[2].u_lane.cell_7288",
  "g_lane[2].u_lane.cell_7289",
  "g_lane[2].u_lane.cell_7290",
  "g_lane[2].u_lane.cell_7291",
  "g_lane[2].u_lane.cell_7292",
  "g_lane[2].u_lane.cell_7293",
  "g_lane[2].u_lane.cell_7294",
  "g_lane[2].u_lane.cell_7295",
  "g_lane[2].u_lane.cell_7296",
  "g_lane[2].u_lane.cell_7297",
  "g_lane[2].u_lane.cell_7298",
  "g_lane[2].u_lane.cell_7299",
  "g_lane[2].u_lane.cell_7300",
  "g_lane[2].u_lane.cell_7301",
  "g_lane[2].u_lane.cell_7302",
  "g_lane[2].u_lane.cell_7303",
  "g_lane[2].u_lane.cell_7304",
  "g_lane[2].u_lane.cell_7306",
  "g_lane[2].u_lane.cell_7307",
  "g_lane[2].u_lane.cell_7308",
  "g_lane[2].u_lane.cell_7309",
  "g_lane[2].u_lane.cell_7310",
  "g_lane[2].u_lane.cell_7311",
  "g_lane[2].u_lane.cell_7312",
  "g_lane[2].u_lane.cell_7313",
  "g_lane[2].u_lane.cell_7314",
  "g_lane[2].u_lane.cell_7315",
  "g_lane[2].u_lane.cell_7316",
  "g_lane[2].u_lane.cell_7317",
  "g_lane[2].u_lane.cell_7318",
  "g_lane[2].u_lane.cell_7319",
  "g_lane[2].u_lane.cell_7320",
  "g_lane[2].u_lane.cell_7321",
  "g_lane[2].u_lane.cell_7322",
  "g_lane[2].u_lane.cell_7323",
  "g_lane[2].u_lane.cell_7324",
  "g_lane[2].u_lane.cell_7325",
  "g_lane[2].u_lane.cell_7326",
  "g_lane[2].u_lane.cell_7327",
  "g_lane[2].u_lane.cell_7328",
  "g_lane[2].u_lane.cell_7329",
  "g_lane[2].u_lane.cell_7330",
  "g_lane[2].u_lane.cell_7331",
  "g_lane[2].u_lane.cell_7332",
  "g_lane[2].u_lane.cell_7333",
  "g_lane[2].u_lane.cell_7334",
  "g_lane[2].u_lane.cell_7335",
  "g_lane[2].u_lane.cell_7336",
  "g_lane[2].u_lane.cell_7337",
  "g_lane[2].u_lane.cell_7338",
  "g_lane[2].u_lane.cell_7339",
  "g_lane[2].u_lane.cell_7340",
  "g_lane[2].u_lane.cell_7341",
  "g_lane[2].u_lane.cell_7342",
  "g_lane[2].u_lane.cell_7343",
  "g_lane[2].u_lane.cell_7344",
  "g_lane[2].u_lane.cell_7345",
  "g_lane[2].u_lane.cell_7346",
  "g_lane[2].u_lane.cell_7347",
  "g_lane[2].u_lane.cell_7348",
  "g_lane[2].u_lane.cell_7349",
  "g_lane[2].u_lane.cell_7350",
  "g_lane[2].u_lane.cell_7351",
  "g_lane[2].u_lane.cell_7352",
  "g_lane[2].u_lane.cell_7353",
  "g_lane[2].u_lane.cell_7354",
  "g_lane[2].u_lane.cell_7355",
  "g_lane[2].u_lane.cell_7356",
  "g_lane[2].u_lane.cell_7357",
  "g_lane[2].u_lane.cell_7358",
  "g_lane[2].u_lane.cell_7359",
  "g_lane[2].u_lane.cell_7360",
  "g_lane[2].u_lane.cell_7361",
  "g_lane[2].u_lane.cell_7362",
  "g_lane[2].u_lane.cell_7363",
  "g_lane[2].u_lane.cell_7364",
  "g_lane[2].u_lane.cell_7365",
  "g_lane[2].u_lane.cell_7366",
  "g_lane[2].u_lane.cell_7367",
  "g_lane[2].u_lane.cell_7368",
  "g_lane[2].u_lane.cell_7369",
  "g_lane[2].u_lane.cell_7370",
  "g_lane[2].u_lane.cell_7371",
  "g_lane[2].u_lane.cell_7372",
  "g_lane[2].u_lane.cell_7373",
  "g_lane[2].u_lane.cell_7374",
  "g_lane[2].u_lane.cell_7375",
  "g_lane[2].u_lane.cell_7376",
  "g_lane[2].u_lane.cell_7377",
  "g_lane[2].u_lane.cell_7378",
  "g_lane[2].u_lane.cell_7379",
  "g_lane[2].u_lane.cell_7380",
  "g_lane[2].u_lane.cell_7381",
  "g_lane[2].u_lane.cell_7382",
  "g_lane[2].u_lane.cell_7383",
  "g_lane[2].u_lane.cell_7384",
  "g_lane[2].u_lane.cell_7385",
  "g_lane[2].u_lane.cell_7386",
  "g_lane[2].u_lane.cell_7387",
  "g_lane[2].u_lane.cell_7388",
  "g_lane[2].u_lane.cell_7389",
  "g_lane[2].u_lane.cell_7390",
  "g_lane[2].u_lane.cell_7391",
  "g_lane[2].u_lane.cell_7392",
  "g_lane[2].u_lane.cell_7393",
  "g_lane[2].u_lane.cell_7394",
  "g_lane[2].u_lane.cell_7395",
  "g_lane[2].u_lane.cell_7396",
  "g_lane[2].u_lane.cell_7397",
  "g_lane[2].u_lane.cell_7398",
  "g_lane[2].u_lane.cell_7399",
  "g_lane[2].u_lane.cell_7400",
  "g_lane[2].u_lane.cell_7401",
  "g_lane[2].u_lane.cell_7402",
  "g_lane[2].u_lane.cell_7403",
  "g_lane[2].u_lane.cell_7404",
  "g_lane[2].u_lane.cell_7405",
  "g_lane[2].u_lane.cell_7406",
  "g_lane[2].u_lane.cell_7407",
  "g_lane[2].u_lane.cell_7408",
  "g_lane[2].u_lane.cell_7409",
  "g_lane[2].u_lane.cell_7410",
  "g_lane[2].u_lane.cell_7412",
  "g_lane[2].u_lane.cell_7413",
  "g_lane[2].u_lane.cell_7414",
  "g_lane[2].u_lane.cell_7415",
  "g_lane[3].u_lane.cell_10709",
  "g_lane[3].u_lane.cell_10710",
  "g_lane[3].u_lane.cell_10711",
  "g_lane[3].u_lane.cell_10712",
  "g_lane[3].u_lane.cell_10713",
  "g_lane[3].u_lane.cell_7231",
  "g_lane[3].u_lane.cell_7232",
  "g_lane[3].u_lane.cell_7233",
  "g_lane[3].u_lane.cell_7234",
  "g_lane[3].u_lane.cell_7235",
  "g_lane[3].u_lane.cell_7236",
  "g_lane[3].u_lane.cell_7237",
  "g_lane[3].u_lane.cell_7238",
  "g_lane[3].u_lane.cell_7239",
  "g_lane[3].u_lane.cell_7240",
  "g_lane[3].u_lane.cell_7241",
  "g_lane[3].u_lane.cell_7242",
  "g_lane[3].u_lane.cell_7243",
  "g_lane[3].u_lane.cell_7244",
  "g_lane[3].u_lane.cell_7245",
  "g_lane[3].u_lane.cell_7246",
  "g_lane[3].u_lane.cell_7247",
  "g_lane[3].u_lane.cell_7248",
  "g_lane[3].u_lane.cell_7249",
  "g_lane[3].u_lane.cell_7250",
  "g_lane[3].u_lane.cell_7251",
  "g_lane[3].u_lane.cell_7252",
  "g_lane[3].u_lane.cell_7253",
  "g_lane[3].u_lane.cell_7254",
  "g_lane[3].u_lane.cell_7255",
  "g_lane[3].u_lane.cell_7256",
  "g_lane[3].u_lane.cell_7257",
  "g_lane[3].u_lane.cell_7258",
  "g_lane[3].u_lane.cell_7259",
  "g_lane[3].u_lane.cell_7260",
  "g_lane[3].u_lane.cell_7261",
  "g_lane[3].u_lane.cell_7262",
  "g_lane[3].u_lane.cell_7263",
  "g_lane[3].u_lane.cell_7264",
  "g_lane[3].u_lane.cell_7265",
  "g_lane[3].u_lane.cell_7266",
  "g_lane[3].u_lane.cell_7267",
  "g_lane[3].u_lane.cell_7268",
  "g_lane[3].u_lane.cell_7269",
  "g_lane[3].u_lane.cell_7270",
  "g_lane[3].u_lane.cell_7271",
  "g_lane[3].u_lane.cell_7272",
  "g_lane[3].u_lane.cell_7273",
  "g_lane[3].u_lane.cell_7274",
  "g_lane[3].u_lane.cell_7275",
  "g_lane[3].u_lane.cell_7276",
  "g_lane[3].u_lane.cell_7277",
  "g_lane[3].u_lane.cell_7278",
  "g_lane[3].u_lane.cell_7279",
  "g_lane[3].u_lane.cell_7280",
  "g_lane[3].u_lane.cell_7281",
  "g_lane[3].u_lane.cell_7282",
  "g_lane[3].u_lane.cell_7283",
  "g_lane[3].u_lane.cell_7284",
  "g_lane[3].u_lane.cell_7285",
  "g_lane[3].u_lane.cell_7286",
  "g_lane[3].u_lane.cell_7287",
  "g_lane[3].u_lane.cell_7288",
  "g_lane[3].u_lane.cell_7289",
  "g_lane[3].u_lane.cell_7290",
  "g_lane[3].u_lane.cell_7291",
  "g_lane[3].u_lane.cell_7292",
  "g_lane[3].u_lane.cell_7293",
  "g_lane[3].u_lane.cell_7294",
  "g_lane[3].u_lane.cell_7295",
  "g_lane[3].u_lane.cell_7296",
  "g_lane[3].u_lane.cell_7297",
  "g_lane[3].u_lane.cell_7298",
  "g_lane[3].u_lane.cell_7299",
  "g_lane[3].u_lane.cell_7300",
  "g_lane[3].u_lane.cell_7301",
  "g_lane[3].u_lane.cell_7302",
  "g_lane[3].u_lane.cell_7303",
  "g_lane[3].u_lane.cell_7304",
  "g_lane[3].u_lane.cell_7306",
  "g_lane[3].u_lane.cell_7307",
  "g_lane[3].u_lane.cell_7308",
  "g_lane[3].u_lane.cell_7309",
  "g_lane[3].u_lane.cell_7310",
  "g_lane[3].u_lane.cell_7311",
  "g_lane[3].u_lane.cell_7312",
  "g_lane[3].u_lane.cell_7313",
  "g_lane[3].u_lane.cell_7314",
  "g_lane[3].u_lane.cell_7315",
  "g_lane[3].u_lane.cell_7316",
  "g_lane[3].u_lane.cell_7317",
  "g_lane[3].u_lane.cell_7318",
  "g_lane[3].u_lane.cell_7319",
  "g_lane[3].u_lane.cell_7320",
  "g_lane[3].u_lane.cell_7321",
  "g_lane[3].u_lane.cell_7322",
  "g_lane[3].u_lane.cell_7323",
  "g_lane[3].u_lane.cell_7324",
  "g_lane[3].u_lane.cell_7325",
  "g_lane[3].u_lane.cell_7326",
  "g_lane[3].u_lane.cell_7327",
  "g_lane[3].u_lane.cell_7328",
  "g_lane[3].u_lane.cell_7329",
  "g_lane[3].u_lane.cell_7330",
  "g_lane[3].u_lane.cell_7331",
  "g_lane[3].u_lane.cell_7332",
  "g_lane[3].u_lane.cell_7333",
  "g_lane[3].u_lane.cell_7334",
  "g_lane[3].u_lane.cell_7335",
  "g_lane[3].u_lane.cell_7336",
  "g_lane[3].u_lane.cell_7337",
  "g_lane[3].u_lane.cell_7338",
  "g_lane[3].u_lane.cell_7339",
  "g_lane[3].u_lane.cell_7340",
  "g_lane[3].u_lane.cell_7341",
  "g_lane[3].u_lane.cell_7342",
  "g_lane[3].u_lane.cell_7343",
  "g_lane[3].u_lane.cell_7344",
  "g_lane[3].u_lane.cell_7345",
  "g_lane[3].u_lane.cell_7346",
  "g_lane[3].u_lane.cell_7347",
  "g_lane[3].u_lane.cell_7348",
  "g_lane[3].u_lane.cell_7349",
  "g_lane[3].u_lane.cell_7350",
  "g_lane[3].u_lane.cell_7351",
  "g_lane[3].u_lane.cell_7352",
  "g_lane[3].u_lane.cell_7353",
  "g_lane[3].u_lane.cell_7354",
  "g_lane[3].u_lane.cell_7355",
  "g_lane[3].u_lane.cell_7356",
  "g_lane[3].u_lane.cell_7357",
  "g_lane[3].u_lane.cell_7358",
  "g_lane[3].u_lane.cell_7359",
  "g_lane[3].u_lane.cell_7360",
  "g_lane[3].u_lane.cell_7361",
  "g_lane[3].u_lane.cell_7362",
  "g_lane[3].u_lane.cell_7363",
  "g_lane[3].u_lane.cell_7364",
  "g_lane[3].u_lane.cell_7365",
  "g_lane[3].u_lane.cell_7366",
  "g_lane[3].u_lane.cell_7367",
  "g_lane[3].u_lane.cell_7368",
  "g_lane[3].u_lane.cell_7369",
  "g_lane[3].u_lane.cell_7370",
  "g_lane[3].u_lane.cell_7371",
  "g_lane[3].u_lane.cell_7372",
  "g_lane[3].u_lane.cell_7373",
  "g_lane[3].u_lane.cell_7374",
  "g_lane[3].u_lane.cell_7375",
  "g_lane[3].u_lane.cell_7376",
  "g_lane[3].u_lane.cell_7377",
  "g_lane[3].u_lane.cell_7378",
  "g_lane[3].u_lane.cell_7379",
  "g_lane[3].u_lane.cell_7380",
  "g_lane[3].u_lane.cell_7381",
  "g_lane[3].u_lane.cell_7382",
  "g_lane[3].u_lane.cell_7383",
  "g_lane[3].u_lane.cell_7384",
  "g_lane[3].u_lane.cell_7385",
  "g_lane[3].u_lane.cell_7386",
  "g_lane[3].u_lane.cell_7387",
  "g_lane[3].u_lane.cell_7388",
  "g_lane[3].u_lane.cell_7389",
  "g_lane[3].u_lane.cell_7390",
  "g_lane[3].u_lane.cell_7391",
  "g_lane[3].u_lane.cell_7392",
  "g_lane[3].u_lane.cell_7393",
  "g_lane[3].u_lane.cell_7394",
  "g_lane[3].u_lane.cell_7395",
  "g_lane[3].u_lane.cell_7396",
  "g_lane[3].u_lane.cell_7397",
  "g_lane[3].u_lane.cell_7398",
  "g_lane[3].u_lane.cell_7399",
  "g_lane[3].u_lane.cell_7400",
  "g_lane[3].u_lane.cell_7401",
  "g_lane[3].u_lane.cell_7402",
  "g_lane[3].u_lane.cell_7403",
  "g_lane[3].u_lane.cell_7404",
  "g_lane[3].u_lane.cell_7405",
  "g_lane[3].u_lane.cell_7406",
  "g_lane[3].u_lane.cell_7407",
  "g_lane[3].u_lane.cell_7408",
  "g_lane[3].u_lane.cell_7409",
  "g_lane[3].u_lane.cell_7410",
  "g_lane[3].u_lane.cell_7412",
  "g_lane[3].u_lane.cell_7413",
  "g_lane[3].u_lane.cell_7414",
  "g_lane[3].u_lane.cell_7415",
  "place3355",
  "place3356",
  "place3845",
  "place3846",
  "place5317",
  "u_cmd.cell_103",
  "u_cmd.cell_107",
  "u_cmd.cell_109",
  "u_cmd.cell_112",
  "u_cmd.cell_113",
  "u_cmd.cell_116",
  "u_cmd.cell_123",
  "u_cmd.cell_124",
  "u_cmd.cell_125",
  "u_cmd.cell_127",
  "u_cmd.cell_128",
  "u_cmd.cell_129",
  "u_cmd.cell_130",
  "u_cmd.cell_131",
  "u_cmd.cell_132",
  "u_cmd.cell_133",
  "u_cmd.cell_134",
  "u_cmd.cell_135",
  "u_cmd.cell_136",
  "u_cmd.cell_137",
  "u_cmd.cell_138",
  "u_cmd.cell_139",
  "u_cmd.cell_140",
  "u_cmd.cell_141",
  "u_cmd.cell_143",
  "u_cmd.cell_144",
  "u_cmd.cell_145",
  "u_cmd.cell_147",
  "u_cmd.cell_148",
  "u_cmd.cell_152",
  "u_cmd.cell_153",
  "u_cmd.cell_154",
  "u_cmd.cell_155",
  "u_cmd.cell_157",
  "u_cmd.cell_158",
  "u_cmd.cell_159",
  "u_cmd.cell_160",
  "u_cmd.cell_161",
  "u_cmd.cell_162",
  "u_cmd.cell_164",
  "u_cmd.cell_165",
  "u_cmd.cell_166",
  "u_cmd.cell_167",
  "u_cmd.cell_168",
  "u_cmd.cell_169",
  "u_cmd.cell_170",
  "u_cmd.cell_171",
  "u_cmd.cell_172",
  "u_cmd.cell_173",
  "u_cmd.cell_174",
  "u_cmd.cell_175",
  "u_cmd.cell_176",
  "u_cmd.cell_177",
  "u_cmd.cell_178",
  "u_cmd.cell_180",
  "u_cmd.cell_181",
  "u_cmd.cell_182",
  "u_cmd.cell_186",
  "u_cmd.cell_187",
  "u_cmd.cell_189",
  "u_cmd.cell_190",
  "u_cmd.cell_191",
  "u_cmd.cell_192",
  "u_cmd.cell_193",
  "u_cmd.cell_194",
  "u_cmd.cell_195",
  "u_cmd.cell_196",
  "u_cmd.cell_197",
  "u_cmd.cell_198",
  "u_cmd.cell_199",
  "u_cmd.cell_200",
  "u_cmd.cell_204",
  "u_cmd.cell_205",
  "u_cmd.cell_206",
  "u_cmd.cell_207",
  "u_cmd.cell_208",
  "u_cmd.cell_537",
  "u_cmd.cell_538",
  "u_cmd.cell_540",
  "u_cmd.cell_541",
  "u_cmd.cell_542",
  "u_cmd.cell_543",
  "u_cmd.cell_545",
  "u_cmd.cell_546",
  "u_cmd.cell_547",
  "u_cmd.cell_548",
  "u_cmd.cell_549",
  "u_cmd.cell_550",
  "u_cmd.cell_552",
  "u_cmd.cell_553",
  "u_cmd.cell_554",
  "u_cmd.cell_555",
  "u_cmd.cell_556",
  "u_cmd.cell_557",
  "u_cmd.cell_558",
  "u_cmd.cell_559",
  "u_cmd.cell_560",
  "u_cmd.cell_561",
  "u_cmd.cell_562",
  "u_cmd.cell_563",
  "u_cmd.cell_564",
  "u_cmd.cell_565",
  "u_cmd.cell_566",
  "u_cmd.cell_568",
  "u_cmd.cell_569",
  "u_cmd.cell_570",
  "u_cmd.cell_572",
  "u_cmd.cell_573",
  "u_cmd.cell_575",
  "u_cmd.cell_576",
  "u_cmd.cell_577",
  "u_cmd.cell_578",
  "u_cmd.cell_580",
  "u_cmd.cell_581",
  "u_cmd.cell_582",
  "u_cmd.cell_583",
  "u_cmd.cell_584",
  "u_cmd.cell_585",
  "u_cmd.cell_587",
  "u_cmd.cell_588",
  "u_cmd.cell_589",
  "u_cmd.cell_590",
  "u_cmd.cell_591",
  "u_cmd.cell_592",
  "u_cmd.cell_593",
  "u_cmd.cell_594",
  "u_cmd.cell_595",
  "u_cmd.cell_596",
  "u_cmd.cell_597",
  "u_cmd.cell_598",
  "u_cmd.cell_599",
  "u_cmd.cell_600",
  "u_cmd.cell_601",
  "u_cmd.cell_609",
  "u_cmd.cell_610",
  "u_cmd.cell_611",
  "u_cmd.cell_615",
  "u_cmd.cell_616",
  "u_cmd.cell_618",
  "u_cmd.cell_619",
  "u_cmd.cell_620",
  "u_cmd.cell_621",
  "u_cmd.cell_623",
  "u_cmd.cell_624",
  "u_cmd.cell_625",
  "u_cmd.cell_626",
  "u_cmd.cell_627",
  "u_cmd.cell_628",
  "u_cmd.cell_630",
  "u_cmd.cell_631",
  "u_cmd.cell_632",
  "u_cmd.cell_633",
  "u_cmd.cell_634",
  "u_cmd.cell_635",
  "u_cmd.cell_636",
  "u_cmd.cell_637",
  "u_cmd.cell_638",
  "u_cmd.cell_639",
  "u_cmd.cell_640",
  "u_cmd.cell_641",
  "u_cmd.cell_642",
  "u_cmd.cell_643",
  "u_cmd.cell_644",
  "u_cmd.cell_645",
  "u_cmd.cell_646",
  "u_cmd.cell_647",
  "u_cmd.cell_648",
  "u_cmd.cell_649",
  "u_cmd.cell_651",
  "u_cmd.cell_652",
  "u_cmd.cell_653",
  "u_cmd.cell_654",
  "u_cmd.cell_681",
  "u_cmd.cell_682",
  "u_cmd.cell_683",
  "u_cmd.cell_715",
  "u_cmd.cell_716",
  "u_cmd.cell_717",
  "u_cmd.cell_718",
  "u_cmd.cell_719",
  "u_cmd.cell_720",
  "u_cmd.cell_721",
  "u_cmd.cell_722",
  "u_cmd.cell_723",
  "u_cmd.cell_724",
  "u_cmd.cell_725",
  "u_cmd.cell_726",
  "u_cmd.cell_727",
  "u_cmd.cell_728",
  "u_cmd.cell_729",
  "u_cmd.cell_730",
  "u_cmd.cell_731",
  "u_cmd.cell_732",
  "u_cmd.cell_733",
  "u_cmd.cell_734",
  "u_cmd.cell_735",
  "u_cmd.cell_738",
  "u_cmd.cell_756",
  "u_cmd.cell_757",
  "u_cmd.cell_758",
  "u_cmd.cell_97",
# end removed and moved cells
]

[power]
workload = "test=workload"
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
