# ECOS ON RELEASE 1.1'S TOP
# Release 1.1's RTL, testbench and model stay as they are, so that make rebuilds its
# top. Each ECO's changes are a patch set in eco/, and its copy of the sources carries
# the sets of the ECOs before it as well, applied in order. The ECOs run one after the
# other, each on the final top of the one before: the capture stride (release 1.2) on
# release 1.1's top, and the reset flag mend on the capture stride's. ECO_NAME names
# the ECO that a target makes or judges, ECO_SETS its patch sets and ECO_START its
# start. They default to the last ECO, whose top is the one delivered.
CAPTURE_STRIDE_FINAL := $(CURDIR)/build/eco_capture_stride/flow/results/asap7/moldavite_ffe/base/6_final.odb
ECO_NAME    ?= reset_flag
ECO_SETS    ?= capture_stride reset_flag
ECO_START   ?= $(CAPTURE_STRIDE_FINAL)
ECO_ANCHORS ?= clear_wait=clear_armed
ECO_SOURCES := build/eco/$(ECO_NAME)
ECO_PATCHES := $(foreach set,$(ECO_SETS),$(sort $(wildcard eco/$(set)/*.patch)))

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 -f -s --no-backup-if-mismatch < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done

# The ECO's bench, coverage and mutants on the patched copy, and its model tests and
# four-state run, as CI runs them.
ECO_MUTANT_JOBS ?=
.PHONY: eco-check
eco-check: eco-sources
	cd $(ECO_SOURCES)/model && OMP_NUM_THREADS=1 PYTHONPYCACHEPREFIX=$(CURDIR)/build/eco_model_cache \
	  python3 -m unittest test_ffe_model > $(CURDIR)/build/eco_model.log 2>&1 || { cat $(CURDIR)/build/eco_model.log; exit 1; }
	tail -n 3 build/eco_model.log
	$(MAKE) --no-print-directory four-state FOUR_STATE_DESIGN=designs/moldavite_ffe_$(ECO_NAME).json \
	  FOUR_STATE_DIR=$(CHECKS_DIR)/four_state_$(ECO_NAME)
	signoff run signoff/moldavite_ffe_$(ECO_NAME).toml --only lock,design,bench,coverage,mutants \
	  $(addprefix -j ,$(ECO_MUTANT_JOBS)) --out $(SIGNOFF_OUT)/$(ECO_NAME)-mutants

# ECO STAGES
# Each stage writes one result under build/eco_NAME and runs again when that result is
# missing or older than the scripts and results that it reads. The start is the final
# top of the ECO before, which make rebuilds from this checkout.
ECO_WORK      := $(CURDIR)/build/eco_$(ECO_NAME)
ECO_SYNTH     := $(ECO_WORK)/synth
ECO_PATCH     := $(ECO_WORK)/patch
ECO_FLOW      := $(ECO_WORK)/flow
ECO_RESULTS   := $(ECO_FLOW)/results/asap7/moldavite_ffe/base
ECO_REPORTS   := $(ECO_FLOW)/reports/asap7/moldavite_ffe/base
ECO_CORES     ?= 8
ECO_NLDM      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS      := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT,$(wildcard $(ECO_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(foreach vt,LVT RVT,$(wildcard $(ECO_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_2*.lib)) \
  $(TILE_VIEWS)/ffe_tile_slow.lib $(ECO_NLDM)/fakeram_256x128.lib
ECO_SCRIPTS   := flow/moldavite_ffe
ECO_ORFS       = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/moldavite_ffe/config.mk NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'
ECO_RUN        = $(ECO_ORFS) WORK_HOME=$(ECO_FLOW) run

.PHONY: eco-synth eco-patch eco-place eco-route

# SYNTHESIS OF THE PATCHED RTL
# The top's own synthesis, on the patched copy, in a work folder of its own.
eco-synth: $(ECO_RESULTS)/1_2_yosys.v
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_PATCHES) $(wildcard rtl/*.sv) flow/moldavite_ffe/config.mk
	$(MAKE) --no-print-directory eco-sources
	rm -rf $(ECO_SYNTH)
	$(ECO_ORFS) WORK_HOME=$(ECO_SYNTH) RTL_DIR=$(CURDIR)/$(ECO_SOURCES)/rtl synth
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SYNTH)/results/asap7/moldavite_ffe/base/1_2_yosys.v $@

# The start is a final database that make signoff routes first; made alone, the ECO
# stops here when it is missing.
$(ECO_START):
	@test -f $@ || { echo "eco: no start database $@, make top-route first"; exit 1; }

# FUNCTIONAL PATCH
# flow/moldavite_ffe/eco_patch.py: the changed and new registers' cones, proved by z3,
# with the new registers made scan flops in the nearest chains of their clocks. A new
# register is placed at the start's register of the same unit and name stem, or at the
# register that ECO_ANCHORS names for its stem (stem=register).
eco-patch: $(ECO_PATCH)/7_1_patch.odb
$(ECO_PATCH)/7_1_patch.odb: $(ECO_RESULTS)/1_2_yosys.v $(ECO_START) $(ECO_SCRIPTS)/eco_patch.py $(ECO_SCRIPTS)/eco_netlist.py \
  $(ECO_SCRIPTS)/eco_flatten.tcl
	mkdir -p $(ECO_PATCH)
	ECO_LIBS='$(ECO_LIBS)' ECO_SYNTH_NETLIST=$< ECO_NEW_JSON=$(ECO_PATCH)/resynthesized.json \
	  yosys -q -c $(ECO_SCRIPTS)/eco_flatten.tcl -l $(ECO_PATCH)/flatten.log > /dev/null
	ECO_LIBS='$(ECO_LIBS)' ECO_WORK=$(ECO_PATCH) ECO_START_ODB=$(ECO_START) ECO_NEW_JSON=$(ECO_PATCH)/resynthesized.json \
	  ECO_PATCH_ODB=$@ ECO_PATCH_REPORT=$(ECO_PATCH)/patch.rpt ECO_NAME_PREFIX=eco_$(ECO_NAME) ECO_ANCHORS='$(ECO_ANCHORS)' \
	  openroad -python -exit $(ECO_SCRIPTS)/eco_patch.py > $(ECO_PATCH)/patch.log 2>&1 || { tail -n 20 $(ECO_PATCH)/patch.log; exit 1; }
	grep -v "^new \|^changed " $(ECO_PATCH)/patch.rpt | grep -v "gates copied" || true

# PLACEMENT OF THE NEW CELLS
eco-place: $(ECO_PATCH)/7_2_place.odb
$(ECO_PATCH)/7_2_place.odb: $(ECO_PATCH)/7_1_patch.odb $(ECO_SCRIPTS)/eco_place.tcl $(ECO_SCRIPTS)/eco_nets.py
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPTS)/eco_place.tcl RUN_LOG_NAME_STEM=eco_place \
	  ECO_PLACE_IN=$< ECO_PLACE_NEW=$(ECO_PATCH)/created.txt ECO_PLACE_OUT=$@
	ECO_START_ODB=$(ECO_START) ECO_NETS_ODB=$@ ECO_NETS_FILE=$(ECO_PATCH)/place_nets.txt \
	  openroad -python -exit $(ECO_SCRIPTS)/eco_nets.py 2>&1 | grep "^ECO nets"

# ROUTE OF THE TOUCHED NETS
# flow/moldavite_ffe/eco_route_nets.tcl routes only the nets in its list, with every
# other net held as it is, for ECO_ROUTE_PASSES passes in the first round. The nets of
# any violations left are routed again in further rounds, each in a session of its
# own, up to ECO_ROUTE_ROUNDS rounds; a database with violations after the last one
# stops the ECO. ECO_ROUTE copies the database when its list names no net.
# Release 1.2 routed the capture stride on 8 threads, which it keeps, so that its top is
# rebuilt exactly where a route has no record. The last ECO's routes take 14, since
# nothing runs beside them.
#
# RECORDED ROUTES
# A released ECO's routes are kept as records in eco/NAME/routes, one for each route
# (eco_route, eco_route_post_slow, eco_route_post_fast, eco_route_last_slow), written by
# make eco-record-routes from a build that routed them. Where a record exists, the route
# writes the recorded wires (flow/moldavite_ffe/eco_wires.py) in place of routing: the
# input must equal the recorded input in placement, connectivity and every wire, and the
# result must equal the recorded output, or the stage stops. The top is then the
# released one, wire for wire, without the router's whole-die passes (about 40 minutes
# a round on this machine). ECO_ROUTE_REPLAY=0 routes every net, as the records' run did.
ECO_ROUTE_CORES  ?= 14
ECO_ROUTE_ROUNDS ?= 5
ECO_ROUTE_REPLAY ?= 1
ECO_RECORDS      := eco/$(ECO_NAME)/routes
ECO_ROUTE = ( if ! grep -q . $(2); then cp $(1) $(3); exit 0; fi; \
	if [ "$(ECO_ROUTE_REPLAY)" = 1 -a -f $(ECO_RECORDS)/$(4).json.gz ]; then \
	  ECO_WIRES_MODE=apply ECO_WIRES_IN=$(1) ECO_WIRES_NETS=$(2) ECO_WIRES_FILE=$(ECO_RECORDS)/$(4).json.gz \
	    ECO_WIRES_OUT=$(3) openroad -python -exit $(ECO_SCRIPTS)/eco_wires.py > $(ECO_PATCH)/$(4)_replay.log 2>&1 \
	    || { tail -n 20 $(ECO_PATCH)/$(4)_replay.log; exit 1; }; \
	  grep "^ECO wires" $(ECO_PATCH)/$(4)_replay.log; exit 0; \
	fi; \
	input=$(1); nets=$(2); \
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  passes=$$([ $$round -eq 1 ] && echo 4 || echo 20); \
	  $(ECO_RUN) NUM_CORES=$(ECO_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPTS)/eco_route_nets.tcl \
	    RUN_LOG_NAME_STEM=$(4)_$$round ECO_ROUTE_STEM=$(4)_$$round ECO_ROUTE_ODB=$$input ECO_ROUTE_NETS=$$nets \
	    ECO_ROUTE_PASSES=$$passes ECO_ROUTE_OUT=$(3).round_$$round ECO_ROUTE_AGAIN=$(3).again_$$round || exit 1; \
	  if [ ! -s $(3).again_$$round ]; then mv $(3).round_$$round $(3); exit 0; fi; \
	  input=$(3).round_$$round; nets=$(3).again_$$round; \
	done; \
	echo "ECO route: violations left after $(ECO_ROUTE_ROUNDS) rounds"; exit 1 )
ECO_NETS = ECO_START_ODB=$(1) ECO_NETS_ODB=$(2) ECO_NETS_FILE=$(3) \
	  openroad -python -exit $(ECO_SCRIPTS)/eco_nets.py 2>&1 | grep "^ECO nets"

# TIMING REPAIR
# The whole top at SS and then at FF, with the release's ECO margins
# (flow/moldavite_ffe/eco_repair.tcl); the new buffers are placed as the patch's cells
# were. The first pair of rounds runs before the route, with the new nets estimated
# from placement, so that the route takes the hold cells of the new scan hops with the
# patch; the second pair times the routed top and routes whatever it changes.
# Setup is repaired only where the corner misses, up to ECO_PATCH_SETUP_MARGIN ps: the
# release's own margin (ECO_SETUP_MARGIN, 30 ps) lies above the start's worst slack at
# SS (+20.7 ps), and the repair would then buffer paths that the patch never touched.
ECO_PATCH_SETUP_MARGIN ?= 5
# There the new loads of a start net on such a path move behind one buffer of this cell.
ECO_ISOLATE_CELL ?= BUFx2_ASAP7_75t_L
ECO_REPAIR_PLACE = $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_$(4)_$(2) \
	  ECO_EXTRACT_ODB=$(1) ECO_EXTRACT_SPEF=$(ECO_PATCH)/repair_$(4)_$(2).spef && \
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair_$(4)_$(2) \
	  ECO_CORNER=$(2) ECO_REPAIR_IN=$(1) ECO_REPAIR_SPEF=$(ECO_PATCH)/repair_$(4)_$(2).spef \
	  ECO_PATCH_SETUP_MARGIN=$(ECO_PATCH_SETUP_MARGIN) ECO_ISOLATE_CELL=$(ECO_ISOLATE_CELL) ECO_NAME_PREFIX=eco_$(ECO_NAME) \
	  ECO_REPAIR_OUT=$(ECO_PATCH)/repair_$(4)_$(2).odb \
	  ECO_REPAIR_NEW=$(ECO_PATCH)/repair_$(4)_$(2).txt ECO_REPAIR_WORK=$(ECO_PATCH) && \
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPTS)/eco_place.tcl RUN_LOG_NAME_STEM=eco_place_$(4)_$(2) \
	  ECO_PLACE_IN=$(ECO_PATCH)/repair_$(4)_$(2).odb ECO_PLACE_NEW=$(ECO_PATCH)/repair_$(4)_$(2).txt ECO_PLACE_OUT=$(3)
ECO_REPAIR_ROUTE = $(call ECO_REPAIR_PLACE,$(1),$(2),$(ECO_PATCH)/repair_$(4)_$(2)_place.odb,$(4)) && \
	$(call ECO_NETS,$(1),$(ECO_PATCH)/repair_$(4)_$(2)_place.odb,$(ECO_PATCH)/repair_$(4)_$(2)_nets.txt) && \
	$(call ECO_ROUTE,$(ECO_PATCH)/repair_$(4)_$(2)_place.odb,$(ECO_PATCH)/repair_$(4)_$(2)_nets.txt,$(3),eco_route_$(4)_$(2))

.PHONY: eco-route eco-repair
$(ECO_PATCH)/7_3_slow.odb: $(ECO_PATCH)/7_2_place.odb $(ECO_SCRIPTS)/eco_repair.tcl $(ECO_SCRIPTS)/eco_extract.tcl
	$(call ECO_REPAIR_PLACE,$<,slow,$@,pre)
$(ECO_PATCH)/7_4_fast.odb: $(ECO_PATCH)/7_3_slow.odb
	$(call ECO_REPAIR_PLACE,$<,fast,$@,pre)

eco-route: $(ECO_PATCH)/7_5_route.odb
$(ECO_PATCH)/7_5_route.odb: $(ECO_PATCH)/7_4_fast.odb $(ECO_SCRIPTS)/eco_route_nets.tcl $(ECO_SCRIPTS)/eco_wires.py \
  $(wildcard $(ECO_RECORDS)/*.json.gz)
	$(call ECO_NETS,$(ECO_START),$<,$(ECO_PATCH)/route_nets.txt)
	$(call ECO_ROUTE,$<,$(ECO_PATCH)/route_nets.txt,$@,eco_route)

# The round at FF reroutes the nets of its hold cells and the held nets that cross
# them, so a last round at SS times the top again; where nothing misses, it routes
# nothing and copies its input.
eco-repair: $(ECO_PATCH)/7_8_slow.odb
$(ECO_PATCH)/7_6_slow.odb: $(ECO_PATCH)/7_5_route.odb
	$(call ECO_REPAIR_ROUTE,$<,slow,$@,post)
$(ECO_PATCH)/7_7_fast.odb: $(ECO_PATCH)/7_6_slow.odb
	$(call ECO_REPAIR_ROUTE,$<,fast,$@,post)
$(ECO_PATCH)/7_8_slow.odb: $(ECO_PATCH)/7_7_fast.odb
	$(call ECO_REPAIR_ROUTE,$<,slow,$@,last)

# RECORDING THE ROUTES
# make eco-record-routes ECO_NAME=NAME writes a record of each route of the ECO's build
# that routed nets (ECO_RECORD_STEMS, default all four) into eco/NAME/routes: the input
# and output databases of the route and its list of nets must be there. Made from a
# build with ECO_ROUTE_REPLAY=0, or one whose routes ran before the records existed.
ECO_ROUTE_CALLS  := eco_route:7_4_fast:route_nets:7_5_route \
  eco_route_post_slow:repair_post_slow_place:repair_post_slow_nets:7_6_slow \
  eco_route_post_fast:repair_post_fast_place:repair_post_fast_nets:7_7_fast \
  eco_route_last_slow:repair_last_slow_place:repair_last_slow_nets:7_8_slow
ECO_RECORD_STEMS ?= eco_route eco_route_post_slow eco_route_post_fast eco_route_last_slow
.PHONY: eco-record-routes
eco-record-routes:
	mkdir -p $(ECO_RECORDS)
	for call in $(filter $(addsuffix :%,$(ECO_RECORD_STEMS)),$(ECO_ROUTE_CALLS)); do \
	  IFS=: read stem input nets output <<< "$$call"; \
	  for file in $$input.odb $$nets.txt $$output.odb; do \
	    test -f $(ECO_PATCH)/$$file || { echo "eco-record-routes: no $(ECO_PATCH)/$$file"; exit 1; }; \
	  done; \
	  if ! grep -q . $(ECO_PATCH)/$$nets.txt; then echo "$$stem: no nets to route, nothing recorded"; continue; fi; \
	  test ! -f $(ECO_PATCH)/$${stem}_replay.log || { echo "eco-record-routes: $$stem was replayed in this build"; exit 1; }; \
	  ECO_WIRES_MODE=record ECO_WIRES_IN=$(ECO_PATCH)/$$input.odb ECO_WIRES_OUT=$(ECO_PATCH)/$$output.odb \
	    ECO_WIRES_NETS=$(ECO_PATCH)/$$nets.txt ECO_WIRES_FILE=$(ECO_RECORDS)/$$stem.json.gz \
	    openroad -python -exit $(ECO_SCRIPTS)/eco_wires.py 2>&1 | grep "^ECO wires" || exit 1; \
	done

# FINISH
# The repaired top becomes the ECO's 6_1_fill.odb, and the flow's own final report and
# GDS merge write 6_final.* from it.
eco-stages: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_PATCH)/7_8_slow.odb
	mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	rm -f $(ECO_RESULTS)/6_final.*
	$(ECO_ORFS) WORK_HOME=$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
	ECO_START_ODB=$(ECO_START) ECO_NETS_ODB=$(ECO_RESULTS)/6_final.odb ECO_NETS_FILE=$(ECO_RESULTS)/changed_nets.txt \
	  openroad -python -exit $(ECO_SCRIPTS)/eco_nets.py 2>&1 | grep "^ECO nets"

# ALL ECOS IN ORDER
# make eco runs the capture stride's stages, with release 1.2's settings, and then the
# last ECO's. The reset flag mend places its hold-off counter at the register that it
# arms.
CAPTURE_STRIDE_SETTINGS := ECO_NAME=capture_stride ECO_SETS=capture_stride ECO_START=$(TOP_RESULTS)/6_final.odb ECO_ANCHORS= \
  ECO_ROUTE_CORES=8

.PHONY: eco eco-stages eco-capture-stride eco-capture-stride-synth
eco-capture-stride:
	$(MAKE) --no-print-directory $(CAPTURE_STRIDE_SETTINGS) eco-stages
eco-capture-stride-synth:
	$(MAKE) --no-print-directory $(CAPTURE_STRIDE_SETTINGS) eco-synth
eco: eco-capture-stride
	$(MAKE) --no-print-directory eco-stages

# CHECKS, VIEWS AND SIGN-OFF OF THE ECO'D TOP
# The top's own checks and scan flush, run on the ECO's results, and its hand-off views
# in build/eco_NAME/flow/views. The delivered top is the last ECO's, reset_flag.
ECO_VIEWS := $(ECO_FLOW)/views

.PHONY: eco-checks eco-scan-flush eco-views eco-signoff
eco-checks:
	$(MAKE) --no-print-directory top-checks TOP_RESULTS=$(ECO_RESULTS) TOP_REPORTS=$(ECO_REPORTS)

eco-scan-flush:
	$(MAKE) --no-print-directory scan-flush-top SCAN_TOP_ODB=$(ECO_RESULTS)/6_final.odb CHECKS_DIR=build/checks_$(ECO_NAME)

eco-views:
	$(MAKE) --no-print-directory top-views TOP_RESULTS=$(ECO_RESULTS) TOP_VIEWS=$(ECO_VIEWS)
	python3 scripts/view_ports.py $(ECO_VIEWS)/moldavite_ffe.lef $(ECO_VIEWS)/moldavite_ffe.v moldavite_ffe

# Made alone, the checks and views read the ECO's results as they are; for
# eco-signoff they wait until the ECO's stages are made. ECO_NAME names the ECO'd top
# that they judge.
ifneq ($(filter eco-signoff,$(MAKECMDGOALS)),)
eco-checks eco-scan-flush eco-views: eco-stages
endif
# make signoff runs eco-check before and sets ECO_CHECK_DONE.
# The sign-off run comes last, with nothing beside it, so it takes 14 threads.
eco-signoff: eco-stages $(if $(ECO_CHECK_DONE),,eco-check) eco-checks eco-scan-flush eco-views
	signoff run signoff/moldavite_ffe_$(ECO_NAME).toml -j 14 $(SIGNOFF_RECORD) --out build/signoff-$(ECO_NAME)-full

# PICTURES OF THE ECO
# The ECO'd top with the nets that the ECO routed and its new cells highlighted, and a
# second picture of where most new cells lie, in 16 colours to keep them small.
.PHONY: eco-image
eco-image:
	ECO_START_ODB=$(ECO_START) ECO_CELLS_ODB=$(ECO_RESULTS)/6_final.odb ECO_CELLS_FILE=$(ECO_REPORTS)/new_cells.txt \
	  openroad -python -exit $(ECO_SCRIPTS)/eco_cells.py 2>&1 | grep "^ECO cells"
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_NETS=$(ECO_RESULTS)/changed_nets.txt \
	  IMAGE_CELLS=$(ECO_REPORTS)/new_cells.txt IMAGE_WIDTH=500 IMAGE_FILE=$(ECO_REPORTS)/eco.png \
	  IMAGE_ZOOM_FILE=$(ECO_REPORTS)/eco_zoom.png openroad -no_init -threads 1 -exit $(ECO_SCRIPTS)/eco_image.tcl
	for v in "" _zoom; do \
	  convert $(ECO_REPORTS)/eco$$v.png -colors 16 -strip \
	    -set comment "Generated by make eco-image from the ECO'd moldavite_ffe database" \
	    PNG8:doc/images/moldavite_ffe_eco_$(ECO_NAME)$$v.png || exit 1; \
	done
