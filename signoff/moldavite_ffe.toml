include = ["signoff/moldavite_ffe.limits.toml", "signoff/moldavite_ffe.common.toml"]
design = "designs/moldavite_ffe.json"
patience = 4

# The tile views come from the routed tile. CI points them at views of the placed tile
# with -D tile_views=..., and a trial of the top's ECO in a work folder of its own is
# judged with -D top_results=...
[vars]
tile_views = "build/ffe_tile/views"
top_results = "build/moldavite_ffe/results/asap7/moldavite_ffe/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

