TOP_BUILD ?= build/rsu_top
TOP_SDC ?= constraints/rsu_top.sdc
TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsu_top.json"))["files"]))')
TOP_PERIOD_PS := 943
TOP_SLICE_ODB ?= $(SLICE_BUILD)/6_final.odb
TOP_SLICE_SDC ?= constraints/rsu_slice.sdc

# Views of the routed slice carry its clock tree and extracted wires; views
# of the placed slice, which continuous integration writes, have neither.
ifeq ($(notdir $(TOP_SLICE_ODB)),6_final.odb)
TOP_SLICE_SPEF := $(basename $(TOP_SLICE_ODB)).spef
TOP_VIEW_ENV := VIEW_SPEF=$(abspath $(TOP_SLICE_SPEF)) CLOCK_TREE_BUILT=1
endif

TOP_TCL := $(COMMON_TCL) flow/top/settings.tcl
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_VIEWS := $(TOP_BUILD)/slice

# The top's ECO, final stage, hand-off and sign-off read the slice from these
# views, written from the routed slice.
TOP_SLICE_VIEWS ?= $(TOP_VIEWS)
SLICE_VIEWS := $(abspath $(TOP_SLICE_VIEWS))
SLICE_VIEW_FILES := $(foreach corner,slow typical fast,$(TOP_SLICE_VIEWS)/rsu_slice_$(corner).lib)
export SLICE_VIEWS

# The top is floorplanned, placed, given its tree and routed on the views of
# the routed slice. With TOP_EARLY=1 it uses early views instead, written
# from the slice at global route, so that it need not wait for the slice's
# detailed route: the abstract differs only in the obstructions' top edge
# (every routing layer is bloated in it), but the early views' clock tree
# has placement parasitics, and their insertion delay read 381.4 ps at SS
# against 337.9 ps from the routed slice's views (mean of the shortest and
# longest clock-tree path), so a top balanced on them is 43 ps off. The
# top's ECO and later stages always read the routed slice's views.
#
# With TOP_PLACE_SLICE_ODB set to the final database of an earlier routed
# slice with the same outline and pins, the top is placed, given its tree
# and routed on that slice's views, written as from a routed slice, and the
# ECO and later stages read the views of the slice that TOP_SLICE_ODB names.
# The ECO stops unless the two abstracts are the same file. Its use: a
# change inside the slice that leaves its boundary alone does not have to
# wait for the slice's route before the top's, and the top's repairs see a
# routed slice's clock latencies, which early views do not give.
TOP_EARLY ?= 0
TOP_EARLY_SLICE_ODB ?= $(SLICE_BUILD)/5_1_global_route.odb
TOP_PLACE_SLICE_ODB ?=
ifeq ($(TOP_EARLY),1)
PLACE_VIEWS := $(TOP_BUILD)/slice_early
else ifneq ($(TOP_PLACE_SLICE_ODB),)
PLACE_VIEWS := $(TOP_BUILD)/slice_place
else
PLACE_VIEWS := $(TOP_SLICE_VIEWS)
endif
PLACE_VIEW_FILES := $(foreach corner,slow typical fast,$(PLACE_VIEWS)/rsu_slice_$(corner).lib)
$(TOP_BUILD)/%: export SLICE_VIEWS = $(abspath $(PLACE_VIEWS))
$(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_4_eco_hold.odb $(TOP_BUILD)/5_5_eco_route.odb $(TOP_BUILD)/5_6_eco_trunk.odb $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds \
  $(TOP_BUILD)/slice/%: export SLICE_VIEWS = $(abspath $(TOP_SLICE_VIEWS))

$(TOP_BUILD)/%: export SETTINGS = $(FLOW_DIR)/top/settings.tcl
$(TOP_BUILD)/%: export SDC = $(abspath $(TOP_SDC))
$(TOP_BUILD)/%: export REPORT_DIR = $(abspath $(TOP_REPORTS))

.PHONY: top-views top-synth top-floorplan top-pins top-grid top-bumps top-scan \
  top-global-place top-scan-chains top-place top-timing top-image top-clean

top-views: $(TOP_VIEWS)/rsu_slice.lef $(TOP_VIEWS)/rsu_slice_slow.lib $(TOP_VIEWS)/rsu_slice_typical.lib \
  $(TOP_VIEWS)/rsu_slice_fast.lib
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pins: $(TOP_BUILD)/2_2_pins.odb
top-grid: $(TOP_BUILD)/2_3_grid.odb
top-bumps: flow/top/bump_sources.toml
top-scan: $(TOP_BUILD)/2_4_scan.odb
top-global-place: $(TOP_BUILD)/3_1_global_place.odb
top-scan-chains: $(TOP_BUILD)/3_2_scan_chains.odb
top-place: $(TOP_BUILD)/3_3_detail_place.odb
top-timing: $(TOP_REPORTS)/place_timing.txt
top-image: $(TOP_REPORTS)/place.png

# slice views, one corner a session
$(TOP_STAMPS)/views: FORCE | $(TOP_SLICE_ODB)
	@$(call content_stamp,$@,$(TOP_SLICE_ODB) $(TOP_SLICE_SPEF) $(TOP_SLICE_SDC) $(COMMON_TCL) flow/slice/settings.tcl flow/common/views.tcl)

$(TOP_VIEWS)/rsu_slice.lef $(TOP_VIEWS)/rsu_slice_slow.lib &: $(TOP_STAMPS)/views
	@mkdir -p $(TOP_VIEWS); export CORNER=slow SETTINGS=$(FLOW_DIR)/slice/settings.tcl VIEW_SDC=$(abspath $(TOP_SLICE_SDC)) $(TOP_VIEW_ENV); \
	  $(call openroad_stage,flow/common/views.tcl,$(TOP_SLICE_ODB),$(TOP_VIEWS)/rsu_slice_slow.lib,$(TOP_LOGS)/views_slow.log)

$(TOP_VIEWS)/rsu_slice_typical.lib $(TOP_VIEWS)/rsu_slice_fast.lib: $(TOP_VIEWS)/rsu_slice_%.lib: $(TOP_STAMPS)/views
	@mkdir -p $(TOP_VIEWS); export CORNER=$* SETTINGS=$(FLOW_DIR)/slice/settings.tcl VIEW_SDC=$(abspath $(TOP_SLICE_SDC)) $(TOP_VIEW_ENV); \
	  $(call openroad_stage,flow/common/views.tcl,$(TOP_SLICE_ODB),$@,$(TOP_LOGS)/views_$*.log)

# early slice views, one corner a session (TOP_EARLY=1 only)
ifeq ($(TOP_EARLY),1)
.PHONY: top-early-views
top-early-views: $(PLACE_VIEWS)/rsu_slice.lef $(PLACE_VIEW_FILES)

$(TOP_STAMPS)/early_views: FORCE | $(TOP_EARLY_SLICE_ODB)
	@$(call content_stamp,$@,$(TOP_EARLY_SLICE_ODB) $(TOP_SLICE_SDC) $(COMMON_TCL) flow/slice/settings.tcl flow/common/views.tcl)

$(PLACE_VIEWS)/rsu_slice.lef $(PLACE_VIEWS)/rsu_slice_slow.lib &: $(TOP_STAMPS)/early_views
	@mkdir -p $(PLACE_VIEWS); export CORNER=slow SETTINGS=$(FLOW_DIR)/slice/settings.tcl VIEW_SDC=$(abspath $(TOP_SLICE_SDC)) CLOCK_TREE_BUILT=1; \
	  $(call openroad_stage,flow/common/views.tcl,$(TOP_EARLY_SLICE_ODB),$(PLACE_VIEWS)/rsu_slice_slow.lib,$(TOP_LOGS)/early_views_slow.log)

$(PLACE_VIEWS)/rsu_slice_typical.lib $(PLACE_VIEWS)/rsu_slice_fast.lib: $(PLACE_VIEWS)/rsu_slice_%.lib: $(TOP_STAMPS)/early_views
	@mkdir -p $(PLACE_VIEWS); export CORNER=$* SETTINGS=$(FLOW_DIR)/slice/settings.tcl VIEW_SDC=$(abspath $(TOP_SLICE_SDC)) CLOCK_TREE_BUILT=1; \
	  $(call openroad_stage,flow/common/views.tcl,$(TOP_EARLY_SLICE_ODB),$@,$(TOP_LOGS)/early_views_$*.log)
endif

# views of an earlier routed slice, one corner a session (TOP_PLACE_SLICE_ODB only)
ifneq ($(TOP_PLACE_SLICE_ODB),)
ifneq ($(TOP_EARLY),1)
TOP_PLACE_LEF_CHECK = cmp -s $(PLACE_VIEWS)/rsu_slice.lef $(TOP_SLICE_VIEWS)/rsu_slice.lef || \
  { echo "the slice's abstract differs from the one the top was placed on"; exit 1; }
TOP_PLACE_VIEW_ENV := VIEW_SPEF=$(abspath $(basename $(TOP_PLACE_SLICE_ODB)).spef) CLOCK_TREE_BUILT=1

$(TOP_STAMPS)/place_views: FORCE | $(TOP_PLACE_SLICE_ODB)
	@$(call content_stamp,$@,$(TOP_PLACE_SLICE_ODB) $(basename $(TOP_PLACE_SLICE_ODB)).spef $(TOP_SLICE_SDC) $(COMMON_TCL) flow/slice/settings.tcl flow/common/views.tcl)

$(PLACE_VIEWS)/rsu_slice.lef $(PLACE_VIEWS)/rsu_slice_slow.lib &: $(TOP_STAMPS)/place_views
	@mkdir -p $(PLACE_VIEWS); export CORNER=slow SETTINGS=$(FLOW_DIR)/slice/settings.tcl VIEW_SDC=$(abspath $(TOP_SLICE_SDC)) $(TOP_PLACE_VIEW_ENV); \
	  $(call openroad_stage,flow/common/views.tcl,$(TOP_PLACE_SLICE_ODB),$(PLACE_VIEWS)/rsu_slice_slow.lib,$(TOP_LOGS)/place_views_slow.log)

$(PLACE_VIEWS)/rsu_slice_typical.lib $(PLACE_VIEWS)/rsu_slice_fast.lib: $(PLACE_VIEWS)/rsu_slice_%.lib: $(TOP_STAMPS)/place_views
	@mkdir -p $(PLACE_VIEWS); export CORNER=$* SETTINGS=$(FLOW_DIR)/slice/settings.tcl VIEW_SDC=$(abspath $(TOP_SLICE_SDC)) $(TOP_PLACE_VIEW_ENV); \
	  $(call openroad_stage,flow/common/views.tcl,$(TOP_PLACE_SLICE_ODB),$@,$(TOP_LOGS)/place_views_$*.log)
endif
endif

# synthesis
# The slice is a black box here; its copies are placed from its views.
$(TOP_STAMPS)/synth: FORCE
	@$(call content_stamp,$@,flow/common/synth.tcl flow/common/platform.tcl $(TOP_FILES),rsu_top $(TOP_FILES) $(TOP_PERIOD_PS))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	@rm -f $@
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "synth.tcl: $(TOP_FILES) -> $@"
	@LEVEL=rsu_top RTL_FILES="$(TOP_FILES)" BLACK_BOXES=rsu_slice NETLIST=$@ \
	  REPORT_DIR=$(TOP_REPORTS) PERIOD_PS=$(TOP_PERIOD_PS) \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(TOP_LOGS)/1_synth.log.time \
	  $(YOSYS) flow/common/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/1_synth.log; exit 1; }
	@cat $(TOP_LOGS)/1_synth.log.time
	@grep -E '^ +[0-9]+ .*cells$$' $(TOP_REPORTS)/synth_stat.txt

# floorplan, pins, grid and scan
$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth FORCE | $(PLACE_VIEWS)/rsu_slice.lef $(PLACE_VIEW_FILES)
	@$(call content_stamp,$@,$< $(PLACE_VIEWS)/rsu_slice.lef $(TOP_TCL) flow/top/floorplan.tcl)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan | $(TOP_BUILD)/1_synth.v
	@$(call openroad_stage,flow/top/floorplan.tcl,$(TOP_BUILD)/1_synth.v,$@,$(TOP_LOGS)/2_1_floorplan.log)

$(TOP_STAMPS)/pins: $(TOP_STAMPS)/floorplan FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/pins.tcl)

$(TOP_BUILD)/2_2_pins.odb: $(TOP_STAMPS)/pins | $(TOP_BUILD)/2_1_floorplan.odb
	@$(call openroad_stage,flow/top/pins.tcl,$(TOP_BUILD)/2_1_floorplan.odb,$@,$(TOP_LOGS)/2_2_pins.log)

$(TOP_STAMPS)/grid: $(TOP_STAMPS)/pins FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/grid.tcl)

$(TOP_BUILD)/2_3_grid.odb: $(TOP_STAMPS)/grid | $(TOP_BUILD)/2_2_pins.odb
	@$(call openroad_stage,flow/top/grid.tcl,$(TOP_BUILD)/2_2_pins.odb,$@,$(TOP_LOGS)/2_3_grid.log)

# The bump list is generated into the repository, where sign-off reads it as
# [power] sources.
flow/top/bump_sources.toml: $(TOP_STAMPS)/grid flow/top/bumps.tcl | $(TOP_BUILD)/2_3_grid.odb
	@$(call openroad_stage,flow/top/bumps.tcl,$(TOP_BUILD)/2_3_grid.odb,$@,$(TOP_LOGS)/2_3_bumps.log)

$(TOP_STAMPS)/scan: $(TOP_STAMPS)/grid FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/common/scan.tcl)

$(TOP_BUILD)/2_4_scan.odb: $(TOP_STAMPS)/scan | $(TOP_BUILD)/2_3_grid.odb
	@$(call openroad_stage,flow/common/scan.tcl,$(TOP_BUILD)/2_3_grid.odb,$@,$(TOP_LOGS)/2_4_scan.log)

# placement
$(TOP_STAMPS)/global_place: $(TOP_STAMPS)/scan FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/common/global_place.tcl $(TOP_SDC) $(PLACE_VIEW_FILES))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_STAMPS)/global_place | $(TOP_BUILD)/2_4_scan.odb
	@$(call openroad_stage,flow/common/global_place.tcl,$(TOP_BUILD)/2_4_scan.odb,$@,$(TOP_LOGS)/3_1_global_place.log)

# Chains are stitched by location once the registers have a place.
$(TOP_STAMPS)/scan_chains: $(TOP_STAMPS)/global_place FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/common/chains.tcl flow/top/scan_chains.tcl)

$(TOP_BUILD)/3_2_scan_chains.odb: $(TOP_STAMPS)/scan_chains | $(TOP_BUILD)/3_1_global_place.odb
	@$(call openroad_stage,flow/top/scan_chains.tcl,$(TOP_BUILD)/3_1_global_place.odb,$@,$(TOP_LOGS)/3_2_scan_chains.log)

$(TOP_STAMPS)/detail_place: $(TOP_STAMPS)/scan_chains FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/common/detail_place.tcl $(TOP_SDC))

$(TOP_BUILD)/3_3_detail_place.odb: $(TOP_STAMPS)/detail_place | $(TOP_BUILD)/3_2_scan_chains.odb
	@$(call openroad_stage,flow/common/detail_place.tcl,$(TOP_BUILD)/3_2_scan_chains.odb,$@,$(TOP_LOGS)/3_3_detail_place.log)

# placed timing and picture
$(TOP_STAMPS)/timing: $(TOP_STAMPS)/detail_place FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/common/report_place.tcl $(TOP_SDC))

$(TOP_REPORTS)/place_timing.txt: $(TOP_STAMPS)/timing | $(TOP_BUILD)/3_3_detail_place.odb
	@$(call mode_reports,$(TOP_BUILD)/3_3_detail_place.odb,$(TOP_REPORTS),$(TOP_LOGS)/3_4_timing)

$(TOP_REPORTS)/place.png: $(TOP_STAMPS)/detail_place flow/common/image.tcl flow/common/layout_image.py | $(TOP_BUILD)/3_3_detail_place.odb
	@$(call layout_image,$(TOP_BUILD)/3_3_detail_place.odb,$@,$(TOP_LOGS)/3_5_image.log)

top-clean:
	rm -rf $(TOP_BUILD)

# clock tree
# The tree reads the slice's insertion delay from the slow view that the top
# is placed on, which carries the slice's tree; set SLICE_TREE_BUILT to 0
# for views of a slice without one.
TOP_SLICE_GDS ?= $(SLICE_BUILD)/6_final.gds
SLICE_TREE_BUILT ?= 1
# The top's registers are balanced to the slice pin arrival plus the mean
# clock arrival at SS of the slice's registers. The slice's view gives only
# its shortest and longest clock-tree paths: for route-15 the longest is
# 316.5 ps, while sign-off reads its 9,479 registers at 237.7 to 314.5 ps,
# mean 268.2 ps (run signoff-7). In the flat timing of the whole chip the
# slices' registers arrive later than that behind the routed pins: run
# scripts-3 reads them at 594.1 to 691.0 ps from the port, mean 635.4 ps,
# about 21 ps after the pins plus 268 ps, and its top registers, aimed 21 ps
# early, set the chip-wide skew. The figure stands here, in ps, as the
# slice's own mean plus that 21 ps (trial H6 of run route-21);
# SLICE_INSERTION=view balances to the view's longest path instead. A slice
# rebuilt with another tree needs its own figure here: route-23's slice,
# rebuilt from commit ce60699's RTL, reads a mean of 273.0 ps at sign-off
# (run signoff-12), so the figure is 294 ps. Route-25, the same slice rebuilt
# on another machine, reads 265.9 ps (run signoff-13), which gives 287 ps;
# route-26, the top on route-25, was built with 294 ps.
SLICE_INSERTION ?= 294
$(TOP_BUILD)/%: export FINISH_SETTINGS = $(FLOW_DIR)/top/finish.tcl
$(TOP_BUILD)/%: export SLICE_TREE_BUILT := $(SLICE_TREE_BUILT)
$(TOP_BUILD)/%: export SLICE_INSERTION := $(SLICE_INSERTION)

.PHONY: top-cts top-global-route top-route top-eco top-final

$(TOP_STAMPS)/cts: $(TOP_STAMPS)/detail_place FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/top/cts.tcl flow/common/far_registers.tcl \
	  flow/top/chain_order.tcl flow/top/clock_gates.tcl flow/slice/chain_order.tcl flow/common/chains.tcl flow/top/route_parasitics.tcl $(TOP_SDC),$(SLICE_TREE_BUILT) $(SLICE_INSERTION))

$(TOP_BUILD)/4_1_cts.odb: $(TOP_STAMPS)/cts | $(TOP_BUILD)/3_3_detail_place.odb
	@$(call openroad_stage,flow/top/cts.tcl,$(TOP_BUILD)/3_3_detail_place.odb,$@,$(TOP_LOGS)/4_1_cts.log)
	@grep -E '^(slice insertion|latency|worst slack|tns)' $(TOP_LOGS)/4_1_cts.log

top-cts: $(TOP_BUILD)/4_1_cts.odb

# routing
# The top repairs hold on its global route in a session of its own (see
# flow/top/global_route.tcl).
$(TOP_STAMPS)/global_route: $(TOP_STAMPS)/cts FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/top/global_route.tcl $(TOP_SDC))

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_STAMPS)/global_route | $(TOP_BUILD)/4_1_cts.odb
	@$(call openroad_stage,flow/top/global_route.tcl,$(TOP_BUILD)/4_1_cts.odb,$@,$(TOP_LOGS)/5_1_global_route.log)
	@grep -E '^(worst slack|tns)|Total .*overflow|^\[INFO GRT-0096\]' $(TOP_LOGS)/5_1_global_route.log || true

# Hold is repaired in rounds, each in a session of its own that first reads
# the last round's global route afresh (see route_hold.tcl). The last
# round's log holds the figures of the database that is kept.
TOP_HOLD_ROUNDS := 4
$(TOP_STAMPS)/route_hold: $(TOP_STAMPS)/global_route FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/top/route_hold.tcl flow/top/route_parasitics.tcl $(TOP_SDC),$(TOP_HOLD_ROUNDS))

$(TOP_BUILD)/5_1_route_hold.odb: $(TOP_STAMPS)/route_hold | $(TOP_BUILD)/5_1_global_route.odb
	@rm -f $@ $(TOP_BUILD)/5_1_route_hold_*.odb $(TOP_LOGS)/5_1_route_hold_*.log; \
	in=$(abspath $(TOP_BUILD))/5_1_global_route.odb; \
	for round in $$(seq 1 $(TOP_HOLD_ROUNDS)); do \
	  out=$(abspath $(TOP_BUILD))/5_1_route_hold_$$round.odb; log=$(abspath $(TOP_LOGS))/5_1_route_hold_$$round.log; \
	  echo "route_hold.tcl round $$round: $$in -> $$out"; \
	  IN=$$in OUT=$$out STAGE_LOG=$$log /usr/bin/time -f '%e s elapsed, %M KB peak' -o $$log.time \
	    $(OPENROAD) flow/top/route_hold.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  cat $$log.time; grep -E '^(worst slack|tns|hold)' $$log; \
	  in=$$out; \
	  if grep -q '^hold met' $$log; then break; fi; \
	done; \
	grep -q '^hold met' $$log || echo "hold or setup not met on the global route after $(TOP_HOLD_ROUNDS) rounds"; \
	cp $$log $(TOP_LOGS)/5_1_route_hold.log; mv $$in $@

# Detailed route runs at a pinned thread count, since its result depends on
# it; one core stays free beside it. The pin overrides a NUM_THREADS given on
# make's command line.
TOP_ROUTE_THREADS := 14
$(TOP_BUILD)/5_2_detail_route.odb: override NUM_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_STAMPS)/detail_route: $(TOP_STAMPS)/route_hold FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/common/detail_route.tcl,$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/5_2_detail_route.odb: $(TOP_STAMPS)/detail_route | $(TOP_BUILD)/5_1_route_hold.odb
	@$(call openroad_stage,flow/common/detail_route.tcl,$(TOP_BUILD)/5_1_route_hold.odb,$@,$(TOP_LOGS)/5_2_detail_route.log)
	@grep -E '^route violations' $(TOP_LOGS)/5_2_detail_route.log

# last violations on extracted wires
$(TOP_STAMPS)/eco: $(TOP_STAMPS)/detail_route FORCE | $(TOP_SLICE_VIEWS)/rsu_slice.lef $(SLICE_VIEW_FILES)
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/common/eco.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS)/rsu_slice.lef $(SLICE_VIEW_FILES))

$(TOP_BUILD)/5_3_eco.odb: $(TOP_STAMPS)/eco | $(TOP_BUILD)/5_2_detail_route.odb
	@$(TOP_PLACE_LEF_CHECK)
	@$(call openroad_stage,flow/common/eco.tcl,$(TOP_BUILD)/5_2_detail_route.odb,$@,$(TOP_LOGS)/5_3_eco.log)
	@grep -E 'worst slack|rerouted|unchanged' $(TOP_LOGS)/5_3_eco.log

# hold misses left after the swaps, repaired with buffers on the routed top,
# and the changed nets routed again; the router runs at the detailed
# route's pinned thread count
$(TOP_STAMPS)/eco_hold: $(TOP_STAMPS)/eco FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/top/eco_hold.tcl flow/top/clock_leaves.tcl $(TOP_SDC))

$(TOP_BUILD)/5_4_eco_hold.odb: $(TOP_STAMPS)/eco_hold | $(TOP_BUILD)/5_3_eco.odb
	@$(call openroad_stage,flow/top/eco_hold.tcl,$(TOP_BUILD)/5_3_eco.odb,$@,$(TOP_LOGS)/5_4_eco_hold.log)
	@grep -E '^(routed|after the repair|no hold|cells added)' $(TOP_LOGS)/5_4_eco_hold.log

$(TOP_BUILD)/5_5_eco_route.odb: override NUM_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_STAMPS)/eco_route: $(TOP_STAMPS)/eco_hold FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/top/eco_route.tcl,$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/5_5_eco_route.odb: $(TOP_STAMPS)/eco_route | $(TOP_BUILD)/5_4_eco_hold.odb
	@$(call openroad_stage,flow/top/eco_route.tcl,$(TOP_BUILD)/5_4_eco_hold.odb,$@,$(TOP_LOGS)/5_5_eco_route.log)
	@grep -E '^(nets without wires|nothing to route|route violations)' $(TOP_LOGS)/5_5_eco_route.log

# the trunk's two halves balanced by threshold-voltage swaps on the
# extraction (see eco_trunk.tcl)
$(TOP_STAMPS)/eco_trunk: $(TOP_STAMPS)/eco_route FORCE | $(TOP_SLICE_VIEWS)/rsu_slice.lef $(SLICE_VIEW_FILES)
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/top/eco_trunk.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS)/rsu_slice.lef $(SLICE_VIEW_FILES))

$(TOP_BUILD)/5_6_eco_trunk.odb: $(TOP_STAMPS)/eco_trunk | $(TOP_BUILD)/5_5_eco_route.odb
	@$(call openroad_stage,flow/top/eco_trunk.tcl,$(TOP_BUILD)/5_5_eco_route.odb,$@,$(TOP_LOGS)/5_6_eco_trunk.log)
	@grep -E '^(routed|trunk|clock_|after the balance)' $(TOP_LOGS)/5_6_eco_trunk.log

# fill, netlist, DEF and GDS
# The slice's cell in the DEF is filled from the slice's own GDS.
$(TOP_STAMPS)/final: $(TOP_STAMPS)/eco_trunk FORCE
	@$(call content_stamp,$@,$< $(TOP_TCL) flow/top/finish.tcl flow/common/final.tcl)

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final | $(TOP_BUILD)/5_6_eco_trunk.odb
	@$(call openroad_stage,flow/common/final.tcl,$(TOP_BUILD)/5_6_eco_trunk.odb,$@,$(TOP_LOGS)/6_1_final.log)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_SLICE_GDS)
	@$(call gds_stream,rsu_top,$(abspath $(TOP_BUILD)/6_final.def),$(abspath $@),$(abspath $(TOP_SLICE_VIEWS)/rsu_slice.lef),$(abspath $(TOP_SLICE_GDS)),$(TOP_LOGS)/6_2_gds.log)

top-global-route: $(TOP_BUILD)/5_1_route_hold.odb
top-route: $(TOP_BUILD)/5_2_detail_route.odb
top-eco: $(TOP_BUILD)/5_6_eco_trunk.odb
top-final: $(TOP_BUILD)/6_final.gds

top-final-image: $(TOP_REPORTS)/final.png
$(TOP_REPORTS)/final.png: $(TOP_BUILD)/6_final.gds flow/common/gds_image.py
	@$(call gds_image,$<,$@,$(TOP_LOGS)/6_3_image.log,M8$(comma)M9)
