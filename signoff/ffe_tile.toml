include = "signoff/ffe_tile.limits.toml"
design = "designs/ffe_tile.json"

[files]
synth = "build/ffe_tile/results/asap7/ffe_tile/base/1_2_yosys.v"
odb = "build/ffe_tile/results/asap7/ffe_tile/base/6_final.odb"
gds = "build/ffe_tile/results/asap7/ffe_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ffe_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffe_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by placement"

# PORT BUDGETS
# The tile's budgets from the mean clock arrival: the spine registers take 200 ps ahead
# of the tile inputs, and the slicers take 550 ps after its outputs.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.2]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

# RELEASE 1.1 POWER GOAL
# Power on the workload run at TT.
[[goal]]
figure = "power_mw"
max = 10.4
