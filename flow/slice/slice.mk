SLICE_BUILD ?= build/rsu_slice
SLICE_SDC ?= constraints/rsu_slice.sdc
SLICE_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rsu_slice.json"))["files"]))')
SLICE_PERIOD_PS := 943

SLICE_TCL := $(COMMON_TCL) flow/slice/settings.tcl
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_REPORTS := $(SLICE_BUILD)/reports

$(SLICE_BUILD)/%: export SETTINGS = $(FLOW_DIR)/slice/settings.tcl
$(SLICE_BUILD)/%: export FINISH_SETTINGS = $(FLOW_DIR)/slice/finish.tcl
$(SLICE_BUILD)/%: export SDC = $(abspath $(SLICE_SDC))
$(SLICE_BUILD)/%: export REPORT_DIR = $(abspath $(SLICE_REPORTS))

.PHONY: slice-synth slice-floorplan slice-macros slice-pins slice-taps slice-grid slice-scan \
  slice-global-place slice-scan-chains slice-place slice-image slice-tree-image slice-check slice-clean

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_1_floorplan.odb
slice-macros: $(SLICE_BUILD)/2_2_macros.odb
slice-pins: $(SLICE_BUILD)/2_3_pins.odb
slice-taps: $(SLICE_BUILD)/2_4_taps.odb
slice-grid: $(SLICE_BUILD)/2_5_grid.odb
slice-scan: $(SLICE_BUILD)/2_6_scan.odb
slice-global-place: $(SLICE_BUILD)/3_1_global_place.odb
slice-scan-chains: $(SLICE_BUILD)/3_1_scan_chains.odb
slice-place: $(SLICE_REPORTS)/place_timing.txt
slice-image: $(SLICE_REPORTS)/place.png

# synthesis
$(SLICE_STAMPS)/synth: FORCE
	@$(call content_stamp,$@,flow/common/synth.tcl flow/common/platform.tcl $(SLICE_FILES),rsu_slice $(SLICE_FILES) $(SLICE_PERIOD_PS))

$(SLICE_BUILD)/1_synth.v: $(SLICE_STAMPS)/synth
	@rm -f $@
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	@echo "synth.tcl: $(SLICE_FILES) -> $@"
	@LEVEL=rsu_slice RTL_FILES="$(SLICE_FILES)" NETLIST=$@ REPORT_DIR=$(SLICE_REPORTS) \
	  PERIOD_PS=$(SLICE_PERIOD_PS) \
	  /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(SLICE_LOGS)/1_synth.log.time \
	  $(YOSYS) flow/common/synth.tcl > $(SLICE_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(SLICE_LOGS)/1_synth.log; exit 1; }
	@cat $(SLICE_LOGS)/1_synth.log.time
	@grep -E '^ +[0-9]+ .*cells$$' $(SLICE_REPORTS)/synth_stat.txt

# floorplan, macros, pins, taps, grid and scan
$(SLICE_STAMPS)/floorplan: $(SLICE_STAMPS)/synth FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/floorplan.tcl)

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_STAMPS)/floorplan | $(SLICE_BUILD)/1_synth.v
	@$(call openroad_stage,flow/slice/floorplan.tcl,$(SLICE_BUILD)/1_synth.v,$@,$(SLICE_LOGS)/2_1_floorplan.log)

$(SLICE_STAMPS)/macros: $(SLICE_STAMPS)/floorplan FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/macros.tcl)

$(SLICE_BUILD)/2_2_macros.odb: $(SLICE_STAMPS)/macros | $(SLICE_BUILD)/2_1_floorplan.odb
	@$(call openroad_stage,flow/slice/macros.tcl,$(SLICE_BUILD)/2_1_floorplan.odb,$@,$(SLICE_LOGS)/2_2_macros.log)

$(SLICE_STAMPS)/pins: $(SLICE_STAMPS)/macros FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/pins.tcl)

$(SLICE_BUILD)/2_3_pins.odb: $(SLICE_STAMPS)/pins | $(SLICE_BUILD)/2_2_macros.odb
	@$(call openroad_stage,flow/slice/pins.tcl,$(SLICE_BUILD)/2_2_macros.odb,$@,$(SLICE_LOGS)/2_3_pins.log)

$(SLICE_STAMPS)/taps: $(SLICE_STAMPS)/pins FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/taps.tcl)

$(SLICE_BUILD)/2_4_taps.odb: $(SLICE_STAMPS)/taps | $(SLICE_BUILD)/2_3_pins.odb
	@$(call openroad_stage,flow/slice/taps.tcl,$(SLICE_BUILD)/2_3_pins.odb,$@,$(SLICE_LOGS)/2_4_taps.log)

$(SLICE_STAMPS)/grid: $(SLICE_STAMPS)/taps FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/grid.tcl)

$(SLICE_BUILD)/2_5_grid.odb: $(SLICE_STAMPS)/grid | $(SLICE_BUILD)/2_4_taps.odb
	@$(call openroad_stage,flow/slice/grid.tcl,$(SLICE_BUILD)/2_4_taps.odb,$@,$(SLICE_LOGS)/2_5_grid.log)

$(SLICE_STAMPS)/scan: $(SLICE_STAMPS)/grid FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/common/scan.tcl)

$(SLICE_BUILD)/2_6_scan.odb: $(SLICE_STAMPS)/scan | $(SLICE_BUILD)/2_5_grid.odb
	@$(call openroad_stage,flow/common/scan.tcl,$(SLICE_BUILD)/2_5_grid.odb,$@,$(SLICE_LOGS)/2_6_scan.log)

# placement
# The chains are stitched by location once the registers have a place. The
# detailed placement keeps its stage number, which CI reads.
$(SLICE_STAMPS)/global_place: $(SLICE_STAMPS)/scan FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/common/global_place.tcl $(SLICE_SDC))

$(SLICE_BUILD)/3_1_global_place.odb: $(SLICE_STAMPS)/global_place | $(SLICE_BUILD)/2_6_scan.odb
	@$(call openroad_stage,flow/common/global_place.tcl,$(SLICE_BUILD)/2_6_scan.odb,$@,$(SLICE_LOGS)/3_1_global_place.log)

$(SLICE_STAMPS)/scan_chains: $(SLICE_STAMPS)/global_place FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/common/chains.tcl flow/slice/scan_chains.tcl)

$(SLICE_BUILD)/3_1_scan_chains.odb: $(SLICE_STAMPS)/scan_chains | $(SLICE_BUILD)/3_1_global_place.odb
	@$(call openroad_stage,flow/slice/scan_chains.tcl,$(SLICE_BUILD)/3_1_global_place.odb,$@,$(SLICE_LOGS)/3_1_scan_chains.log)

$(SLICE_STAMPS)/detail_place: $(SLICE_STAMPS)/scan_chains FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/common/detail_place.tcl $(SLICE_SDC))

$(SLICE_BUILD)/3_2_detail_place.odb: $(SLICE_STAMPS)/detail_place | $(SLICE_BUILD)/3_1_scan_chains.odb
	@$(call openroad_stage,flow/common/detail_place.tcl,$(SLICE_BUILD)/3_1_scan_chains.odb,$@,$(SLICE_LOGS)/3_2_detail_place.log)

# placed timing and picture
$(SLICE_STAMPS)/report_place: $(SLICE_STAMPS)/detail_place FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/common/report_place.tcl $(SLICE_SDC))

$(SLICE_REPORTS)/place_timing.txt: $(SLICE_STAMPS)/report_place | $(SLICE_BUILD)/3_2_detail_place.odb
	@$(call mode_reports,$(SLICE_BUILD)/3_2_detail_place.odb,$(SLICE_REPORTS),$(SLICE_LOGS)/3_3_report)

$(SLICE_REPORTS)/place.png: $(SLICE_STAMPS)/detail_place flow/common/image.tcl flow/common/layout_image.py | $(SLICE_BUILD)/3_2_detail_place.odb
	@$(call layout_image,$(SLICE_BUILD)/3_2_detail_place.odb,$@,$(SLICE_LOGS)/3_4_image.log)

# floorplan and scan targets on the placed slice
slice-check: $(SLICE_BUILD)/3_2_detail_place.odb
	IN=$(abspath $<) STAGE_LOG=$(abspath $(SLICE_LOGS)/check_floorplan.log) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_LOGS)/check_floorplan.log

slice-clean:
	rm -rf $(SLICE_BUILD)

# clock tree
$(SLICE_STAMPS)/cts: $(SLICE_STAMPS)/detail_place FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/finish.tcl flow/slice/clock_tree.tcl \
	  flow/slice/scan_enable.tcl flow/slice/chain_order.tcl flow/common/chains.tcl $(SLICE_SDC))

$(SLICE_BUILD)/4_1_cts.odb: $(SLICE_STAMPS)/cts | $(SLICE_BUILD)/3_2_detail_place.odb
	@$(call openroad_stage,flow/slice/clock_tree.tcl,$(SLICE_BUILD)/3_2_detail_place.odb,$@,$(SLICE_LOGS)/4_1_cts.log)

slice-cts: $(SLICE_BUILD)/4_1_cts.odb

# The picture follows the tree stage's stamp, so a change of the picture's
# scripts redraws it without rerunning the tree.
slice-tree-image: $(SLICE_REPORTS)/clock_tree.png
$(SLICE_REPORTS)/clock_tree.png: $(SLICE_STAMPS)/cts flow/common/image.tcl flow/common/layout_image.py | $(SLICE_BUILD)/4_1_cts.odb
	@export CLOCK_PORT=core_clk; $(call layout_image,$(SLICE_BUILD)/4_1_cts.odb,$@,$(SLICE_LOGS)/4_2_tree_image.log)

# routing
$(SLICE_STAMPS)/global_route: $(SLICE_STAMPS)/cts FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/finish.tcl flow/common/global_route.tcl $(SLICE_SDC))

$(SLICE_BUILD)/5_1_global_route.odb: $(SLICE_STAMPS)/global_route | $(SLICE_BUILD)/4_1_cts.odb
	@$(call openroad_stage,flow/common/global_route.tcl,$(SLICE_BUILD)/4_1_cts.odb,$@,$(SLICE_LOGS)/5_1_global_route.log)
	@grep -E '^(worst slack|tns)|Total .*overflow|^\[INFO GRT-0096\]' $(SLICE_LOGS)/5_1_global_route.log || true

# Detailed route runs alone at a fixed thread count, since the router's
# result depends on it. A NUM_THREADS on make's command line overrides this
# pin: `make slice-final NUM_THREADS=8`, which built routes 23 and 25, routes
# at 8 threads, although the stage's stamp holds 14. The pin is left so,
# because correcting it changes the stamp and reroutes the signed-off slice;
# the slice's next rebuild takes the top's form (override).
SLICE_ROUTE_THREADS := 14
$(SLICE_BUILD)/5_2_detail_route.odb: export NUM_THREADS = $(SLICE_ROUTE_THREADS)
$(SLICE_STAMPS)/detail_route: $(SLICE_STAMPS)/global_route FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/finish.tcl flow/common/detail_route.tcl,$(SLICE_ROUTE_THREADS))

$(SLICE_BUILD)/5_2_detail_route.odb: $(SLICE_STAMPS)/detail_route | $(SLICE_BUILD)/5_1_global_route.odb
	@$(call openroad_stage,flow/common/detail_route.tcl,$(SLICE_BUILD)/5_1_global_route.odb,$@,$(SLICE_LOGS)/5_2_detail_route.log)
	@grep -E '^route violations' $(SLICE_LOGS)/5_2_detail_route.log

# last violations on extracted wires
$(SLICE_STAMPS)/eco: $(SLICE_STAMPS)/detail_route FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/finish.tcl flow/common/eco.tcl $(SLICE_SDC))

$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_STAMPS)/eco | $(SLICE_BUILD)/5_2_detail_route.odb
	@$(call openroad_stage,flow/common/eco.tcl,$(SLICE_BUILD)/5_2_detail_route.odb,$@,$(SLICE_LOGS)/5_3_eco.log)
	@grep -E 'worst slack|rerouted|unchanged' $(SLICE_LOGS)/5_3_eco.log

# fill, netlist, DEF and GDS
$(SLICE_STAMPS)/final: $(SLICE_STAMPS)/eco FORCE
	@$(call content_stamp,$@,$< $(SLICE_TCL) flow/slice/finish.tcl flow/common/final.tcl)

$(SLICE_BUILD)/6_final.odb: $(SLICE_STAMPS)/final | $(SLICE_BUILD)/5_3_eco.odb
	@$(call openroad_stage,flow/common/final.tcl,$(SLICE_BUILD)/5_3_eco.odb,$@,$(SLICE_LOGS)/6_1_final.log)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb
	@$(call gds_stream,rsu_slice,$(SLICE_BUILD)/6_final.def,$@,,,$(SLICE_LOGS)/6_2_gds.log)

slice-global-route: $(SLICE_BUILD)/5_1_global_route.odb
slice-route: $(SLICE_BUILD)/5_2_detail_route.odb
slice-eco: $(SLICE_BUILD)/5_3_eco.odb
slice-final: $(SLICE_BUILD)/6_final.gds

slice-final-image: $(SLICE_REPORTS)/final.png
$(SLICE_REPORTS)/final.png: $(SLICE_BUILD)/6_final.gds flow/common/gds_image.py
	@$(call gds_image,$<,$@,$(SLICE_LOGS)/6_3_image.log)
