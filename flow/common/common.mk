SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
FLOW_DIR := $(CURDIR)/flow
export FLOW_DIR NUM_THREADS

COMMON_TCL := flow/common/platform.tcl flow/common/openroad.tcl
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c

comma := ,

# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on a change of content, never of date.
# $(call content_stamp,stamp,files,text)
define content_stamp
mkdir -p $(dir $(1)); \
{ cat $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call openroad_stage,script,input,output,log)
define openroad_stage
rm -f $(3); mkdir -p $(dir $(4)); \
echo "$(notdir $(1)): $(2) -> $(3)"; \
IN=$(abspath $(2)) OUT=$(abspath $(3)) STAGE_LOG=$(abspath $(4)) \
  /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(4).time \
  $(OPENROAD) $(1) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }; \
cat $(4).time
endef

# placed timing in both modes, setup at SS and hold at FF
# $(call mode_reports,database,report_dir,log_prefix)
define mode_reports
for mode in func shift; do \
  export SIGNOFF_MODE=$$mode; $(call openroad_stage,flow/common/report_place.tcl,$(1),$(2)/place_$$mode.done,$(3)_$$mode.log); \
done; \
for mode in func shift; do \
  echo "mode $$mode"; grep -E '^(worst slack|tns|cells|SLVT|utilization|hold repair)' $(3)_$$mode.log; \
done | tee $(2)/place_timing.txt
endef

# $(call layout_image,database,picture,log)
define layout_image
$(call openroad_stage,flow/common/image.tcl,$(1),$(basename $(2))_shapes.txt,$(3)); \
klayout -zz -r flow/common/layout_image.py -rd shapes=$(basename $(2))_shapes.txt \
  -rd out=$(2) -rd width=1000 >> $(3) 2>&1; \
test -s $(2)
endef

.PHONY: FORCE
FORCE:

# GDS from the final DEF and the kit's cell GDS. The macro has no layout in
# the kit, so its cell stays empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# $(call gds_stream,name,def,gds,extra_lefs,extra_gds,log)
define gds_stream
rm -f $(3); echo "def2stream: $(2) -> $(3)"; \
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(dir $(3))klayout.lyt --lef-files $(CELL_LEFS) $(4) --reference-dir $(dir $(2)) > $(6) 2>&1; \
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2) \
  -rd in_files="$(CELL_GDS) $(5)" -rd seal_file="" -rd out_file=$(3) \
  -rd tech_file=$(dir $(3))klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py >> $(6) 2>&1 || { tail -n 30 $(6); exit 1; }; \
test -s $(3)
endef

# $(call gds_image,gds,picture,log[,metals left out])
define gds_image
klayout -zz -r flow/common/gds_image.py -rd gds=$(1) -rd out=$(2) -rd width=1200 \
  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp $(if $(4),-rd hide=$(4)) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }; \
test -s $(2)
endef
