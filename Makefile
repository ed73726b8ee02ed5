SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_OUT := build/signoff-runs
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

# The ECO's stages name the tile's views and the top's results in their prerequisites,
# which make expands as it reads them: the two flows' files come first.
include mk/flow_tile.mk mk/flow_top.mk
include $(filter-out mk/flow_tile.mk mk/flow_top.mk,$(sort $(wildcard mk/*.mk)))

# SIGN-OFF CONFIGURATION
.PHONY: ci lock design-check bench-check mutants-check top-synth-early

# CI
# The steps run side by side, and each writes its log to build/ci, which is printed in
# full when the step fails. A failed step stops only the steps that need its results.
# The closing line counts the steps, with those not run among the failed. The thread
# counts keep the steps together within about 12 of the CI machine's 15 cores: 4 for
# the tile flow, 6 for the mutants, 3 for the reset flag ECO's bench and mutants, 2
# for the tile's early run, 1 for each trial view and 6 for the top's early run, which
# comes last. Global placement of the tile gives
# the same database on 4 threads as on 8.
CI_STEPS    := lock model tile-test four-state mutants-check eco-check tile-ci scan-flush-ci top-synth-early
CI_LOGS     := build/ci
CI_SETTINGS := TILE_CORES=4 MUTANT_JOBS=6 ECO_MUTANT_JOBS=3 TILE_EARLY_JOBS=2 TRIAL_VIEW_CORES=1 TOP_EARLY_JOBS=6

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(CI_STEPS:%=ci-%); \
	  status=$$?; \
	  passed=$$(ls $(CI_LOGS) | sed -n 's/\.passed$$//p' | xargs); \
	  failed=$$(ls $(CI_LOGS) | sed -n 's/\.failed$$//p' | xargs); \
	  skipped=$$(for step in $(CI_STEPS); do \
	    test -e $(CI_LOGS)/$$step.passed -o -e $(CI_LOGS)/$$step.failed || echo $$step; done | xargs); \
	  test -z "$$failed" || echo "Failed: $$failed"; \
	  test -z "$$skipped" || echo "Not run: $$skipped"; \
	  echo "$$(wc -w <<< "$$passed") passed, $$(wc -w <<< "$$failed $$skipped") failed"; \
	  test $$status -eq 0 -a -z "$$failed$$skipped"

# CI_RUN makes a target into the log of a step. tile-ci runs in two parts, so that the
# steps that read the tile's global placement need not wait for its checks.
CI_RUN = start=$$(date +%s); echo "=== $(1): $(2) started"; \
  if $(MAKE) --no-print-directory -j1 -S $(2) $(CI_SETTINGS) >> $(CI_LOGS)/$(1).log 2>&1; then \
    echo "=== $(1): $(2) passed in $$(( $$(date +%s) - start )) s"; \
  else \
    echo "=== $(1): $(2) FAILED after $$(( $$(date +%s) - start )) s, $(CI_LOGS)/$(1).log follows"; \
    cat $(CI_LOGS)/$(1).log; echo "=== end of $(1)"; touch $(CI_LOGS)/$(1).failed; exit 1; \
  fi

.PHONY: $(CI_STEPS:%=ci-%) ci-tile-gp
$(CI_STEPS:%=ci-%): ci-%:
	@$(call CI_RUN,$*,$(if $(filter tile-ci,$*),tile-gp-checks,$*))
	@touch $(CI_LOGS)/$*.passed

ci-tile-gp:
	@$(call CI_RUN,tile-ci,tile-gp)

ci-tile-ci ci-scan-flush-ci ci-top-synth-early: ci-tile-gp

lock:
	signoff lock

design-check:
	signoff run signoff/ffe_tile.toml --only lock,design --out $(SIGNOFF_OUT)/tile-design
	signoff run signoff/moldavite_ffe.toml --only lock,design --out $(SIGNOFF_OUT)/top-design

bench-check:
	signoff run signoff/moldavite_ffe.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-bench
	signoff run signoff/ffe_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tile-bench

# A sign-off run takes every core unless its JOBS variable is set.
MUTANT_JOBS    ?=
TOP_EARLY_JOBS ?=

mutants-check:
	signoff run signoff/moldavite_ffe.toml --only lock,design,bench,coverage,mutants $(addprefix -j ,$(MUTANT_JOBS)) \
	  --out $(SIGNOFF_OUT)/top-mutants
	signoff run signoff/ffe_tile.toml --only lock,design,bench,coverage,mutants $(addprefix -j ,$(MUTANT_JOBS)) \
	  --out $(SIGNOFF_OUT)/tile-mutants

# The chains are stitched after the first global placement, so CI flushes them there.
.PHONY: scan-flush-ci
scan-flush-ci:
	$(MAKE) --no-print-directory scan-flush-tile SCAN_TILE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory scan-flush-bad

# The top is not placed in CI, so its early checks run on the synthesized netlist, with
# tile views written from the tile's global placement.
CI_TILE_VIEWS := $(CURDIR)/build/ci_tile_views
top-synth-early:
	$(MAKE) --no-print-directory -j $(words $(TRIAL_CORNERS)) top-trial-views \
	  TRIAL_TILE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb TRIAL_TILE_VIEWS=$(CI_TILE_VIEWS)
	$(MAKE) --no-print-directory top-synth TILE_VIEWS=$(CI_TILE_VIEWS)
	signoff run signoff/moldavite_ffe.toml --early $(TOP_RESULTS)/1_2_yosys.v -D tile_views=build/ci_tile_views \
	  $(addprefix -j ,$(TOP_EARLY_JOBS)) --out build/signoff-early-top-synth

# FULL BUILD AND SIGN-OFF
# The tile from a clean checkout to GDS with its checks and sign-off run, release 1.1's
# top to GDS, the ECOs on it in order, and the delivered top, the last ECO's, with its
# own checks, views and sign-off run. Release 1.1's top and the capture stride's are
# only the starts of the ECOs, so they are built but not judged here.
# Run as make -j 3 signoff: the tile's checks and sign-off then run beside the top's
# synthesis and placement and the ECOs' synthesis, and the delivered top's checks, scan
# flush and views side by side. The edges below order the targets that read another's
# results; they are added only for this goal, so that a target made on its own does not
# remake the stages before it. The top's stamps wait for the tile's views, since their
# digest reads the tile LEF.
.PHONY: signoff views
# Each level's full run adds its row to runs/signoff.csv.
SIGNOFF_RECORD ?= --record
# The delivered ECO's RTL-level checks (make eco-check) run beside the top's flow, on 3
# threads, once the ECO's synthesis has read the patched copy that they copy again.
signoff: tile-signoff scan-flush-tile eco eco-check
	python3 scripts/view_ports.py $(TILE_VIEWS)/ffe_tile.lef $(TILE_VIEWS)/ffe_tile.v ffe_tile
	$(MAKE) --no-print-directory -j 3 eco-signoff ECO_CHECK_DONE=1

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
top-stamps top-synth scan-flush-tile eco-capture-stride-synth: tile-views
$(ECO_RESULTS)/1_2_yosys.v: tile-views
eco-capture-stride: top-route eco-capture-stride-synth eco-synth
eco-check: $(ECO_RESULTS)/1_2_yosys.v
signoff: ECO_MUTANT_JOBS = 3
endif

# HAND-OFF VIEWS
# GDS, LEF, Liberty by corner, netlists with and without physical cells, SPEF by
# corner and SDC by mode of each level, in build/ffe_tile/views and
# build/moldavite_ffe/views. The LEF's pins are then compared with the netlist's ports.
views: tile-views top-views
	python3 scripts/view_ports.py $(TILE_VIEWS)/ffe_tile.lef $(TILE_VIEWS)/ffe_tile.v ffe_tile
	python3 scripts/view_ports.py $(TOP_VIEWS)/moldavite_ffe.lef $(TOP_VIEWS)/moldavite_ffe.v moldavite_ffe

# The port check fails on a tile LEF that lost one pin.
.PHONY: views-bad
views-bad:
	python3 tests/cases/view_bad_lef.py $(TILE_VIEWS)/ffe_tile.lef build/views_bad/ffe_tile.lef 'eq_data[3]'
	! python3 scripts/view_ports.py build/views_bad/ffe_tile.lef $(TILE_VIEWS)/ffe_tile.v ffe_tile
