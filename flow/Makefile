# Physical flow of dcn_slice and dcn_top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Stages build on each other's databases, so they never run side by side
.NOTPARALLEL:

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
THREADS ?= 8
# The outline: compact (release 1.1 on) or 1.0 (release 1.0's)
OUTLINE ?= compact
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: help
help:
	@echo "make -f flow/Makefile LEVEL-STAGE, with LEVEL slice or top and STAGE one of"
	@echo "  synth floorplan pdn scan global_place place cts global_route route eco final, and on the top"
	@echo "  hold channels closure               between eco and final"
	@echo "                                      each restarts from the database of the stage before"
	@echo "  gds                                 the final layout streamed with the kit's cells and the macros"
	@echo "  views                               abstract LEF and Liberty by corner"
	@echo "  handoff                             top only, after its sign-off: both levels' hand-off in build/handoff"
	@echo "  bumps                               top only: bump map and power sources from the final database"
	@echo "  check                               floorplan and scan targets on the placed database"
	@echo "make -f flow/Makefile slice-ci        slice from RTL through global placement in build/flow/ci"
	@echo "make -f flow/Makefile top-ci          CI slice views and the top's netlist in build/flow/ci"

# Continuous integration
# Every stage stops on a name in the SDC that matches nothing; global placement also stops on an illegal macro,
# an unconnected supply pin or grid, and an unconstrained endpoint.
.PHONY: slice-ci top-ci
slice-ci:
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=dcn_slice BUILD_DIR=$(PROJECT_DIR)/build/flow/ci \
	  stage-synth stage-floorplan stage-pdn stage-scan stage-global_place

# The top's netlist for its early sign-off, from slice views of the CI slice's global placement
top-ci:
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=dcn_slice BUILD_DIR=$(PROJECT_DIR)/build/flow/ci \
	  VIEW_SOURCE=5_1_global_place.odb stage-views
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=dcn_top BUILD_DIR=$(PROJECT_DIR)/build/flow/ci stage-synth

# Levels
slice-%:
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=dcn_slice stage-$*

top-%:
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=dcn_top stage-$*

ifdef LEVEL
LEVEL_DIR := $(BUILD_DIR)/$(LEVEL)
ORFS_DIR := $(LEVEL_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/asap7/$(LEVEL)/base
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk WORK_HOME=$(ORFS_DIR) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" SLICE_VIEWS=$(BUILD_DIR)/dcn_slice/views
OPENROAD := openroad -threads $(THREADS) -no_init -exit

export FLOW_DIR
export VARS_TCL := $(ORFS_DIR)/objects/asap7/$(LEVEL)/base/vars.tcl
# The outline's settings add the figures that differ between release 1.0's outline and the compact one
export OUTLINE
LAYOUT_SETTINGS := $(FLOW_DIR)/$(LEVEL)/layout.cfg $(FLOW_DIR)/$(LEVEL)/outline-$(OUTLINE).cfg
ifeq ($(wildcard $(FLOW_DIR)/$(LEVEL)/outline-$(OUTLINE).cfg),)
$(error OUTLINE=$(OUTLINE) names no outline: flow/$(LEVEL)/outline-$(OUTLINE).cfg does not exist)
endif
export LAYOUT_SETTINGS
export FLOW_SDC := $(FLOW_DIR)/constraints/$(LEVEL).func.sdc $(FLOW_DIR)/constraints/$(LEVEL).ports.sdc

# Run one OpenROAD stage: script, input database, output database
define stage
	mkdir -p $(LEVEL_DIR)/logs $(LEVEL_DIR)/reports
	rm -f $(LEVEL_DIR)/$(3)
	STAGE_REPORTS=$(LEVEL_DIR)/reports STAGE_INPUT=$(LEVEL_DIR)/$(2) STAGE_OUTPUT=$(LEVEL_DIR)/$(3) $(OPENROAD) $(1) 2>&1 | tee $(LEVEL_DIR)/logs/$(basename $(3)).log
endef

# Synthesis
.PHONY: stage-synth
stage-synth:
	mkdir -p $(LEVEL_DIR)
	$(ORFS) clean_synth
	$(ORFS) synth vars 2>&1 | tee $(LEVEL_DIR)/synth.log
	cp $(ORFS_RESULTS)/1_synth.odb $(LEVEL_DIR)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(LEVEL_DIR)/1_synth.v
	$(if $(filter dcn_top,$(LEVEL)),sha256sum $(BUILD_DIR)/dcn_slice/views/dcn_slice.lef > $(SLICE_LEF_SUM))

$(LEVEL_DIR)/1_synth.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-synth

# The top reads the slice's abstract and timing views from synthesis on
ifeq ($(LEVEL),dcn_top)
stage-synth: | $(BUILD_DIR)/dcn_slice/views/dcn_slice.lef

$(BUILD_DIR)/dcn_slice/views/dcn_slice.lef:
	$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=dcn_slice stage-views
endif

# Keep the top on the slice views that it was built with
# Synthesis puts the slice's abstract into the database, and the clock tree is balanced to the slice's latency, so
# a new abstract redoes the top from synthesis and new timing views redo it from the clock tree. Each of those
# stages records the views' content. The check compares content, not dates, and removes the stale databases, which
# the stages after it then rebuild.
SLICE_LEF_SUM := $(LEVEL_DIR)/slice_lef.sha256
SLICE_LIB_SUM := $(LEVEL_DIR)/slice_libs.sha256
SLICE_LIBS := $(foreach corner,slow typical fast,$(BUILD_DIR)/dcn_slice/views/dcn_slice_$(corner).lib)
.PHONY: stage-hierarchy
stage-hierarchy:
	@if ! sha256sum --quiet -c $(SLICE_LEF_SUM) 2>/dev/null; then \
	  echo "Slice abstract changed: the top is rebuilt from synthesis"; \
	  rm -f $(LEVEL_DIR)/1_synth.odb $(LEVEL_DIR)/[2-6]_*.odb; \
	elif ! sha256sum --quiet -c $(SLICE_LIB_SUM) 2>/dev/null; then \
	  echo "Slice timing views changed: the top is rebuilt from its clock tree"; \
	  rm -f $(LEVEL_DIR)/6_*.odb; \
	else \
	  echo "The top is built on the current slice views"; \
	fi

# Floorplan, power grid, scan flops, placement
.PHONY: stage-floorplan stage-pdn stage-scan stage-global_place stage-place
stage-floorplan: | $(LEVEL_DIR)/1_synth.odb
	$(call stage,$(FLOW_DIR)/$(LEVEL)/floorplan.tcl,1_synth.odb,2_floorplan.odb)

$(LEVEL_DIR)/2_floorplan.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-floorplan

stage-pdn: | $(LEVEL_DIR)/2_floorplan.odb
	$(call stage,$(FLOW_DIR)/$(LEVEL)/pdn.tcl,2_floorplan.odb,3_pdn.odb)
	$(if $(filter dcn_top,$(LEVEL)),$(MAKE) -f $(FLOW_DIR)/Makefile stage-bumps BUMP_SOURCE=3_pdn.odb)

# Bump map and the power sources that sign-off reads, one on every M9 strap under each bump pad
BUMP_SOURCE ?= 6_final.odb
.PHONY: stage-bumps
stage-bumps: | $(LEVEL_DIR)/$(BUMP_SOURCE)
	openroad -python -exit $(PROJECT_DIR)/scripts/bump_map.py --odb $(LEVEL_DIR)/$(BUMP_SOURCE) \
	  --map $(LEVEL_DIR)/bump_map.csv --sources $(LEVEL_DIR)/power_sources.toml 2>&1 | tee $(LEVEL_DIR)/logs/bumps.log
	diff $(PROJECT_DIR)/signoff/$(LEVEL).power.$(OUTLINE).toml $(LEVEL_DIR)/power_sources.toml || \
	  { echo "The bump sources differ from signoff/$(LEVEL).power.$(OUTLINE).toml: copy them there if the outline changed"; exit 1; }

$(LEVEL_DIR)/3_pdn.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-pdn

stage-scan: | $(LEVEL_DIR)/3_pdn.odb
	$(call stage,$(FLOW_DIR)/scripts/scan.tcl,3_pdn.odb,4_scan.odb)

$(LEVEL_DIR)/4_scan.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-scan

stage-global_place: | $(LEVEL_DIR)/4_scan.odb
	$(call stage,$(FLOW_DIR)/scripts/global_place.tcl,4_scan.odb,5_1_global_place.odb)

$(LEVEL_DIR)/5_1_global_place.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-global_place

stage-place: | $(LEVEL_DIR)/5_1_global_place.odb
	$(call stage,$(FLOW_DIR)/scripts/place.tcl,5_1_global_place.odb,5_place.odb)

$(LEVEL_DIR)/5_place.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-place

# Clock tree, routing and the final database
# The stages after the tree read the constraints with the tree built, so port budgets count from its mean arrival.
.PHONY: stage-cts stage-global_route stage-route stage-eco stage-final stage-gds
stage-cts: | $(LEVEL_DIR)/5_place.odb
	$(call stage,$(FLOW_DIR)/scripts/cts.tcl,5_place.odb,6_1_cts.odb)
	$(if $(filter dcn_top,$(LEVEL)),sha256sum $(SLICE_LIBS) > $(SLICE_LIB_SUM))

$(LEVEL_DIR)/6_1_cts.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-cts

stage-global_route: export CLOCK_TREE_BUILT := 1
stage-global_route: | $(LEVEL_DIR)/6_1_cts.odb
	$(call stage,$(FLOW_DIR)/scripts/global_route.tcl,6_1_cts.odb,6_2_global_route.odb)

$(LEVEL_DIR)/6_2_global_route.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-global_route

stage-route: export CLOCK_TREE_BUILT := 1
stage-route: | $(LEVEL_DIR)/6_2_global_route.odb
	$(call stage,$(FLOW_DIR)/scripts/route.tcl,6_2_global_route.odb,6_3_route.odb)

$(LEVEL_DIR)/6_3_route.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-route

# Route again the nets of the markers that the router left
# Where the repair gives up, the routed database goes on with its markers, which sign-off's routing check reports.
ROUTE_REPAIR_ATTEMPTS ?= 2
stage-eco: export CLOCK_TREE_BUILT := 1
stage-eco: export ROUTE_REPAIR_ATTEMPTS := $(ROUTE_REPAIR_ATTEMPTS)
stage-eco: | $(LEVEL_DIR)/6_3_route.odb
	$(call stage,$(FLOW_DIR)/scripts/eco_route.tcl,6_3_route.odb,6_4_eco.odb) || \
	  { echo "Route repair gave up: the routed database goes on unrepaired"; cp $(LEVEL_DIR)/6_3_route.odb $(LEVEL_DIR)/6_4_eco.odb; }

$(LEVEL_DIR)/6_4_eco.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-eco

# Repair hold on the top's extracted wires
# The top's hold between its two clocks moved by 25 to 42 ps from the global-route estimate to the extracted
# layout. Global route repairs those paths with a wider uncertainty, and this stage repairs what is left. The
# slice's hold does not move, and its repair at the clock tree and global route stands.
ECO_HOLD_MARGIN ?= 5
.PHONY: stage-hold
stage-hold: export CLOCK_TREE_BUILT := 1
stage-hold: export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
stage-hold: export ROUTE_REPAIR_ATTEMPTS := $(ROUTE_REPAIR_ATTEMPTS)
stage-hold: export ECO_SPEF := $(LEVEL_DIR)/6_4_eco.spef
stage-hold: | $(LEVEL_DIR)/6_4_eco.odb
	mkdir -p $(LEVEL_DIR)/logs
	STAGE_INPUT=$(LEVEL_DIR)/6_4_eco.odb SPEF_OUTPUT=$(ECO_SPEF) $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl 2>&1 | \
	  tee $(LEVEL_DIR)/logs/6_5_extract.log
	$(call stage,$(FLOW_DIR)/scripts/eco_hold.tcl,6_4_eco.odb,6_5_hold.odb) || \
	  { echo "Hold repair gave up: the routed database goes on unrepaired"; cp $(LEVEL_DIR)/6_4_eco.odb $(LEVEL_DIR)/6_5_hold.odb; }

$(LEVEL_DIR)/6_5_hold.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-hold

# Route the top's channel legs again
.PHONY: stage-channels
stage-channels: export CLOCK_TREE_BUILT := 1
stage-channels: export ROUTE_REPAIR_ATTEMPTS := $(ROUTE_REPAIR_ATTEMPTS)
stage-channels: | $(LEVEL_DIR)/6_5_hold.odb
	$(call stage,$(FLOW_DIR)/$(LEVEL)/eco_channels.tcl,6_5_hold.odb,6_6_channels.odb)

$(LEVEL_DIR)/6_6_channels.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-channels

# Close the top's last misses on its extracted wires: far clock sinks, slew at the slices' pins, and hold on the
# paths that the slices launch
# Two rounds, each on the extraction of the round before: the first moves clock sinks, and with them the register
# that the port budgets count from, and its new nets are timed without wire, so the second repairs what that left
# (run top-closure-1 left 3 slice pins over the slew limit and hold at -0.5 ps on an input leg).
.PHONY: stage-closure stage-closure-round
stage-closure: | $(LEVEL_DIR)/6_6_channels.odb
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-closure-round CLOSURE_INPUT=6_6_channels.odb CLOSURE_OUTPUT=6_7_closure_1.odb
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-closure-round CLOSURE_INPUT=6_7_closure_1.odb CLOSURE_OUTPUT=6_7_closure.odb

stage-closure-round: export CLOCK_TREE_BUILT := 1
stage-closure-round: export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
stage-closure-round: export ROUTE_REPAIR_ATTEMPTS := $(ROUTE_REPAIR_ATTEMPTS)
stage-closure-round: export ECO_SPEF := $(LEVEL_DIR)/$(basename $(CLOSURE_INPUT)).spef
stage-closure-round: | $(LEVEL_DIR)/$(CLOSURE_INPUT)
	mkdir -p $(LEVEL_DIR)/logs
	STAGE_INPUT=$(LEVEL_DIR)/$(CLOSURE_INPUT) SPEF_OUTPUT=$(ECO_SPEF) $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl 2>&1 | \
	  tee $(LEVEL_DIR)/logs/$(basename $(CLOSURE_OUTPUT))_extract.log
	$(call stage,$(FLOW_DIR)/$(LEVEL)/eco_closure.tcl,$(CLOSURE_INPUT),$(CLOSURE_OUTPUT))

$(LEVEL_DIR)/6_7_closure.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-closure

# Repair slew on the compact slice's extracted wires
# At 54% a bank select net of 63 loads read 0.344 ns extracted at SS, over the limit, though global route's repair
# had it under its 15% margin (run slice-signoff-9). Repair on the extraction took it only to 0.320 ns at SS and
# 0.334 ns at FF (run slice-slew-1), and a second round changed nothing (slice-slew-2), so the stage first splits
# the far loads of each net over the limit onto a SLEW_SPLIT_BUFFER (eco_slew.tcl). Release 1.0's outline goes from
# route repair to final.
SLICE_SLEW_REPAIR := $(if $(filter compact,$(OUTLINE)),1,)
ECO_SLEW_MARGIN ?= 10
SLEW_SPLIT_BUFFER ?= BUFx4f_ASAP7_75t_L
.PHONY: stage-slew
stage-slew: export CLOCK_TREE_BUILT := 1
stage-slew: export ECO_SLEW_MARGIN := $(ECO_SLEW_MARGIN)
stage-slew: export SLEW_SPLIT_BUFFER := $(SLEW_SPLIT_BUFFER)
stage-slew: export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
stage-slew: export ECO_SPEF := $(LEVEL_DIR)/6_4_eco.spef
stage-slew: | $(LEVEL_DIR)/6_4_eco.odb
	mkdir -p $(LEVEL_DIR)/logs
	STAGE_INPUT=$(LEVEL_DIR)/6_4_eco.odb SPEF_OUTPUT=$(ECO_SPEF) $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl 2>&1 | \
	  tee $(LEVEL_DIR)/logs/6_5_slew_extract.log
	$(call stage,$(FLOW_DIR)/scripts/eco_slew.tcl,6_4_eco.odb,6_5_slew.odb)

$(LEVEL_DIR)/6_5_slew.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-slew

FINAL_INPUT := $(if $(filter dcn_top,$(LEVEL)),6_7_closure.odb,$(if $(SLICE_SLEW_REPAIR),6_5_slew.odb,6_4_eco.odb))
stage-final: export CLOCK_TREE_BUILT := 1
stage-final: | $(LEVEL_DIR)/$(FINAL_INPUT)
	$(call stage,$(FLOW_DIR)/scripts/final.tcl,$(FINAL_INPUT),6_final.odb)
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-gds
	$(if $(filter dcn_top,$(LEVEL)),$(MAKE) -f $(FLOW_DIR)/Makefile stage-bumps)

$(LEVEL_DIR)/6_final.odb:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-final

# Cells that have no layout of their own: the fakeregfile's kit GDS is empty
# The slice's layout goes in with its via cells renamed. The merge adds a read cell's shapes to a cell of the
# same name, and pdngen names a via by its cut array alone, so the slice's VIA45_1_2_58_58, with its 0.12 by
# 0.096 um M4 pad for the memory pins, was drawn into every top via of that name.
ifeq ($(LEVEL),dcn_top)
GDS_ALLOW_EMPTY := fake.*
LEVEL_GDS := $(LEVEL_DIR)/dcn_slice_vias.gds
else
GDS_ALLOW_EMPTY := fakeram.*
LEVEL_GDS :=
endif

# Stream the final layout with the kit's cells and the level's macros
# The technology file names its LEFs relative to the DEF's folder, so both are written into the level's folder.
GDS_LEFS = $(shell source $(VARS_TCL:.tcl=.sh) && echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS)
GDS_CELLS = $(shell source $(VARS_TCL:.tcl=.sh) && echo $$GDS_FILES) $(LEVEL_GDS)
stage-gds: | $(LEVEL_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(LEVEL_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(LEVEL_DIR)
	rm -f $(LEVEL_DIR)/6_final.gds
	$(if $(LEVEL_GDS),$(PYTHON_EXE) $(PROJECT_DIR)/scripts/gds_prefix_vias.py --gds $(BUILD_DIR)/dcn_slice/6_final.gds \
	  --out $(LEVEL_GDS) --prefix dcn_slice)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(LEVEL_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(LEVEL_DIR)/6_final.gds \
	  -rd tech_file=$(LEVEL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LEVEL_DIR)/logs/6_gds.log

# The pass-through legs alone, routed and extracted on the top's clock-tree database, and their slew at SS with
# the constraints' driver and stronger ones (judges an outline before the top is routed)
.PHONY: stage-legs
stage-legs: export CLOCK_TREE_BUILT := 1
stage-legs: export LEGS_DIR := $(LEVEL_DIR)/legs
stage-legs: | $(LEVEL_DIR)/6_1_cts.odb
	$(call stage,$(FLOW_DIR)/$(LEVEL)/legs.tcl,6_1_cts.odb,6_1_legs.odb)
	cd $(PROJECT_DIR) && LEG_NETLIST=$(LEVEL_DIR)/legs/dcn_top.v LEG_SPEF=$(LEVEL_DIR)/legs/legs.spef LEG_VARS=$(VARS_TCL) \
	  SLICE_VIEWS=$(BUILD_DIR)/dcn_slice/views sta -no_init -exit scripts/leg_drivers.tcl 2>&1 | tee $(LEVEL_DIR)/logs/6_1_legs_drivers.log

# Congestion map of the global-route database: the heat map by global-route cell and its picture
.PHONY: stage-congestion
stage-congestion: export CLOCK_TREE_BUILT := 1
stage-congestion: export CONGESTION_CSV := $(LEVEL_DIR)/reports/congestion_map.csv
stage-congestion: export CONGESTION_PNG := $(LEVEL_DIR)/reports/congestion_map.png
stage-congestion: | $(LEVEL_DIR)/6_2_global_route.odb
	mkdir -p $(LEVEL_DIR)/reports $(LEVEL_DIR)/logs
	STAGE_INPUT=$(LEVEL_DIR)/6_2_global_route.odb QT_QPA_PLATFORM=offscreen \
	  openroad -gui -threads $(THREADS) -no_init -exit $(FLOW_DIR)/scripts/congestion.tcl 2>&1 | \
	  tee $(LEVEL_DIR)/logs/6_2_congestion.log
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/congestion_map.py --csv $(CONGESTION_CSV) \
	  --png $(CONGESTION_PNG) --title "$(LEVEL), outline $(OUTLINE), global route"

# Floorplan and scan check
.PHONY: stage-check
stage-check: | $(LEVEL_DIR)/5_place.odb
	openroad -python -exit $(PROJECT_DIR)/scripts/floorplan_check.py \
	  --floorplan $(LEVEL_DIR)/2_floorplan.odb --placed $(LEVEL_DIR)/5_place.odb \
	  --settings $(LAYOUT_SETTINGS) --limits $(PROJECT_DIR)/signoff/$(LEVEL).limits.toml

# Every stage in order
.PHONY: stage-all
stage-all:
	$(MAKE) -f $(FLOW_DIR)/Makefile stage-synth stage-floorplan stage-pdn stage-scan stage-global_place stage-place \
	  $(if $(filter dcn_slice,$(LEVEL)),stage-views)

# Abstract and timing views
# Each corner is written in a session of its own: with both loaded, the fast view gets the slow clock-to-output.
# The views come from the final database and its parasitics; CI takes them from global placement instead.
VIEW_SOURCE ?= 6_final.odb
VIEW_TREE = $(if $(filter 6_final.odb,$(VIEW_SOURCE)),CLOCK_TREE_BUILT=1 VIEW_SPEF=$(LEVEL_DIR)/6_final.spef,)
.PHONY: stage-views
stage-views: | $(LEVEL_DIR)/$(VIEW_SOURCE)
	mkdir -p $(LEVEL_DIR)/views $(LEVEL_DIR)/logs
	$(ORFS) vars >/dev/null
	git -C $(PROJECT_DIR) describe --always --dirty=+modified > $(LEVEL_DIR)/views/commit
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner WRITE_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) TIMING_VIEW=1 $(VIEW_TREE) \
	  VIEWS_DIR=$(LEVEL_DIR)/views STAGE_INPUT=$(LEVEL_DIR)/$(VIEW_SOURCE) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl 2>&1 | tee $(LEVEL_DIR)/logs/7_views_$$corner.log; \
	done
	test -s $(LEVEL_DIR)/views/$(LEVEL).lef -a -s $(LEVEL_DIR)/views/$(LEVEL)_slow.lib -a -s $(LEVEL_DIR)/views/$(LEVEL)_typical.lib \
	  -a -s $(LEVEL_DIR)/views/$(LEVEL)_fast.lib

# Hand-off of both levels for chip integration
# Run it on the top once both levels' views are written and the top's sign-off has run on its final database: the
# bump currents come from that run, and the manifest stops on a run that read another database.
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff
HANDOFF_LEVELS := dcn_slice dcn_top
MANIFEST_ENTRIES = $(foreach level,$(HANDOFF_LEVELS), \
  --entry $(level).gds $(BUILD_DIR)/$(level)/6_final.gds "flow stage gds" final \
  --entry $(level).spef $(BUILD_DIR)/$(level)/6_final.spef "flow stage final" final \
  $(foreach name,.lef _slow.lib _typical.lib _fast.lib, \
    --entry $(level)$(name) $(BUILD_DIR)/$(level)/6_final.odb flow/scripts/views.tcl views) \
  $(foreach name,v lvs.v func.sdc shift.sdc, \
    --entry $(level).$(name) $(BUILD_DIR)/$(level)/6_final.odb flow/scripts/handoff.tcl handoff)) \
  --entry bump_map.csv $(BUILD_DIR)/dcn_top/6_final.odb scripts/bump_map.py final \
  --entry bump_currents.csv $(SIGNOFF_DIR)/dcn_top scripts/ir_map.py handoff \
  --entry bump_map.png $(SIGNOFF_DIR)/dcn_top scripts/ir_map.py handoff

.PHONY: stage-handoff stage-handoff-level
stage-handoff: | $(LEVEL_DIR)/6_final.odb
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) -f $(FLOW_DIR)/Makefile LEVEL=$(level) stage-handoff-level;)
	cp -p $(BUILD_DIR)/dcn_top/bump_map.csv $(HANDOFF_DIR)/bump_map.csv
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/ir_map.py --ir $(SIGNOFF_DIR)/dcn_top/ir --run "$(SIGNOFF_RUN)" \
	  --bumps $(HANDOFF_DIR)/bump_map.csv --currents $(HANDOFF_DIR)/bump_currents.csv \
	  --bump-picture $(HANDOFF_DIR)/bump_map.png 2>&1 | tee $(LEVEL_DIR)/logs/8_handoff_bumps.log
	cd $(PROJECT_DIR) && python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --build $(BUILD_DIR) \
	  $(MANIFEST_ENTRIES) 2>&1 | tee $(LEVEL_DIR)/logs/8_handoff_manifest.log

# The run's name for the bump picture: the last sign-off of the top in the table of runs, or SIGNOFF_RUN=NAME
SIGNOFF_RUN ?= $(shell awk -F, '$$3 == "dcn_top" && $$4 == "sign-off" { run = $$1 } END { print run }' $(PROJECT_DIR)/runs/runs.csv)

# A level's share: the GDS and parasitics of its final stage, its views, and its netlists and constraints by mode
stage-handoff-level: | $(LEVEL_DIR)/6_final.odb
	mkdir -p $(LEVEL_DIR)/logs
	cp -p $(LEVEL_DIR)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp -p $(LEVEL_DIR)/6_final.spef $(HANDOFF_DIR)/$(LEVEL).spef
	cp -p $(LEVEL_DIR)/views/$(LEVEL).lef $(LEVEL_DIR)/views/$(LEVEL)_slow.lib $(LEVEL_DIR)/views/$(LEVEL)_typical.lib \
	  $(LEVEL_DIR)/views/$(LEVEL)_fast.lib $(HANDOFF_DIR)/
	$(ORFS) vars >/dev/null
	for mode in func shift; do \
	  FLOW_SDC="$(FLOW_DIR)/constraints/$(LEVEL).$$mode.sdc $(FLOW_DIR)/constraints/$(LEVEL).ports.sdc" \
	  HANDOFF_MODE=$$mode WRITE_NETLISTS=$$([ $$mode = func ] && echo 1 || echo 0) HANDOFF_DIR=$(HANDOFF_DIR) \
	  CLOCK_TREE_BUILT=1 STAGE_INPUT=$(LEVEL_DIR)/6_final.odb \
	  $(OPENROAD) $(FLOW_DIR)/scripts/handoff.tcl 2>&1 | tee $(LEVEL_DIR)/logs/8_handoff_$$mode.log; \
	done
endif
