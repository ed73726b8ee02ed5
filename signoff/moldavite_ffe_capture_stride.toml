include = ["signoff/moldavite_ffe.limits.toml", "signoff/moldavite_ffe.common.toml"]
design = "designs/moldavite_ffe_capture_stride.json"
patience = 4

# Release 1.2 is release 1.1's routed top with the capture stride added by ECO. The
# patched RTL, testbench and model are copied to build/eco/capture_stride by make
# eco-sources, and the ECO writes its results to build/eco_capture_stride.
[vars]
tile_views = "build/ffe_tile/views"
top_results = "build/moldavite_ffe/results/asap7/moldavite_ffe/base"
eco_results = "build/eco_capture_stride/flow/results/asap7/moldavite_ffe/base"

[files]
synth = "$eco_results/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

# FROZEN START
# The ECO starts from release 1.1's final top, which make rebuilds from this checkout.
# Ports, pins and their order, the outline, every placed cell and the clock tree stay.
[frozen]
start = "$top_results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 20 new core and 8 new control registers join the clock tree as sinks. The 11
# gates that fed only the old next state of sample_active, decision_active, busy and
# ack_q have no load after the patch and are removed; eco_patch.py lists them in
# build/eco_capture_stride/patch/patch.json.
except = ["u_capture.record_*", "u_capture.sample_running*", "u_capture.sample_skip*", "u_capture.sample_stride*",
  "u_regs.capture_stride*", "u_regs._1718_", "u_regs._1719_", "u_regs._1720_", "u_regs._1721_", "u_regs._1722_",
  "u_regs._1723_", "u_capture._3608_", "u_capture._3617_", "u_capture._3621_", "u_capture._3622_", "u_capture._3623_"]
reason = "new registers of the stride are new clock sinks; gates of the replaced next-state cones are swept as dead"

# RELEASE 1.1 SEEDS
# The bench holds twelve runs at most: release 1.1's eight tests and the stride's three.
# The other four runs of release 1.1, its tests again with other seeds and control
# clock phases, run here unchanged on the same patched bench.
[[extra_bench]]
top = "moldavite_ffe_tb"
files = ["build/eco/capture_stride/tb/models/fakeram_256x128.v", "build/eco/capture_stride/tb/moldavite_ffe_tb.sv"]
plusargs = ["+test=bubbles +seed=2 +cfg_phase_ns=2.83 +cfg_period_ns=5.03", "+test=core_reset +seed=3 +cfg_phase_ns=4.46", "+test=reset_commit +seed=4 +cfg_phase_ns=3.91 +cfg_period_ns=4.97", "+test=reset_capture +seed=5 +cfg_phase_ns=0.62 +cfg_period_ns=5.03"]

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
