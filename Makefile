# lavaret-dcn build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# The flow's thread count, pinned: runs repeat exactly only at a fixed count, and the recorded runs used 12.
THREADS ?= 12
# The outline: compact (release 1.1 on) or 1.0 (release 1.0's, with its own bump sources)
export OUTLINE ?= compact
FLOW := $(MAKE) -j1 -f flow/Makefile THREADS=$(THREADS)
SIGNOFF_OUT := build/signoff-runs

.PHONY: all ci ci-function ci-flow bench mutants cases views signoff clean
# Every result: both levels, their sign-off and own checks, and the hand-off
all: signoff

# Regenerate the bench's cases from the reference model
cases:
	python3 tests/gen_cases.py

# Bench and mutants at both levels
bench:
	signoff run signoff/dcn_slice.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/slice_bench
	signoff run signoff/dcn_top.toml --only lock,design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/top_bench

mutants:
	signoff run signoff/dcn_slice.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/slice_mutants
	signoff run signoff/dcn_top.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/top_mutants

# Landing checks
# The function checks and the flow run side by side, each on about half of the machine.
ci:
	$(MAKE) -j2 ci-function ci-flow THREADS=8

ci-function:
	python3 model/dcn_model.py
	python3 tests/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	$(MAKE) -C tests/xcheck
	$(MAKE) -C tests/slice_unit
	$(MAKE) bench THREADS=6
	$(MAKE) mutants THREADS=6

ci-flow:
	$(FLOW) slice-ci
	openroad -python -exit scripts/floorplan_check.py --floorplan build/flow/ci/dcn_slice/2_floorplan.odb \
	  --placed build/flow/ci/dcn_slice/5_1_global_place.odb --settings flow/dcn_slice/layout.cfg flow/dcn_slice/outline-$(OUTLINE).cfg \
	  --limits signoff/dcn_slice.limits.toml
	signoff run signoff/dcn_slice.toml --early build/flow/ci/dcn_slice/5_1_global_place.odb -j 4 \
	  --out $(SIGNOFF_OUT)/slice_early
	$(FLOW) top-ci
	signoff run signoff/dcn_top.toml --early build/flow/ci/dcn_top/1_synth.v -j 4 \
	  -D slice_views=build/flow/ci/dcn_slice/views --out $(SIGNOFF_OUT)/top_early

# Full sign-off of every level from a clean checkout, then the project's own scripts
# Every check runs even where one before it failed, so that each miss is known; the target fails at the end if any
# check did. A flow stage that fails stops it at once. The slice's sign-off and own checks run beside the top's
# flow on CHECK_THREADS cores, since the top reads only the slice's views.
MISSES := build/signoff-misses.txt
CHECK_THREADS ?= 3
check = $(1) || echo "$(2)" >> $(MISSES)
signoff:
	mkdir -p build
	rm -f $(MISSES)
	$(FLOW) slice-final
	$(FLOW) slice-views
	$(MAKE) -j2 signoff-slice-checks signoff-top-flow
	$(call check,signoff run signoff/dcn_top.toml -D outline=$(OUTLINE) -j $(THREADS) --record,dcn_top: signoff run)
	$(call check,$(FLOW) top-handoff,hand-off views)
	$(call check,openroad -python -exit scripts/drc_memory_pins.py --violations build/signoff/dcn_top/drc/violations.txt \
	  --report build/signoff/dcn_top/report.json \
	  --top-odb build/flow/dcn_top/6_final.odb --slice-odb build/flow/dcn_slice/6_final.odb --rule M4.W.3,dcn_top: DRC markers on slice SRAM pins)
	$(call check,$(MAKE) -C tests/scan_shift LEVEL=dcn_top DB=build/flow/dcn_top/6_final.odb \
	  SLICE_DB=build/flow/dcn_slice/6_final.odb,dcn_top: scan shift)
	$(call check,$(MAKE) -C tests/xcheck NETLIST=final,dcn_top: four-state reset check on the final netlists)
	$(call check,LEVEL=dcn_top FIGURES_DB=build/flow/dcn_top/6_final.odb \
	  openroad -threads 4 -no_init -exit scripts/level_figures.tcl,dcn_top: level figures)
	$(call check,python3 scripts/ir_hotspots.py --run build/signoff/dcn_top \
	  --limits signoff/dcn_top.limits.toml,dcn_top: IR hot spots)
	$(call check,sta -no_init -exit scripts/flat_timing.tcl,flat timing)
	@if [ -s $(MISSES) ]; then echo "Checks that did not pass:"; cat $(MISSES); exit 1; fi
	@echo "Every level and check passed"

# The slice's sign-off and own checks on its final database
.PHONY: signoff-slice-checks signoff-top-flow
signoff-slice-checks:
	$(call check,signoff run signoff/dcn_slice.toml -j $(CHECK_THREADS) --record,dcn_slice: signoff run)
	$(call check,$(MAKE) -C tests/scan_shift LEVEL=dcn_slice DB=build/flow/dcn_slice/6_final.odb THREADS=$(CHECK_THREADS),dcn_slice: scan shift)
	$(call check,LEVEL=dcn_slice FIGURES_DB=build/flow/dcn_slice/6_final.odb \
	  openroad -threads $(CHECK_THREADS) -no_init -exit scripts/level_figures.tcl,dcn_slice: level figures)
	$(call check,python3 scripts/ir_hotspots.py --run build/signoff/dcn_slice \
	  --limits signoff/dcn_slice.limits.toml,dcn_slice: IR hot spots)

# The top's flow from the slice's views to its own views
signoff-top-flow:
	$(FLOW) top-hierarchy
	$(FLOW) top-final
	$(FLOW) top-views

# Hand-off views of both levels
views:
	$(FLOW) slice-views
	$(FLOW) top-views

clean:
	rm -rf build/flow build/signoff-runs
