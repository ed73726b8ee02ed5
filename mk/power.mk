# POWER ACCOUNT
# Breakdown of each level's sign-off power by unit and class, and power in scan shift
# at 100 MHz, each read from the level's final results. Outputs go to POWER_DIR.
POWER_DIR      ?= build/power
POWER_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_TT_LIBS  ?= $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT,\
  $(wildcard $(POWER_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
POWER_SRAM_LIB ?= $(POWER_NLDM)/fakeram_256x128.lib

POWER_TILE_RUN     ?= build/signoff-tile-full
POWER_TOP_RUN      ?= build/signoff-top-full
POWER_TILE_ODB     ?= $(TILE_RESULTS)/6_final.odb
POWER_TOP_ODB      ?= $(TOP_RESULTS)/6_final.odb
POWER_TILE_SPEF    ?= $(TILE_VIEWS)/ffe_tile_typical.spef
POWER_TOP_SPEF     ?= $(TOP_VIEWS)/moldavite_ffe_typical.spef
POWER_TILE_NETLIST ?= $(TILE_VIEWS)/ffe_tile.v
POWER_TILE_LIB     ?= $(TILE_VIEWS)/ffe_tile_typical.lib
POWER_TOP_LIBS      = $(POWER_TT_LIBS) $(POWER_TILE_LIB) $(POWER_SRAM_LIB)

.PHONY: power-breakdown-tile power-breakdown-top shift-power-tile shift-power-top power-checks-bad

# BREAKDOWN OF SIGN-OFF POWER
# Sign-off's table of the top carries the tiles and SRAMs by their Liberty only. The
# power that it adds for them, the SRAMs' planned figure and each tile's own run, is
# read from the same places as sign-off reads it.
power-breakdown-tile:
	mkdir -p $(POWER_DIR)
	set -o pipefail; python3 scripts/power_breakdown.py --run $(POWER_TILE_RUN) --odb $(POWER_TILE_ODB) \
	  --sdc constraints/ffe_tile/func.sdc $(addprefix --lib ,$(POWER_TT_LIBS)) --level ffe_tile \
	  --work $(POWER_DIR)/breakdown_tile | tee $(POWER_DIR)/breakdown_tile.txt

power-breakdown-top:
	mkdir -p $(POWER_DIR)
	set -o pipefail; python3 scripts/power_breakdown.py --run $(POWER_TOP_RUN) --odb $(POWER_TOP_ODB) \
	  --sdc constraints/moldavite_ffe/func.sdc $(addprefix --lib ,$(POWER_TOP_LIBS)) --level moldavite_ffe \
	  --tile-master ffe_tile --limits signoff/moldavite_ffe.limits.toml \
	  --macro-report ffe_tile=$(POWER_TILE_RUN)/report.json --work $(POWER_DIR)/breakdown_top \
	  | tee $(POWER_DIR)/breakdown_top.txt

# SHIFT POWER
# The tile's data inputs come from the top's scan flops, which shift random data, so
# they take a random value at every shift. The top's own inputs are held at 0.
shift-power-tile:
	mkdir -p $(POWER_DIR)
	set -o pipefail; TMPDIR=/tmp python3 scripts/shift_power.py --level ffe_tile --odb $(POWER_TILE_ODB) \
	  --spef $(POWER_TILE_SPEF) --sdc constraints/ffe_tile/shift.sdc $(addprefix --lib ,$(POWER_TT_LIBS)) \
	  --clock clk --hold rst_n=1 --random-inputs --work $(POWER_DIR)/shift_tile | tee $(POWER_DIR)/shift_tile.txt

# The tiles are simulated by their netlist inside the top, and each is timed from its
# own database and parasitics with the activity of its instance.
shift-power-top:
	mkdir -p $(POWER_DIR)
	set -o pipefail; TMPDIR=/tmp python3 scripts/shift_power.py --level moldavite_ffe --odb $(POWER_TOP_ODB) \
	  --spef $(POWER_TOP_SPEF) --sdc constraints/moldavite_ffe/shift.sdc $(addprefix --lib ,$(POWER_TOP_LIBS)) \
	  --block ffe_tile,$(POWER_TILE_ODB),$(POWER_TILE_SPEF),constraints/ffe_tile/shift.sdc,$(POWER_TILE_NETLIST) \
	  $(addprefix --block-lib ,$(POWER_TT_LIBS)) --extra-model tb/models/fakeram_256x128.v \
	  --clock clk --clock cfg_clk --hold rst_n=1 --hold cfg_rst_n=1 --hold scan_mode=1 \
	  --work $(POWER_DIR)/shift_top | tee $(POWER_DIR)/shift_top.txt

# BAD INPUTS
# The breakdown must fail on a table with an unknown column and on a row whose total is
# not the sum of its parts, and the shift power on a VCD that covers only the clock.
power-checks-bad:
	! python3 scripts/power_breakdown.py --run tests/cases/power_bad_column --cells tests/cases/power_bad_cells.tsv \
	  --level ffe_tile
	! python3 scripts/power_breakdown.py --run tests/cases/power_bad_run --cells tests/cases/power_bad_cells.tsv \
	  --level ffe_tile
	! python3 scripts/shift_power.py --level ffe_tile --odb $(POWER_TILE_ODB) --spef $(POWER_TILE_SPEF) \
	  --sdc constraints/ffe_tile/shift.sdc $(addprefix --lib ,$(POWER_TT_LIBS)) --clock clk --hold rst_n=1 \
	  --vcd tests/cases/shift_bad_activity.vcd --work $(POWER_DIR)/shift_bad
