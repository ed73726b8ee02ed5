include = ["signoff/moldavite_ffe.limits.toml", "signoff/moldavite_ffe.common.toml"]
design = "designs/moldavite_ffe_reset_flag.json"
patience = 4

# The delivered top is release 1.2's ECO'd top with the reset flag mend added by a
# second ECO. The RTL, testbench and model with both patch sets are copied to
# build/eco/reset_flag by make eco-sources, and the ECO writes its results to
# build/eco_reset_flag.
[vars]
tile_views = "build/ffe_tile/views"
start_results = "build/eco_capture_stride/flow/results/asap7/moldavite_ffe/base"
eco_results = "build/eco_reset_flag/flow/results/asap7/moldavite_ffe/base"

[files]
synth = "$eco_results/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

# FROZEN START
# The ECO starts from the capture stride's final top, which make rebuilds from this
# checkout. Ports, pins and their order, the outline, every placed cell and the clock
# tree stay.
[frozen]
start = "$start_results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The five registers of the hold-off count join the clock tree as sinks. The two gates
# of clear_armed's old next state (_393_, _395_) have no load after the patch and are
# removed; eco_patch.py lists them in build/eco_reset_flag/patch/patch.json.
except = ["clear_wait*", "_393_", "_395_"]
reason = "registers of the hold-off count are new clock sinks; gates of the replaced next-state cone are swept as dead"

# RELEASE 1.1 SEEDS
# The bench holds twelve runs at most: release 1.1's eight tests, the stride's three and
# the reset flag's. The other four runs of release 1.1, its tests again with other seeds
# and control clock phases, run here unchanged on the same patched bench.
[[extra_bench]]
top = "moldavite_ffe_tb"
files = ["build/eco/reset_flag/tb/models/fakeram_256x128.v", "build/eco/reset_flag/tb/moldavite_ffe_tb.sv"]
plusargs = ["+test=bubbles +seed=2 +cfg_phase_ns=2.83 +cfg_period_ns=5.03", "+test=core_reset +seed=3 +cfg_phase_ns=4.46", "+test=reset_commit +seed=4 +cfg_phase_ns=3.91 +cfg_period_ns=4.97", "+test=reset_capture +seed=5 +cfg_phase_ns=0.62 +cfg_period_ns=5.03"]

# The stride is held while a capture start is pending, and the core copies it only in
# the cycle that its synchronized request takes the start.
[[crossing]]
scheme = "qualified"
from = ["u_regs.capture_stride"]
reason = "capture stride held through the capture handshake, sampled on the synchronized capture request"

# RESET FLAG ECO GOALS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "power_mw"
max = 139.5
