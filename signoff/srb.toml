include = "signoff/srb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/srb/base/1_2_yosys.v"
odb = "build/flow/base/6_final.odb"
gds = "build/flow/results/asap7/srb/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan, so the chains exist only in the layout"

# PORT BUDGETS OF OUR OWN
# The allocate outputs are registered and have the budget of the allocate inputs.
[[timing.port]]
name = "alloc_*"
output_ns = [0.0, 0.59]
modes = ["func"]

# In shift mode the tester drives and samples every port at the scan budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
modes = ["shift"]
