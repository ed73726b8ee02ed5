SHELL := /bin/bash
.DEFAULT_GOAL := ci

SIGNOFF_OUT := build/signoff-runs
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

include $(sort $(wildcard mk/*.mk))

# SIGN-OFF CONFIGURATION
.PHONY: ci lock design-check bench-check mutants-check top-synth-early

# CI
# Each step stops the run on a failure. The closing line counts the steps.
CI_STEPS := lock model tile-test four-state mutants-check tile-ci scan-flush-ci top-synth-early
ci:
	@passed=0; for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "$$passed passed, 1 failed"; exit 1; }; \
	  passed=$$((passed + 1)); \
	done; echo "$$passed passed, 0 failed"

lock:
	signoff lock

design-check:
	signoff run signoff/ffe_tile.toml --only lock,design --out $(SIGNOFF_OUT)/tile-design
	signoff run signoff/moldavite_ffe.toml --only lock,design --out $(SIGNOFF_OUT)/top-design

bench-check:
	signoff run signoff/moldavite_ffe.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-bench
	signoff run signoff/ffe_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tile-bench

mutants-check:
	signoff run signoff/moldavite_ffe.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top-mutants
	signoff run signoff/ffe_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/tile-mutants

# The chains are stitched after the first global placement, so CI flushes them there.
.PHONY: scan-flush-ci
scan-flush-ci:
	$(MAKE) --no-print-directory scan-flush-tile SCAN_TILE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb

# The top is not placed in CI, so its early checks run on the synthesized netlist, with
# tile views written from the tile's global placement.
CI_TILE_VIEWS := $(CURDIR)/build/ci_tile_views
top-synth-early:
	$(MAKE) --no-print-directory top-trial-views TRIAL_TILE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb TRIAL_TILE_VIEWS=$(CI_TILE_VIEWS)
	$(MAKE) --no-print-directory top-synth TILE_VIEWS=$(CI_TILE_VIEWS)
	signoff run signoff/moldavite_ffe.toml --early $(TOP_RESULTS)/1_2_yosys.v -D tile_views=build/ci_tile_views \
	  --out build/signoff-early-top-synth

# FULL BUILD AND SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off runs and the project's own
# checks. The tile runs first, because the top takes its views and its sign-off report.
.PHONY: signoff views
# Each level's full run adds its row to runs/signoff.csv.
SIGNOFF_RECORD ?= --record
signoff: tile-signoff scan-flush-tile four-state top-route top-checks scan-flush-top views
	signoff run signoff/moldavite_ffe.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff-top-full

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
