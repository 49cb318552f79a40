SIM_SLICE_DB ?= build/rsu_slice/6_final.odb
SIM_TOP_DB ?= build/rsu_top/6_final.odb
SIM_BUILD := build/scan_sim
SIM_ENV := SLICE_DB=$(abspath $(SIM_SLICE_DB)) TOP_DB=$(abspath $(SIM_TOP_DB)) NUM_THREADS=$(NUM_THREADS)

.PHONY: scan-shift scan-shift-fault scan-shift-enable-fault reset-x reset-x-fault sweep-proof drain-proof counter-proof \
  counter-proof-fault reg-powerup

# the top reads the slice's chain table and netlist
scan-shift:
	$(SIM_ENV) bash scripts/scan_shift.sh slice
	$(SIM_ENV) bash scripts/scan_shift.sh top

# passes only when the shift check catches chain 2, tied low in the middle
scan-shift-fault:
	mkdir -p $(SIM_BUILD)
	if $(SIM_ENV) bash scripts/scan_shift.sh fault > $(SIM_BUILD)/scan_fault.log 2>&1; then \
	  cat $(SIM_BUILD)/scan_fault.log; echo "scan-shift-fault: the broken chain shifted"; exit 1; \
	fi
	cat $(SIM_BUILD)/scan_fault.log
	grep -q '^SCAN FAIL chain 2 does not shift end to end$$' $(SIM_BUILD)/scan_fault.log
	test $$(grep -c '^SCAN FAIL chain' $(SIM_BUILD)/scan_fault.log) -eq 1
	test $$(grep -c '^chain [013]: .*, 0 mismatches$$' $(SIM_BUILD)/scan_fault.log) -eq 3
	@echo "scan-shift-fault: chain 2 caught, chains 0, 1 and 3 shift"

# passes only when the scan_en assertion catches clock edges 5 ns after a
# change, on the slice netlist of scan-shift, while every chain still shifts
scan-shift-enable-fault:
	mkdir -p $(SIM_BUILD)
	if $(SIM_ENV) bash scripts/scan_shift.sh enable-fault > $(SIM_BUILD)/enable_fault.log 2>&1; then \
	  cat $(SIM_BUILD)/enable_fault.log; echo "scan-shift-enable-fault: the early edges went unseen"; exit 1; \
	fi
	cat $(SIM_BUILD)/enable_fault.log
	grep -q '^SCAN FAIL a clock edge came within ten core periods of a scan_en change$$' $(SIM_BUILD)/enable_fault.log
	test $$(grep -c '^SCAN FAIL chain' $(SIM_BUILD)/enable_fault.log) -eq 0
	test $$(grep -c '^chain [0-3]: .*, 0 mismatches$$' $(SIM_BUILD)/enable_fault.log) -eq 4
	@echo "scan-shift-enable-fault: early edges caught, every chain shifts"

# slice as netlist and as RTL, top as RTL
reset-x:
	$(SIM_ENV) bash scripts/reset_x.sh slice
	$(SIM_ENV) bash scripts/reset_x.sh slice-rtl
	$(SIM_ENV) bash scripts/reset_x.sh top

# passes only when the check finds ctl_bist_done unknown, its reset removed
reset-x-fault:
	mkdir -p $(SIM_BUILD)
	if $(SIM_ENV) bash scripts/reset_x.sh fault > $(SIM_BUILD)/reset_fault.log 2>&1; then \
	  cat $(SIM_BUILD)/reset_fault.log; echo "reset-x-fault: the missing reset went unseen"; exit 1; \
	fi
	cat $(SIM_BUILD)/reset_fault.log
	grep -q '^RESET-X FAIL ctl_bist_done unknown' $(SIM_BUILD)/reset_fault.log
	test $$(grep '^RESET-X FAIL [a-z_*]* unknown' $(SIM_BUILD)/reset_fault.log | grep -vc ctl_bist_done) -eq 0
	@echo "reset-x-fault: ctl_bist_done caught"

# a write held on the register port from power-up through both resets, from
# all zeros, all ones and sixteen random power-up states
reg-powerup:
	bash scripts/reg_powerup.sh

# the aging sweep's flush-job test, by induction over the context table and slow path
sweep-proof:
	sby -f -d build/sweep_proof tb/sweep_proof.sby

# the drain output's owner test on job beats, by induction over the drain and its output
drain-proof:
	sby -f -d build/drain_proof tb/drain_proof.sby

# each event counter's step from any count, so the upper bits are checked without 2^32 events
counter-proof:
	sby -f -d build/counter_proof tb/counter_proof.sby

# passes only when the counter proof fails on a counter that drops bit 23 of its sum
counter-proof-fault:
	mkdir -p build
	if sby -f -d build/counter_proof_fault tests/cases/counter_proof_bit23.sby > build/counter_proof_fault.log 2>&1; then \
	  cat build/counter_proof_fault.log; echo "counter-proof-fault: the dropped bit went unseen"; exit 1; \
	fi
	cat build/counter_proof_fault.log
	grep -q 'Assert failed in rsu_reg_block: counter_proof.sv' build/counter_proof_fault.log
	@echo "counter-proof-fault: bit 23 caught"

# reset reach
# The check reads the netlist of top-synth and the slice views of top-views,
# and rebuilds neither.
RESET_REACH_BUILD ?= build/reset_reach
RESET_REACH_NETLIST ?= $(TOP_BUILD)/1_synth.v
RESET_REACH_FAULT := $(RESET_REACH_BUILD)/old_wiring
RESET_REACH_STA := sta -no_init -no_splash -exit scripts/reset_reach.tcl

.PHONY: reset-reach reset-reach-fault

# each reset synchronizer's output feeds one register of its own clock
reset-reach:
	mkdir -p $(RESET_REACH_BUILD)
	NETLIST=$(abspath $(RESET_REACH_NETLIST)) SLICE_VIEWS=$(SLICE_VIEWS) $(RESET_REACH_STA) \
	  | tee $(RESET_REACH_BUILD)/reach.log
	test "$$(tail -n 1 $(RESET_REACH_BUILD)/reach.log)" = "RESET-REACH PASS"

# passes only when the check fails on a top whose ingress, egress and
# register port take the synchronizer outputs themselves
reset-reach-fault:
	rm -rf $(RESET_REACH_FAULT)
	mkdir -p $(RESET_REACH_FAULT)
	sed -f tests/cases/rsu_top_old_reset_wiring.sed rtl/top/rsu_top.sv > $(RESET_REACH_FAULT)/rsu_top.sv
	test $$(diff rtl/top/rsu_top.sv $(RESET_REACH_FAULT)/rsu_top.sv | grep -c '^>') -eq 3 || \
	  { echo "reset-reach-fault: the wiring patch does not apply to rtl/top/rsu_top.sv"; exit 1; }
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(RESET_REACH_FAULT) \
	  TOP_FILES="$(patsubst rtl/top/rsu_top.sv,$(RESET_REACH_FAULT)/rsu_top.sv,$(TOP_FILES))"
	if NETLIST=$(abspath $(RESET_REACH_FAULT))/1_synth.v SLICE_VIEWS=$(SLICE_VIEWS) $(RESET_REACH_STA) \
	  > $(RESET_REACH_FAULT)/reach.log 2>&1; then \
	  cat $(RESET_REACH_FAULT)/reach.log; echo "reset-reach-fault: the old wiring passed"; exit 1; \
	fi
	cat $(RESET_REACH_FAULT)/reach.log
	! grep -q '^ERROR' $(RESET_REACH_FAULT)/reach.log
	grep -q '^RESET-REACH FAIL core_rst_n$$' $(RESET_REACH_FAULT)/reach.log
	grep -q '^RESET-REACH FAIL reg_rst_n$$' $(RESET_REACH_FAULT)/reach.log
	for register in in_tready out_tvalid 'u_ingress\.u_skid\.' 'u_egress\.u_skid\.' \
	  cross_request cross_write 'cross_index\[' 'cross_wdata\['; do \
	  grep -Eq "^  data +$$register" $(RESET_REACH_FAULT)/reach.log || \
	    { echo "reset-reach-fault: $$register not reached"; exit 1; }; \
	done
	grep -Eq '^  port +reg_ack$$' $(RESET_REACH_FAULT)/reach.log
	@echo "reset-reach-fault: ingress, egress and register port registers caught"
