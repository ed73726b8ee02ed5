# OWN CHECKS
CHECKS_DIR   ?= build/checks
ASAP7_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-flush-tile scan-flush-top scan-flush-bad four-state

# SCAN FLUSH OF THE PLACED TILE
# The netlist is written from the placed database, where the chains are already
# stitched. Both chains shift at 100 MHz with scan_en high.
SCAN_TILE_ODB ?= $(TILE_RESULTS)/3_place.odb

scan-flush-tile:
	python3 scripts/scan_flush.py --odb $(SCAN_TILE_ODB) --top ffe_tile --clock clk \
	  --hold rst_n=1 --period-ns 10 --work $(CHECKS_DIR)/scan_flush_tile

# SCAN FLUSH ON A BAD NETLIST
# The tile's netlist as the flush above wrote it, with one scan flop's SE tied low
# (tests/cases/scan_flush_bad.py): the chain traces as before, and the flush must fail.
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_flush_bad

scan-flush-bad:
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/scan_flush_bad.py $(CHECKS_DIR)/scan_flush_tile/ffe_tile.v $(SCAN_BAD_DIR)/ffe_tile_bad.v
	if python3 scripts/scan_flush.py --netlist $(SCAN_BAD_DIR)/ffe_tile_bad.v --top ffe_tile --clock clk \
	  --hold rst_n=1 --period-ns 10 --work $(SCAN_BAD_DIR)/run > $(SCAN_BAD_DIR)/flush.log 2>&1; then \
	  echo "scan flush passed a flop with its scan enable tied low"; exit 1; fi
	grep "FAIL" $(SCAN_BAD_DIR)/flush.log
	@echo "Scan flush on a bad netlist: failed as it must"

# SCAN FLUSH OF THE TOP
# The tiles are simulated from their own netlist, so the 16 chains that run through them
# are checked across the tile ports. Both clocks pulse at every shift, and scan_mode is
# held high as in the scan shift mode.
SCAN_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb

scan-flush-top:
	python3 scripts/scan_flush.py --odb $(SCAN_TOP_ODB) --netlist $(TILE_VIEWS)/ffe_tile.v \
	  --extra-model tb/models/fakeram_256x128.v --top moldavite_ffe --clock clk --clock cfg_clk \
	  --hold rst_n=1 --hold cfg_rst_n=1 --hold scan_mode=1 --period-ns 10 --work $(CHECKS_DIR)/scan_flush_top

# FOUR-STATE SIMULATION OF THE TOP RTL
# Icarus with the kit's clock gate model, since X on an enable or a missing reset shows
# only in a four-state simulator.
FOUR_STATE_DIR    ?= $(CHECKS_DIR)/four_state
FOUR_STATE_DESIGN ?= designs/moldavite_ffe.json
FOUR_STATE_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOUR_STATE_DESIGN)"))["files"]))')
FOUR_STATE_FILES = $(FOUR_STATE_RTL) tb/models/fakeram_256x128.v tests/four_state/ICGx1_ASAP7_75t_L.v \
	$(ASAP7_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ASAP7_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	scripts/four_state.sv

four-state:
	mkdir -p $(FOUR_STATE_DIR)
	iverilog -g2012 -o $(FOUR_STATE_DIR)/four_state.vvp -s four_state_tb $(FOUR_STATE_FILES) \
	  > $(FOUR_STATE_DIR)/compile.log 2>&1 || { cat $(FOUR_STATE_DIR)/compile.log; exit 1; }
	timeout 600 vvp -n $(FOUR_STATE_DIR)/four_state.vvp > $(FOUR_STATE_DIR)/four_state.log 2>&1; \
	  status=$$?; grep -v '^\[.*\] read ' $(FOUR_STATE_DIR)/four_state.log | tail -n 15; \
	  test $$status -eq 0 && grep -qx 'FOUR STATE PASS' $(FOUR_STATE_DIR)/four_state.log
