include = ["signoff/moldavite_ffe.limits.toml", "signoff/moldavite_ffe.common.toml"]
design = "designs/moldavite_ffe_capture_stride.json"
patience = 4

# Release 1.2 is release 1.1's routed top with the capture stride added by ECO. The
# patched RTL, testbench and model are copied to build/eco/capture_stride by make
# eco-sources, and the ECO writes its results to build/eco_capture_stride.
[vars]
tile_views = "build/ffe_tile/views"
top_results = "build/moldavite_ffe/results/asap7/moldavite_ffe/base"
eco_results = "build/eco_capture_stride/results"

[files]
synth = "$eco_results/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

# The stride is held while a capture start is pending, and the core copies it only in
# the cycle that its synchronized request takes the start.
[[crossing]]
scheme = "qualified"
from = ["u_regs.capture_stride"]
reason = "capture stride held through the capture handshake, sampled on the synchronized capture request"

# RELEASE 1.2 ECO GOALS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "power_mw"
max = 139.5
