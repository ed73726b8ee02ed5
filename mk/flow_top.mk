# TOP FLOW
# ORFS runs from its own folder with the settings in flow/moldavite_ffe/config.mk and
# writes only under build/moldavite_ffe. The tiles enter through their LEF and Liberty
# views in TILE_VIEWS (see the config). DONT_USE_CELLS goes on the command line, since
# the platform sets it after the design's settings are read. ORFS runs one target at a
# time (-j1), also under make -j.
TOP_WORK     := $(CURDIR)/build/moldavite_ffe
TOP_RESULTS  := $(TOP_WORK)/results/asap7/moldavite_ffe/base
TOP_REPORTS  := $(TOP_WORK)/reports/asap7/moldavite_ffe/base
TOP_CORES    ?= 6
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TOP_ORFS      = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/moldavite_ffe/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_RUN       = $(TOP_ORFS) run

# STAGE SETTINGS
# A change in any of these, or in a file that they name, rebuilds from that stage.
TOP_SYNTH_SETTINGS = VERILOG_FILES SDC_FILE PLATFORM ASAP7_USE_VT CORNER LIB_FILES \
  SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS ADDER_MAP_FILE \
  ABC_AREA DONT_USE_CELLS
TOP_FLOORPLAN_SETTINGS = CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS LAYER_PARASITICS_FILE \
  FLOW_SDC FLOW_SCAN_EN_FREE TOP_PLAN_SCRIPT PRE_FLOORPLAN_TCL FOOTPRINT_TCL MACRO_PLACEMENT_TCL \
  POST_FLOORPLAN_TCL PDN_TCL TAPCELL_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER SETUP_SLACK_MARGIN \
  SCAN_CHAINS SCAN_ENABLE_PORT SCAN_IN_PORTS SCAN_OUT_PORTS SCAN_EXCLUDE SCAN_CHAIN_CLOCKS \
  SCAN_TAIL_PORTS SCAN_TAIL_CLOCK
TOP_PLACE_SETTINGS = PLACE_DENSITY PLACE_DENSITY_LB_ADDON GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
  PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL \
  DETAIL_PLACEMENT_ARGS FLOW_MODE_SDCS
TOP_CTS_SETTINGS = PRE_CTS_TCL TOP_GATE_REGION TOP_GATE_CELL TOP_GATE_LEAF_BUFFER TOP_GATE_LEAF_SINKS TOP_GATE_DIRECT_SINKS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL CTS_ARGS CTS_BUF_DISTANCE \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_SLACK_MARGIN TOP_HOLD_CELLS TOP_TILE_CLOCK_BUFFER TOP_TILE_TRUNK_STEP TOP_CLOCK_NET_REACH \
  TOP_CLOCK_DELAY_BUFFER TOP_CLOCK_DELAY_STEP TOP_CLOCK_DELAY_CELL TOP_CLOCK_DELAY_CELL_STEP TOP_CLOCK_TARGET TOP_CLOCK_TOLERANCE TOP_PORT_CLOCK_ADVANCE
TOP_ROUTE_SETTINGS = PRE_GLOBAL_ROUTE_TCL TOP_HOLD_TCL TOP_HOLD_CELLS TOP_PORT_CLOCK_ADVANCE TOP_GRT_HOLD_MARGIN TOP_GRT_SLEW_MARGIN TOP_LEGALIZE_ARGS TOP_CLOCK_DELAY_BUFFER TOP_CLOCK_DELAY_STEP TOP_CLOCK_DELAY_CELL TOP_CLOCK_DELAY_CELL_STEP TOP_CLOCK_TARGET \
  TOP_CLOCK_TOLERANCE POST_GLOBAL_ROUTE_TCL ROUTING_LAYER_ADJUSTMENT \
  GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION FILL_CELLS
TOP_ECO_SETTINGS = TOP_ECO_TCL TOP_HOLD_CELLS ECO_SLEW_MEND_MARGIN TOP_LEGALIZE_ARGS ECO_SLEW_MARGIN ECO_WEAK_REPEATERS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_SELECT ECO_CLOCK_HOLD_UNCERTAINTY ECO_MACRO_MASTER \
  ECO_MACRO_HOLD_UNCERTAINTY ECO_PORT_HOLD_PORTS ECO_PORT_HOLD_UNCERTAINTY TOP_CLOCK_TOLERANCE \
  TOP_CLOCK_DELAY_BUFFER TOP_CLOCK_DELAY_STEP TILE_SLOW_LIB
TOP_FINISH_SETTINGS = ECO_SWAP_TCL ECO_SWAP_HOLD_MARGIN FILL_CONFIG PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL GDS_ALLOW_EMPTY

.PHONY: top-stamps top-synth top-place top-early top-cts top-grt top-route

top-stamps:
	python3 flow/common/stage_stamps.py --orfs "$(TOP_ORFS)" \
	  --results $(TOP_RESULTS) --stamps $(TOP_WORK)/stamps \
	  --stage synth 1_ "$(TOP_SYNTH_SETTINGS)" \
	  --stage floorplan 2_ "$(TOP_FLOORPLAN_SETTINGS)" \
	  --stage place 3_ "$(TOP_PLACE_SETTINGS)" \
	  --stage cts 4_ "$(TOP_CTS_SETTINGS)" \
	  --stage route 5_ "$(TOP_ROUTE_SETTINGS)" \
	  --stage eco 5_route. "$(TOP_ECO_SETTINGS)" \
	  --stage finish 6_ "$(TOP_FINISH_SETTINGS)"

# SYNTHESIS
top-synth: top-stamps
	$(TOP_ORFS) synth
	python3 flow/common/unit_cells.py $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_REPORTS)/unit_cells.txt

# PLACEMENT AND PLACED TIMING AT THE SLOW CORNER
# The placed report adds the worst slack of each interface and a trial global route
# with the congestion of the corridors across the tile columns.
top-place: top-synth
	$(TOP_ORFS) place
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_REPORT=$(TOP_REPORTS)/placed_timing.rpt
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/moldavite_ffe/placed_report.tcl RUN_LOG_NAME_STEM=placed_report \
	  REPORT_ODB=$(TOP_RESULTS)/3_place.odb

top-early:
	signoff run signoff/moldavite_ffe.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff-early-top

# CLOCK TREE
# Clock arrivals at SS, and setup and hold at both corners, each in a session with
# one corner loaded.
TOP_TIMING = for corner in slow fast; do \
	  $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/corner_timing.tcl RUN_LOG_NAME_STEM=timing_$(1)_$$corner \
	    TIMING_ODB=$(2) TIMING_PARASITICS=$(3) TIMING_CORNER=$$corner \
	    TIMING_REPORT=$(TOP_REPORTS)/timing_$(1)_$$corner.rpt || exit 1; \
	done
TOP_CLOCK = $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/moldavite_ffe/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(1) \
	  CLOCK_ODB=$(2) CLOCK_PARASITICS=$(3)

top-cts: top-place
	$(TOP_ORFS) cts
	$(call TOP_CLOCK,cts,$(TOP_RESULTS)/4_cts.odb,placement)
	$(call TOP_TIMING,cts,$(TOP_RESULTS)/4_cts.odb,placement)

# GLOBAL ROUTE
# Congestion and timing are judged here, before detailed routing starts.
# Hold is then repaired once more one corner a session, as sign-off times it
# (flow/moldavite_ffe/corner_hold.tcl). The stamp keeps a later make from repeating it.
# It lies among the route stage's results, so that top-stamps deletes it with them and
# touches it with them when they are kept.
TOP_HOLD_STAMP := $(TOP_RESULTS)/5_1_grt.corner_hold

top-grt: top-cts
	$(TOP_ORFS) grt
	$(MAKE) --no-print-directory $(TOP_HOLD_STAMP)
	$(call TOP_CLOCK,grt,$(TOP_RESULTS)/5_1_grt.odb,global_route)
	$(call TOP_TIMING,grt,$(TOP_RESULTS)/5_1_grt.odb,global_route)

$(TOP_HOLD_STAMP): $(TOP_RESULTS)/5_1_grt.odb
	for corner in fast slow; do \
	  $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/moldavite_ffe/corner_hold.tcl RUN_LOG_NAME_STEM=corner_hold_$$corner \
	    HOLD_CORNER=$$corner || exit 1; \
	done
	touch $@

# DETAILED ROUTE, ECO, FILL AND GDS
# The ECO (flow/moldavite_ffe/eco.tcl) repairs the routed database at SS and then at
# FF, from the router's own result in 5_3_fillcell.odb, with extracted parasitics. The
# block is then routed again in full (flow/moldavite_ffe/eco_route.tcl) and written as
# 5_route.odb, which finish fills and streams. A slew or capacitance limit that the
# reroute breaks at SS is mended there, up to twice, each time with a new route
# (flow/moldavite_ffe/eco_slew.tcl). A round that finds nothing missed at its
# corner changes nothing, and with no changed net the router's result is kept. The stamp lies among the route stage's
# results. Detailed routing runs on TOP_ROUTE_CORES threads. The KLayout technology
# file names the LEFs by paths relative to the work folder, so it is written afresh
# for every GDS merge.
TOP_ECO_STAMP   := $(TOP_RESULTS)/5_route.eco
TOP_ROUTE_CORES ?= 14

# top-drt stops after the router, so that a run can be taken up again at the ECO.
.PHONY: top-drt
top-drt: top-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

top-route: top-drt
	$(MAKE) --no-print-directory $(TOP_ECO_STAMP)
	$(MAKE) --no-print-directory $(TOP_SWAP_STAMP)
	rm -f $(TOP_WORK)/objects/asap7/moldavite_ffe/base/klayout.lyt $(TOP_WORK)/objects/asap7/moldavite_ffe/base/klayout_tech.lef
	$(TOP_ORFS) finish

$(TOP_ECO_STAMP): $(TOP_RESULTS)/5_3_fillcell.odb
	for corner in slow fast; do \
	  $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/moldavite_ffe/eco.tcl RUN_LOG_NAME_STEM=eco_$$corner \
	    ECO_CORNER=$$corner || exit 1; \
	done
	$(TOP_RUN) NUM_CORES=$(TOP_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/moldavite_ffe/eco_route.tcl \
	  RUN_LOG_NAME_STEM=eco_route
	for round in 1 2; do \
	  $(TOP_RUN) NUM_CORES=$(TOP_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/moldavite_ffe/eco_slew.tcl \
	    RUN_LOG_NAME_STEM=eco_slew_$$round || exit 1; \
	done
	touch $@

# The last hold misses of the rerouted top are mended by threshold swaps in place
# (eco_swap.tcl): chosen at FF, made in a session without timing, checked at SS; no
# wire is added or moved. The swap writes 5_route.odb
# again; its stamp lies among the finish stage's results, so that a change of its
# settings, or a new ECO, runs it again (on a database that it has swapped already it
# finds nothing to do).
TOP_SWAP_STAMP := $(TOP_RESULTS)/6_0_swap.done

$(TOP_SWAP_STAMP): $(TOP_ECO_STAMP)
	for step in choose apply check; do \
	  $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/moldavite_ffe/eco_swap.tcl RUN_LOG_NAME_STEM=eco_swap_$$step \
	    ECO_SWAP_STEP=$$step || exit 1; \
	done
	touch $@

# HAND-OFF VIEWS
# Written from the final database as the tile's are: SPEF, netlists, abstract and SDC
# in one session, then the Liberty views in a session for each corner, and the GDS
# with the tiles merged in.
TOP_VIEWS := $(TOP_WORK)/views
TOP_ROUTE_GOALS := signoff

ifneq ($(filter $(TOP_ROUTE_GOALS),$(MAKECMDGOALS)),)
top-views: top-route
endif

.PHONY: top-views
top-views:
	@test -s $(TOP_RESULTS)/6_final.odb -a -s $(TOP_RESULTS)/6_final.gds || \
	  { echo "top-views: no final top database in $(TOP_RESULTS), make top-route first"; exit 1; }
	rm -rf $(TOP_VIEWS)
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/view_parasitics.tcl RUN_LOG_NAME_STEM=view_parasitics \
	  VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEWS)
	for corner in slow typical fast; do \
	  $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/common/view_liberty.tcl RUN_LOG_NAME_STEM=view_liberty_$$corner \
	    VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_DIR=$(TOP_VIEWS) VIEW_CORNER=$$corner || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/moldavite_ffe.gds

# LAYOUT PICTURE
# doc/images/moldavite_ffe_placed.png is drawn from the placed DEF that the placed
# report writes.
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: top-picture
top-picture:
	$${PYTHON_EXE:-python3} flow/moldavite_ffe/layout_picture.py $(TOP_RESULTS)/3_place.def \
	  doc/images/moldavite_ffe_placed.png --lef $(TOP_PICTURE_LEFS) \
	  $$($(TOP_ORFS) -s print-TILE_LEF | sed -n 's/^TILE_LEF: //p')

# TRIAL TILE VIEWS
# Before the tile is routed, the top can be placed on views written from the placed
# tile, one corner a session: make top-trial-views, then make top-place
# TILE_VIEWS=$(TRIAL_TILE_VIEWS), with the path written out in full. The corners are
# independent, so make -j 3 writes them side by side.
TRIAL_TILE_ODB   ?= $(CURDIR)/build/ffe_tile/results/asap7/ffe_tile/base/3_place.odb
TRIAL_TILE_VIEWS := $(TOP_WORK)/trial_tile_views
TRIAL_CORNERS    := slow typical fast
TRIAL_VIEW_CORES ?= $(TOP_CORES)

.PHONY: top-trial-views $(TRIAL_CORNERS:%=top-trial-view-%)
top-trial-views: $(TRIAL_CORNERS:%=top-trial-view-%)

$(TRIAL_CORNERS:%=top-trial-view-%): top-trial-view-%:
	$(TOP_RUN) NUM_CORES=$(TRIAL_VIEW_CORES) RUN_SCRIPT=$(CURDIR)/flow/moldavite_ffe/trial_tile_views.tcl \
	  RUN_LOG_NAME_STEM=trial_tile_views_$* VIEW_CORNER=$* VIEW_TILE_ODB=$(TRIAL_TILE_ODB) \
	  VIEW_TILE_SDC=$(CURDIR)/constraints/ffe_tile/func.sdc VIEW_DIR=$(TRIAL_TILE_VIEWS)

# CHECKS OF THE ROUTED TOP
# Flat timing and clock over both routed netlists, each tile copy with its own
# parasitics, one corner a session; feeder fanout in the flat netlist; the SLVT share,
# the channels and utilization, and the floorplan and scan targets.
TOP_FINAL := $(TOP_RESULTS)/6_final.odb
TOP_LIBS   = $(shell $(TOP_ORFS) -s print-$(1) | sed -n 's/^$(1): //p')
TOP_FLAT   = FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  FLAT_TILE_NETLIST=$(TILE_VIEWS)/ffe_tile.v FLAT_TILE_SPEF=$(TILE_VIEWS)/ffe_tile.spef \
  FLAT_SDC=$(CURDIR)/constraints/moldavite_ffe/func.sdc
TOP_STA    = sta -no_init -no_splash -exit scripts/$(1).tcl > $(TOP_REPORTS)/$(2).log 2>&1 \
  && cat $(TOP_REPORTS)/$(2).log || { cat $(TOP_REPORTS)/$(2).log; false; }

.PHONY: top-checks
TOP_CHECK_FAILS = $(TOP_REPORTS)/top_checks_failed.txt
top-checks:
	rm -f $(TOP_CHECK_FAILS)
	$(TOP_FLAT) FLAT_LIBS='$(call TOP_LIBS,SLOW_LIB_FILES)' FLAT_CORNER=slow \
	  FLAT_REPORT=$(TOP_REPORTS)/flat_timing_slow.rpt $(call TOP_STA,flat_timing,flat_timing_slow) \
	  || echo flat_timing_slow >> $(TOP_CHECK_FAILS)
	$(TOP_FLAT) FLAT_LIBS='$(call TOP_LIBS,FAST_LIB_FILES)' FLAT_CORNER=fast \
	  FLAT_REPORT=$(TOP_REPORTS)/flat_timing_fast.rpt $(call TOP_STA,flat_timing,flat_timing_fast) \
	  || echo flat_timing_fast >> $(TOP_CHECK_FAILS)
	$(TOP_FLAT) FLAT_LIBS='$(call TOP_LIBS,SLOW_LIB_FILES)' FLAT_INSERTION_LIMIT_PS=595 FLAT_SKEW_LIMIT_PS=100 \
	  $(call TOP_STA,flat_clock,flat_clock) || echo flat_clock >> $(TOP_CHECK_FAILS)
	$(TOP_FLAT) FLAT_LIBS='$(call TOP_LIBS,SLOW_LIB_FILES)' FANOUT_LIMIT=24 \
	  $(call TOP_STA,feeder_fanout,feeder_fanout) || echo feeder_fanout >> $(TOP_CHECK_FAILS)
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share VT_ODB=$(TOP_FINAL) \
	  || echo vt_share >> $(TOP_CHECK_FAILS)
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/top_channels.tcl RUN_LOG_NAME_STEM=top_channels \
	  CHANNEL_ODB=$(TOP_FINAL) CHANNEL_LIMIT_UM=10 || echo top_channels >> $(TOP_CHECK_FAILS)
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
	  CHECK_ODB=$(TOP_FINAL) || echo check_top_floorplan >> $(TOP_CHECK_FAILS)
	@if [ -s $(TOP_CHECK_FAILS) ]; then echo "Top checks FAIL: $$(tr '\n' ' ' < $(TOP_CHECK_FAILS))"; exit 1; fi
	@echo "Top checks PASS"

# CHECKS ON BAD INPUTS
# Each check above is run once on a copy of the routed top made bad on purpose
# (tests/cases/top_bad_layout.tcl and top_bad_netlist.py), and this target fails unless
# every one of them fails.
TOP_BAD := $(TOP_WORK)/bad_inputs
TOP_EXPECT_FAIL = { $(1) > $(TOP_BAD)/$(2).log 2>&1 && { echo "$(2) passed a bad input"; exit 1; } || \
  grep -h -E "FAIL|Error" $(TOP_BAD)/$(2).log | grep -v "^make" | head -n 4; }

.PHONY: top-checks-bad
top-checks-bad:
	rm -rf $(TOP_BAD)
	mkdir -p $(TOP_BAD)
	for kind in channel orient tail vt; do \
	  $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/tests/cases/top_bad_layout.tcl RUN_LOG_NAME_STEM=bad_$$kind \
	    BAD_FINAL_ODB=$(TOP_FINAL) BAD_DIR=$(TOP_BAD) BAD_KIND=$$kind > $(TOP_BAD)/make_$$kind.log 2>&1 || exit 1; \
	done
	python3 tests/cases/top_bad_netlist.py $(TOP_RESULTS)/6_final.v $(TOP_BAD)
	touch $(TOP_BAD)/empty.spef
	$(call TOP_EXPECT_FAIL,$(TOP_FLAT) FLAT_LIBS='$(call TOP_LIBS,SLOW_LIB_FILES)' FLAT_CORNER=slow \
	  FLAT_TOP_NETLIST=$(TOP_BAD)/bad_clock.v FLAT_REPORT=$(TOP_BAD)/flat_timing.rpt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl,flat_timing_clock)
	$(call TOP_EXPECT_FAIL,$(TOP_FLAT) FLAT_LIBS='$(call TOP_LIBS,SLOW_LIB_FILES)' FLAT_CORNER=slow \
	  FLAT_TILE_SPEF=$(TOP_BAD)/empty.spef FLAT_REPORT=$(TOP_BAD)/flat_timing.rpt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl,flat_timing_spef)
	$(call TOP_EXPECT_FAIL,$(TOP_FLAT) FLAT_LIBS='$(call TOP_LIBS,SLOW_LIB_FILES)' FLAT_TOP_NETLIST=$(TOP_BAD)/bad_clock.v \
	  FLAT_INSERTION_LIMIT_PS=595 FLAT_SKEW_LIMIT_PS=100 sta -no_init -no_splash -exit scripts/flat_clock.tcl,flat_clock)
	$(call TOP_EXPECT_FAIL,$(TOP_FLAT) FLAT_LIBS='$(call TOP_LIBS,SLOW_LIB_FILES)' FLAT_TOP_NETLIST=$(TOP_BAD)/bad_fanout.v \
	  FANOUT_LIMIT=24 sta -no_init -no_splash -exit scripts/feeder_fanout.tcl,feeder_fanout)
	$(call TOP_EXPECT_FAIL,$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl RUN_LOG_NAME_STEM=vt_share_bad \
	  VT_ODB=$(TOP_BAD)/bad_vt.odb,vt_share)
	$(call TOP_EXPECT_FAIL,$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/top_channels.tcl RUN_LOG_NAME_STEM=top_channels_bad \
	  CHANNEL_ODB=$(TOP_BAD)/bad_channel.odb CHANNEL_LIMIT_UM=10,top_channels)
	$(call TOP_EXPECT_FAIL,$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_top_floorplan_bad CHECK_ODB=$(TOP_BAD)/bad_orient.odb,check_top_floorplan)
	$(call TOP_EXPECT_FAIL,$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_top_floorplan_tail CHECK_ODB=$(TOP_BAD)/bad_tail.odb,check_top_floorplan_tail)
	@echo "Top checks on bad inputs: every one failed"

# SCAN REORDER ON BAD CHAINS
# The reorder after the tree (flow/moldavite_ffe/scan_reorder.tcl) must pass on the
# clock tree database as it is, and stop, with its own message, on a chain that forks,
# on chains that mix clocks and on a data load moved inside the restitch
# (tests/cases/scan_reorder_bad.tcl), each made from the clock tree database.
SCAN_REORDER_ODB ?= $(TOP_RESULTS)/4_cts.odb
SCAN_REORDER_BAD := $(TOP_WORK)/bad_scan_reorder

.PHONY: scan-reorder-bad
scan-reorder-bad:
	rm -rf $(SCAN_REORDER_BAD)
	mkdir -p $(SCAN_REORDER_BAD)
	$(TOP_RUN) RUN_SCRIPT=$(CURDIR)/tests/cases/scan_reorder_bad.tcl RUN_LOG_NAME_STEM=scan_reorder_bad_none \
	  BAD_ODB=$(SCAN_REORDER_ODB) BAD_KIND=none > $(SCAN_REORDER_BAD)/none.log 2>&1 || \
	  { tail -n 5 $(SCAN_REORDER_BAD)/none.log; echo "scan reorder failed on the unchanged database"; exit 1; }
	grep -h "FLW-9108" $(SCAN_REORDER_BAD)/none.log
	for kind in fork clock data; do \
	  if $(TOP_RUN) RUN_SCRIPT=$(CURDIR)/tests/cases/scan_reorder_bad.tcl RUN_LOG_NAME_STEM=scan_reorder_bad_$$kind \
	    BAD_ODB=$(SCAN_REORDER_ODB) BAD_KIND=$$kind > $(SCAN_REORDER_BAD)/$$kind.log 2>&1; then \
	    echo "scan reorder passed the $$kind case"; exit 1; \
	  fi; \
	  grep -h "Error: .*SCAN:" $(SCAN_REORDER_BAD)/$$kind.log || { echo "scan reorder failed the $$kind case without its message"; exit 1; }; \
	done
	@echo "Scan reorder on bad chains: every one stopped"

# BUMP FEED POINTS
# The [power] sources of signoff/moldavite_ffe.toml, written from the top's grid.
.PHONY: top-bump-sources
top-bump-sources:
	openroad -python -exit scripts/bump_sources.py $(TOP_RESULTS)/2_floorplan.odb $(TOP_REPORTS)/bump_sources.toml

# ROUTED LAYOUT PICTURE
# Written by this target from the routed database, in 16 colours to keep it small.
.PHONY: top-routed-image
top-routed-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_FINAL) IMAGE_WIDTH=500 \
	  IMAGE_FILE=$(TOP_REPORTS)/routed.png openroad -no_init -threads 1 -exit flow/moldavite_ffe/routed_image.tcl
	convert $(TOP_REPORTS)/routed.png -colors 16 -strip \
	  -set comment "Generated by make top-routed-image from the routed moldavite_ffe database" \
	  PNG8:doc/images/moldavite_ffe_routed.png
