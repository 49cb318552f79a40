STA_BUILD ?= build/sta
SLICE_SIGNOFF ?= build/signoff/rsu_slice
TOP_SIGNOFF ?= build/signoff/rsu_top
SLICE_FINAL_ODB ?= build/rsu_slice/6_final.odb
TOP_FINAL_ODB ?= build/rsu_top/6_final.odb
SIGNOFF_RECORD ?=
# SIGNOFF_RELEASE=1 applies the release bars at both levels: nothing may be
# open at either level. A release compares its figures with runs/signoff.csv,
# so signoff refuses it together with SIGNOFF_RECORD: record in a run before.
SIGNOFF_RELEASE ?=
SIGNOFF_ARGS := -j $(NUM_THREADS) $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release)
STA := sta -no_init -no_splash -threads $(NUM_THREADS) -exit
STEP_DIR := $(STA_BUILD)/steps
FAULT_DIR := $(STA_BUILD)/faults

# Each step writes its log and a one-line result, and a failed step never
# stops the steps after it.
# $(call signoff_step,name,command)
define signoff_step
start=$$SECONDS; \
if ( $(2) ) > $(STEP_DIR)/$(1).log 2>&1; then \
  echo "PASS $(1) ($$((SECONDS - start)) s)" > $(STEP_DIR)/$(1).result; \
else \
  echo "FAIL $(1) ($$((SECONDS - start)) s, log $(STEP_DIR)/$(1).log)" > $(STEP_DIR)/$(1).result; \
fi
endef

# A signoff run counts only with the verdict SIGNOFF PASS, because OPEN and
# PARTIAL also exit 0.
# $(call signoff_verdict,report)
define signoff_verdict
python3 -c 'import json; import sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' $(1)
endef

# One level's run. A report left by an earlier run is removed first, and the
# verdict is read only when the run itself ended without an error, so that a
# configuration error (exit 2, nothing written) never reads an old PASS.
# $(call signoff_level,config,out folder)
define signoff_level
rm -f $(2)/report.json; signoff run $(1) $(SIGNOFF_ARGS) --out $(2) && $(call signoff_verdict,$(2)/report.json)
endef

# $(call step_summary,folder,names)
define step_summary
passed=0; failed=0; \
for name in $(2); do \
  if [ -f $(1)/$$name.result ]; then cat $(1)/$$name.result; else echo "FAIL $$name (not run)"; fi; \
  if grep -qs '^PASS' $(1)/$$name.result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_STEPS := $(addprefix flat_,$(FLAT_RUNS))
SCRIPT_STEPS := $(FLAT_STEPS) flat_clocks slvt_rsu_slice slvt_rsu_top utilization sram_power
SIGNOFF_STEPS := signoff_rsu_slice signoff_rsu_top scan_shift reset_x ir_sum $(SCRIPT_STEPS)

# $(call flat_step,mode_corner)
define flat_step
$(call signoff_step,flat_$(1),SIGNOFF_MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) \
  SLICE_SIGNOFF=$(SLICE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) REPORT_DIR=$(STA_BUILD)/flat/$(1) \
  $(STA) scripts/flat_timing.tcl)
endef

# Flat timing runs two sessions at a time. Each holds about 6.5 GB, so
# FLAT_SESSIONS=1 runs them one after the other on a shared machine.
FLAT_SESSIONS ?= 2
flat_wait := $(if $(filter 1,$(FLAT_SESSIONS)),wait;)
define flat_steps
{ $(call flat_step,func_slow); } & \
$(flat_wait) \
{ $(call flat_step,func_fast); } & \
wait; \
{ $(call flat_step,shift_slow); } & \
$(flat_wait) \
{ $(call flat_step,shift_fast); } & \
wait; \
$(call signoff_step,flat_clocks,tclsh scripts/flat_clocks.tcl $(STA_BUILD)/flat)
endef

define script_steps
$(flat_steps); \
$(call signoff_step,slvt_rsu_slice,DESIGN=$(SLICE_FINAL_ODB) LEVEL=rsu_slice $(OPENROAD) scripts/slvt_share.tcl); \
$(call signoff_step,slvt_rsu_top,DESIGN=$(TOP_FINAL_ODB) LEVEL=rsu_top $(OPENROAD) scripts/slvt_share.tcl); \
$(call signoff_step,utilization,DESIGN=$(SLICE_FINAL_ODB) $(OPENROAD) scripts/utilization.tcl); \
$(call signoff_step,sram_power,python3 scripts/sram_power.py --out $(SLICE_SIGNOFF) --config signoff/rsu_slice.toml)
endef

.PHONY: signoff signoff-scripts signoff-faults

signoff: build/rsu_slice/6_final.gds build/rsu_top/6_final.gds
	@rm -rf $(STEP_DIR); mkdir -p $(STEP_DIR)
	@$(call signoff_step,signoff_rsu_slice,$(call signoff_level,signoff/rsu_slice.toml,$(SLICE_SIGNOFF)))
	@$(call signoff_step,signoff_rsu_top,$(call signoff_level,signoff/rsu_top.toml,$(TOP_SIGNOFF)))
	@$(call signoff_step,scan_shift,$(MAKE) scan-shift)
	@$(call signoff_step,reset_x,$(MAKE) reset-x)
	@$(call signoff_step,ir_sum,$(MAKE) ir-sum)
	@$(script_steps)
	@$(call step_summary,$(STEP_DIR),$(SIGNOFF_STEPS))

# the project's own scripts alone, on the outputs of the last full runs
signoff-scripts:
	@rm -f $(addprefix $(STEP_DIR)/,$(addsuffix .result,$(SCRIPT_STEPS))); mkdir -p $(STEP_DIR)
	@$(script_steps)
	@$(call step_summary,$(STEP_DIR),$(SCRIPT_STEPS))

# Each script is run once on an input with a planted fault. A fault step
# passes only when the script fails and says why.
# $(call fault_step,name,expected text,command)
define fault_step
start=$$SECONDS; \
if ( $(3) ) > $(FAULT_DIR)/$(1).log 2>&1; then \
  echo "FAIL $(1) (passed on a faulty input, log $(FAULT_DIR)/$(1).log)" > $(FAULT_DIR)/$(1).result; \
elif grep -q '$(2)' $(FAULT_DIR)/$(1).log; then \
  echo "PASS $(1) (failed as planted, $$((SECONDS - start)) s)" > $(FAULT_DIR)/$(1).result; \
else \
  echo "FAIL $(1) (failed without '$(2)', log $(FAULT_DIR)/$(1).log)" > $(FAULT_DIR)/$(1).result; \
fi
endef

FAULT_STEPS := signoff_stale_report flat_wrong_spef flat_clocks_fast_skew slvt_heavy utilization_sparse sram_power_low

# The slice's parasitics are swapped for the top's, so the per-copy read
# names nets that the slice does not have.
signoff-faults:
	@rm -rf $(FAULT_DIR); mkdir -p $(FAULT_DIR)/wrong_spef/layout $(FAULT_DIR)/wrong_spef/parasitics $(FAULT_DIR)/stale
	@echo '{"verdict": "PASS"}' > $(FAULT_DIR)/stale/report.json
	@$(call fault_step,signoff_stale_report,^SIGNOFF ERROR,$(call signoff_level,tests/cases/signoff_unknown_key.toml,$(FAULT_DIR)/stale))
	@ln -s $(abspath $(SLICE_SIGNOFF))/layout/final.v $(FAULT_DIR)/wrong_spef/layout/final.v
	@ln -s $(abspath $(TOP_SIGNOFF))/parasitics/SS.spef $(FAULT_DIR)/wrong_spef/parasitics/SS.spef
	@$(call fault_step,flat_wrong_spef,^ERROR parasitics of u_slice0,SIGNOFF_MODE=func CORNER=slow \
	  SLICE_SIGNOFF=$(FAULT_DIR)/wrong_spef TOP_SIGNOFF=$(TOP_SIGNOFF) REPORT_DIR=$(FAULT_DIR)/flat \
	  $(STA) scripts/flat_timing.tcl)
	@$(call fault_step,flat_clocks_fast_skew,^MISS skew chip-wide 120.0 ps in func_fast,\
	  tclsh scripts/flat_clocks.tcl tests/cases/flat_clocks_fast_skew)
	@$(call fault_step,slvt_heavy,SLVT share slvt_heavy: FAIL,DESIGN=tests/cases/slvt_heavy.def \
	  $(OPENROAD) scripts/slvt_share.tcl)
	@$(call fault_step,utilization_sparse,^utilization: FAIL,DESIGN=tests/cases/utilization_sparse.def \
	  $(OPENROAD) scripts/utilization.tcl)
	@$(call fault_step,sram_power_low,below 3.0 mW,python3 scripts/sram_power.py \
	  --out tests/cases/sram_power_low --config signoff/rsu_slice.toml)
	@$(call step_summary,$(FAULT_DIR),$(FAULT_STEPS))
