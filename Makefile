SHELL := /bin/bash
export TMPDIR := /tmp
JOBS ?= 8
# For example SIGNOFF_FLAGS=--record, which writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: all check placed-views ci-flow ci-checks model-check cases-check lock bench-tile bench-top early-tile early-top \
        signoff signoff-tile signoff-top views clean

all: tile-views top-views

-include flow/tile.mk
-include flow/top.mk
-include flow/checks.mk

# CHECKS RUN BY CI
check: lock model-check cases-check bench-top bench-tile ci-flow ci-checks early-tile early-top
	@echo "check: $(words $^) passed, 0 failed"

lock:
	signoff lock

model-check:
	python3 -m unittest discover -s model -v

cases-check:
	python3 tests/cases/generate.py --check
	python3 tests/cases/generate_tile.py --check

bench-top:
	signoff run signoff/pechora_mme.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci_pechora_mme

bench-tile:
	signoff run signoff/pechora_tile.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci_pechora_tile

ci-flow: tile-place
	openroad -exit -no_init scripts/check_floorplan.tcl

# Gating and Vt mix of the placed tile, and the four-state reset check
ci-checks: tile-place
	CHECK_FILE=$(TILE_PLACED_ODB) openroad -exit -no_init -no_splash -threads 1 scripts/gated_flops.tcl
	CHECK_FILE=$(TILE_PLACED_ODB) openroad -exit -no_init -no_splash -threads 1 scripts/slvt_share.tcl
	scripts/reset_xcheck

early-tile: tile-place
	signoff run signoff/pechora_tile.toml --early $(TILE_PLACED_ODB) -j $(JOBS) --out build/signoff/early_pechora_tile

# CI places the tile only, so the top is synthesized and checked against views
# of the placed tile.
PLACED_VIEWS := build/flow/pechora_tile/views_placed
PLACED_VIEW_RUN = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_views.tcl \
                  TILE_VIEW_SOURCE=$(CURDIR)/$(TILE_PLACED_ODB) TILE_VIEWS_DIR=$(CURDIR)/$(PLACED_VIEWS)

placed-views: tile-place
	$(PLACED_VIEW_RUN) TILE_VIEW_CORNER=slow RUN_LOG_NAME_STEM=ci_views_ss
	$(PLACED_VIEW_RUN) TILE_VIEW_CORNER=typical RUN_LOG_NAME_STEM=ci_views_tt
	$(PLACED_VIEW_RUN) TILE_VIEW_CORNER=fast RUN_LOG_NAME_STEM=ci_views_ff

early-top: placed-views
	$(MAKE) top-synth TOP_TILE_VIEWS=$(CURDIR)/$(PLACED_VIEWS)
	signoff run signoff/pechora_mme.toml --early $(TOP_SYNTH_NETLIST) -D tile_views=$(PLACED_VIEWS) -j $(JOBS) --out build/signoff/early_pechora_mme

# SIGN-OFF
# Both levels are built to GDS first. The command and the project's own checks then run on each level even
# when an earlier one fails, and the target fails at the end if any of them did.
signoff: tile-views tile-routed-picture top-views
	@status=0; \
	signoff run signoff/pechora_tile.toml -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/pechora_mme.toml -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

signoff-tile: tile-views
	signoff run signoff/pechora_tile.toml -j $(JOBS)

signoff-top: top-final
	signoff run signoff/pechora_mme.toml -j $(JOBS)

clean:
	rm -rf build/flow build/signoff
