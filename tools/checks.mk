# Equivalence, four-state, scan shift and shadow map checks

CHECK_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_AFTER ?= synth
CHECKS_DIR := build/checks

# netlists, the synthesized ones unless a layout netlist is named
EQUIV_NETLIST ?= synth.v
$(foreach level,$(levels),$(foreach revision,base final,\
	$(eval NETLIST_$(level)_$(revision) ?= build/$(level)/$(revision)/$(EQUIV_NETLIST))))
rtl_dir_base := rtl
rtl_dir_final := build/final/rtl
rtl_dir_engine_base := build/sources/base/rtl
rtl_dir_engine_final := build/sources/final/rtl
equiv_clocks_slice := clk
equiv_clocks_rebalancer := clk
equiv_clocks_engine := clk,pclk

.PHONY: equiv $(levels:%=equiv-%) four-state four-state-fails

# equivalence: $(call equivalence,LEVEL,REVISION,NETLIST)
equivalence = python3 tools/equiv.py --name $1-$2 --top $(top_$1) --rtl $(or $(rtl_dir_$1_$2),$(rtl_dir_$2)) \
	--synthesized build/$1/$2/synth.v --netlist $3 \
	--work $(CHECKS_DIR)/equiv/$1/$2 --platform $(PLATFORM_DIR) \
	--clocks $(equiv_clocks_$1) --blackboxes "$(blackboxes_$1)" \
	--scan-outputs scan_out --hold scan_en=0 \
	--wall $(EQUIV_WALL_S) --threads $(CHECK_THREADS) \
	--reference-tool "$(GATESYN)" --checker "$(EQCHECK)"

equiv: $(levels:%=equiv-%)

# The final revision is proved when synthesized, and at layout once it has been laid out.
$(levels:%=equiv-%): equiv-%: $(EQUIV_AFTER)-%
	@$(call equivalence,$*,base,$(NETLIST_$*_base))
	@if [ -f $(NETLIST_$*_final) ]; then \
		$(call equivalence,$*,final,$(NETLIST_$*_final)); \
	elif [ -f build/$*/final/synth.v ]; then \
		echo "equiv-$*: no $(NETLIST_$*_final), final synthesized netlist proved instead"; \
		$(call equivalence,$*,final,build/$*/final/synth.v); \
	else \
		echo "equiv-$*: no final netlist, final revision skipped"; \
	fi

# four-state simulation of the engine, from its base release sources
xcheck_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/sources/base/design.json"))["files"]))') \
	$(wildcard rtl/macros/*.sv) tb/models/ICGx2_ASAP7_75t_L.sv tb/wcmp_xcheck_tb.sv
xcheck = $(simulate) $(xcheck_files) --timescale 1ns/1ps --top wcmp_xcheck_tb --seed 1

four-state: sources-base
	@mkdir -p $(CHECKS_DIR)/four-state
	@echo "four-state: engine from reset, every control output checked for x and z"
	@$(xcheck) > $(CHECKS_DIR)/four-state/pass.log 2>&1; status=$$?; \
		grep "xcheck:\|ERROR\|Error" $(CHECKS_DIR)/four-state/pass.log; \
		if [ $$status -ne 0 ]; then echo "four-state: FAIL, exit $$status"; exit 1; fi; \
		echo "four-state: PASS"

# The same bench must fail when one input is left unknown.
four-state-fails: sources-base
	@mkdir -p $(CHECKS_DIR)/four-state
	@echo "four-state-fails: lk00_req_valid driven to x after the configuration"
	@$(xcheck) +xinput=lk00_req_valid > $(CHECKS_DIR)/four-state/fails.log 2>&1; status=$$?; \
		grep "xcheck:\|ERROR\|Error" $(CHECKS_DIR)/four-state/fails.log; \
		if [ $$status -eq 0 ]; then echo "four-state-fails: FAIL, the bench passed with an unknown input"; exit 1; fi; \
		if ! grep -q "unknown: lk00_rsp_valid" $(CHECKS_DIR)/four-state/fails.log; then \
			echo "four-state-fails: FAIL, exit $$status without the unknown output"; exit 1; fi; \
		echo "four-state-fails: PASS, the bench failed with exit $$status on the unknown lk00_rsp_valid"

# the shadow map's own testbench
SHADOW_UNIT_DIR := $(CHECKS_DIR)/shadow-unit
shadow_unit_top := wcmp_shadow_map_tb
shadow_unit_files := rtl/wcmp_pkg.sv rtl/wcmp_ram256x64.sv rtl/wcmp_shadow_map.sv rtl/macros/fakeram_256x64.sv \
	tb/wcmp_shadow_map_tb.sv
shadow_unit = $(simulate) $(shadow_unit_files) --timescale 1ns/1ps --top $(shadow_unit_top) --seed 1

.PHONY: shadow-unit shadow-unit-fails

shadow-unit:
	@mkdir -p $(SHADOW_UNIT_DIR)
	@echo "shadow-unit: wcmp_shadow_map alone against its reference word memory"
	@$(shadow_unit) > $(SHADOW_UNIT_DIR)/pass.log 2>&1; status=$$?; \
		grep "^\[shadow\]\|^ERROR\|^FATAL\|^BENCH" $(SHADOW_UNIT_DIR)/pass.log; \
		if [ $$status -ne 0 ]; then echo "shadow-unit: FAIL, exit $$status"; exit 1; fi; \
		if ! grep -qx "BENCH PASS" $(SHADOW_UNIT_DIR)/pass.log || grep -q "^ERROR\|^BENCH FAIL" $(SHADOW_UNIT_DIR)/pass.log; then \
			echo "shadow-unit: FAIL, exit 0 without a clean BENCH PASS"; exit 1; fi; \
		echo "shadow-unit: PASS"

# The same bench must fail when its scoreboard expects one wrong value, and on that value alone.
shadow-unit-fails:
	@mkdir -p $(SHADOW_UNIT_DIR)
	@echo "shadow-unit-fails: +wrong_expect, bit 0 of the first word read expected inverted"
	@$(shadow_unit) +wrong_expect > $(SHADOW_UNIT_DIR)/fails.log 2>&1; status=$$?; \
		grep "^ERROR\|^BENCH" $(SHADOW_UNIT_DIR)/fails.log; \
		if [ $$status -eq 0 ]; then echo "shadow-unit-fails: FAIL, the bench passed with a wrong expected value"; exit 1; fi; \
		if ! grep -qx "BENCH FAIL" $(SHADOW_UNIT_DIR)/fails.log; then \
			echo "shadow-unit-fails: FAIL, exit $$status without BENCH FAIL"; exit 1; fi; \
		if [ $$(grep -c "^ERROR \[shadow\] cycle [0-9]*: word [0-9]* read as [0-9a-f]*, expected " $(SHADOW_UNIT_DIR)/fails.log) -ne 1 ] || \
			[ $$(grep -c "^ERROR" $(SHADOW_UNIT_DIR)/fails.log) -ne 1 ]; then \
			echo "shadow-unit-fails: FAIL, the errors are not the one wrong read"; exit 1; fi; \
		echo "shadow-unit-fails: PASS, the bench failed with exit $$status on the one wrong read alone"

# mutants of the shadow map, which the sign-off mutant draw keeps as written,
# each run through the unit bench and the engine bench
SHADOW_MUTANT_THREADS ?= 6
SHADOW_MUTANT_DIR := $(CHECKS_DIR)/shadow-mutants
shadow_mutants = python3 tools/shadow_mutants.py --simulator "$(simulate)" \
	--models $(wildcard rtl/macros/*.sv) tb/models/ICGx2_ASAP7_75t_L.sv \
	--unit-top $(shadow_unit_top) --unit-files $(shadow_unit_files) \
	--work $(SHADOW_MUTANT_DIR) --threads $(SHADOW_MUTANT_THREADS)

.PHONY: shadow-mutants shadow-mutants-fails

# survivors that signoff/pending lists as shadow-mutants-NAME, each with its reason
SHADOW_MUTANT_LISTED ?= $(shell awk '$$1 ~ /^shadow-mutants-/ { sub(/^shadow-mutants-/, "", $$1); print $$1 }' signoff/pending)

shadow-mutants:
	@$(shadow_mutants) $(addprefix --listed ,$(SHADOW_MUTANT_LISTED))

# The same check must report a mutant that changes no output as a survivor, and fail.
shadow-mutants-fails:
	@echo "shadow-mutants-fails: merge_bank, port_bank loaded with the wrong bank where no read uses it"
	@rm -f $(SHADOW_MUTANT_DIR)/self-test/mutants.tsv; \
		$(shadow_mutants) --self-test; status=$$?; \
		if [ $$status -ne 1 ]; then echo "shadow-mutants-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		if ! awk -F'\t' '$$1 == "merge_bank" && $$6 == "survived" { found = 1 } END { exit !found }' \
			$(SHADOW_MUTANT_DIR)/self-test/mutants.tsv; then \
			echo "shadow-mutants-fails: FAIL, merge_bank is not listed as a survivor"; exit 1; fi; \
		echo "shadow-mutants-fails: PASS, the check failed with merge_bank as its survivor"

# scan shift simulation of the layout netlists, the engine with its partitions
SCAN_SIM_DIR ?= $(CHECKS_DIR)/scan-sim
$(foreach level,$(levels),$(eval SCAN_NETLIST_$(level) ?= build/$(level)/$(REVISION)/6_eco.v))
scan_chains_slice := 16
scan_chains_rebalancer := 48
scan_chains_engine := 126
scan_partitions_engine := --partition wcmp_slice:$(SCAN_NETLIST_slice):$(scan_chains_slice) \
	--partition wcmp_rebalancer:$(SCAN_NETLIST_rebalancer):$(scan_chains_rebalancer)
scan_clocks_engine := --clock clk --clock pclk:124-125 --hold presetn=0
scan_simulator = $(simulate) -f {files} --top {top} --seed 1 -nospecify --timescale 1ns/1ps \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
scan_sim = python3 scripts/scan_sim.py --platform $(PLATFORM_DIR) --models $(wildcard rtl/macros/*.sv) \
	--simulator "$(scan_simulator)"

.PHONY: scan-sim $(levels:%=scan-sim-%) scan-sim-fails

scan-sim: $(levels:%=scan-sim-%)

$(levels:%=scan-sim-%): scan-sim-%:
	@$(scan_sim) --name $* --netlist $(top_$*):$(SCAN_NETLIST_$*):$(scan_chains_$*) $(scan_partitions_$*) \
		$(scan_clocks_$*) --hold rst_n=0 --work $(SCAN_SIM_DIR)/$*

# The same simulation must fail on the cut second chain of the broken case, and on it alone.
scan-sim-fails:
	@mkdir -p $(SCAN_SIM_DIR)/broken
	@echo "scan-sim-fails: tests/cases/scan_shift_broken.v, chain 1 cut between its flops"
	@$(scan_sim) --name scan_shift_broken --netlist scan_shift_broken:tests/cases/scan_shift_broken.v:2 \
		--work $(SCAN_SIM_DIR)/broken > $(SCAN_SIM_DIR)/broken/run.log 2>&1; status=$$?; \
		grep "FAIL\|PASS\| chains, " $(SCAN_SIM_DIR)/broken/run.log; \
		if [ $$status -ne 1 ]; then echo "scan-sim-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		if ! grep -q "FAIL scan_shift_broken chain 1: output is no delayed copy" $(SCAN_SIM_DIR)/broken/run.log; then \
			echo "scan-sim-fails: FAIL, chain 1 was not found broken"; exit 1; fi; \
		if grep -q "FAIL scan_shift_broken chain 0" $(SCAN_SIM_DIR)/broken/run.log; then \
			echo "scan-sim-fails: FAIL, chain 0, which is whole, failed too"; exit 1; fi; \
		echo "scan-sim-fails: PASS, the simulation failed on chain 1 alone"

# mutants of the register access rules in the engine's release sources, each run through
# the patched bench's APB reset run, which ends with the access checks
ACCESS_MUTANT_DIR := $(CHECKS_DIR)/access-mutants
access_mutant_run = +test=apb_reset$(if $(filter final,$(REVISION)), +revision=final)
access_mutants = python3 tools/access_mutants.py --design build/sources/$(REVISION)/design.json \
	--models $(wildcard rtl/macros/*.sv) tb/models/ICGx2_ASAP7_75t_L.sv --simulator "$(simulate)" \
	--run "$(access_mutant_run)" --threads $(CHECK_THREADS)

.PHONY: access-mutants access-mutants-fails

access-mutants: engine-sources
	@$(access_mutants) --work $(ACCESS_MUTANT_DIR)/$(REVISION)

# The same check must report a mutant that changes nothing as a survivor, and fail.
access-mutants-fails: engine-sources
	@echo "access-mutants-fails: error_order, the operands of access_error's OR swapped"
	@$(access_mutants) --work $(ACCESS_MUTANT_DIR)/self-test --self-test > $(CHECKS_DIR)/access_mutants_bad.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/access_mutants_bad.log; \
		if [ $$status -ne 1 ]; then echo "access-mutants-fails: FAIL, exit $$status where 1 was expected"; exit 1; fi; \
		if ! grep -q "FAIL 1 of 1 mutants survived: error_order" $(CHECKS_DIR)/access_mutants_bad.log; then \
			echo "access-mutants-fails: FAIL, error_order is not reported as the survivor"; exit 1; fi; \
		echo "access-mutants-fails: PASS, the check failed with error_order as its survivor"

# core reset seen from the APB side: wcmp_apb and wcmp_crossing with the reset tree,
# synchronizers, clock gate model and a core stub
APB_RESET_DIR := $(CHECKS_DIR)/apb-reset
apb_reset_units := wcmp_pkg wcmp_sync wcmp_reset_sync wcmp_reset_tree wcmp_clock_gate wcmp_crossing wcmp_apb
apb_reset = $(simulate) $(foreach unit,$(apb_reset_units),$1/$(unit).sv) tb/models/ICGx2_ASAP7_75t_L.sv \
	tb/wcmp_core_stub.sv tb/wcmp_apb_reset_tb.sv --top wcmp_apb_reset_tb --seed 1 --timescale 1ns/1ps

# scenarios that release 1.5 fails, with one flop held back 50 ps while rst_n falls
# 45, 20 and 5 ps before a pclk edge
apb_reset_failures := $(foreach scenario,A/request A/pslverr_q B/pslverr_q,$(foreach fall,-45 -20 -5,$(scenario)/$(fall)ps))

.PHONY: apb-reset apb-reset-fails

apb-reset: engine-sources
	@mkdir -p $(APB_RESET_DIR)
	@echo "apb-reset: core reset against APB accesses on the release sources of the $(REVISION) revision"
	@$(call apb_reset,$(sources_dir)/rtl) > $(APB_RESET_DIR)/pass.log 2>&1; status=$$?; \
		grep "^ERROR\|^\[apb-reset\] failed:\|^BENCH" $(APB_RESET_DIR)/pass.log; \
		if [ $$status -ne 0 ]; then echo "apb-reset: FAIL, exit $$status"; exit 1; fi; \
		if ! grep -qx "BENCH PASS" $(APB_RESET_DIR)/pass.log || grep -q "^ERROR\|^BENCH FAIL" $(APB_RESET_DIR)/pass.log; then \
			echo "apb-reset: FAIL, exit 0 without a clean BENCH PASS"; exit 1; fi
	@echo "apb-reset: request order after a core reset, at five clock ratios, with presetn and with pclk stopped"
	@$(call apb_reset,$(sources_dir)/rtl) +scenarios=order > $(APB_RESET_DIR)/order.log 2>&1; status=$$?; \
		grep "^ERROR\|^\[apb-reset\] failed:\|^\[apb-reset\] [0-9]* scenarios\|^BENCH" $(APB_RESET_DIR)/order.log; \
		if [ $$status -ne 0 ]; then echo "apb-reset: FAIL, exit $$status in the order set"; exit 1; fi; \
		if ! grep -qx "BENCH PASS" $(APB_RESET_DIR)/order.log || grep -q "^ERROR\|^BENCH FAIL" $(APB_RESET_DIR)/order.log; then \
			echo "apb-reset: FAIL, the order set exited 0 without a clean BENCH PASS"; exit 1; fi; \
		if ! grep -q "^\[apb-reset\] 720 scenarios, .* [1-9][0-9]* requests at the core after its reset" $(APB_RESET_DIR)/order.log; then \
			echo "apb-reset: FAIL, the order set did not run 720 scenarios with requests at the core after its reset"; exit 1; fi; \
		echo "apb-reset: PASS"

# The same bench must fail on release 1.5's sources, on the held-back scenarios alone: a hang
# for each held-back request and a read of zero for each held-back pslverr_q in a read.
apb-reset-fails: metal-rtl
	@mkdir -p $(APB_RESET_DIR)
	@echo "apb-reset-fails: the same bench on release 1.5's sources of the $(REVISION) revision"
	@$(call apb_reset,$(metal_dir)/rtl) > $(APB_RESET_DIR)/fails.log 2>&1; status=$$?; \
		grep "^ERROR\|^\[apb-reset\] failed:\|^BENCH" $(APB_RESET_DIR)/fails.log; \
		if [ $$status -eq 0 ]; then echo "apb-reset-fails: FAIL, the bench passed on release 1.5"; exit 1; fi; \
		if ! grep -qx "BENCH FAIL" $(APB_RESET_DIR)/fails.log; then \
			echo "apb-reset-fails: FAIL, exit $$status without BENCH FAIL"; exit 1; fi; \
		if ! grep -qx "\[apb-reset\] failed: $(apb_reset_failures)" $(APB_RESET_DIR)/fails.log; then \
			echo "apb-reset-fails: FAIL, the failed scenarios are not $(apb_reset_failures)"; exit 1; fi; \
		if [ $$(grep -c "^ERROR \[apb-reset\] A/request/-[0-9]*ps: CTRL read hung" $(APB_RESET_DIR)/fails.log) -ne 3 ] || \
			[ $$(grep -c "^ERROR \[apb-reset\] B/pslverr_q/-[0-9]*ps: TOLERANCE read ended without apb_pslverr with 00000000" \
			$(APB_RESET_DIR)/fails.log) -ne 3 ]; then \
			echo "apb-reset-fails: FAIL, the failures are not the hang and the read of zero"; exit 1; fi; \
		echo "apb-reset-fails: PASS, the bench failed with exit $$status on the held-back scenarios alone"

# The order set must fail on release 1.6's sources in the scenarios that tests/cases lists,
# among them the core performing the write of W/10:0.671/e1busy/early/0.3ns after its reset.
reset_order_failures = $(shell cat tests/cases/apb_reset_order_release16.txt)

.PHONY: reset-order-fails

reset-order-fails: release16-rtl
	@mkdir -p $(APB_RESET_DIR)
	@echo "reset-order-fails: the order set on release 1.6's sources of the $(REVISION) revision"
	@test -n "$(reset_order_failures)" || { echo "reset-order-fails: FAIL, tests/cases/apb_reset_order_release16.txt is empty"; exit 1; }
	@$(call apb_reset,$(release16_dir)/rtl) +scenarios=order > $(APB_RESET_DIR)/order_fails.log 2>&1; status=$$?; \
		grep "^\[apb-reset\] failed:\|^BENCH" $(APB_RESET_DIR)/order_fails.log | cut -c1-160; \
		if [ $$status -eq 0 ]; then echo "reset-order-fails: FAIL, the order set passed on release 1.6"; exit 1; fi; \
		if ! grep -qx "BENCH FAIL" $(APB_RESET_DIR)/order_fails.log; then \
			echo "reset-order-fails: FAIL, exit $$status without BENCH FAIL"; exit 1; fi; \
		if ! grep -qx "\[apb-reset\] failed: $(reset_order_failures)" $(APB_RESET_DIR)/order_fails.log; then \
			echo "reset-order-fails: FAIL, the failed scenarios are not the $(words $(reset_order_failures)) listed"; exit 1; fi; \
		if ! grep -q "^ERROR \[apb-reset\] W/10:0.671/e1busy/early/0.3ns: core performed EPOCH write .* after its reset" \
			$(APB_RESET_DIR)/order_fails.log; then \
			echo "reset-order-fails: FAIL, the core did not perform the cut write after its reset"; exit 1; fi; \
		echo "reset-order-fails: PASS, the order set failed with exit $$status in the $(words $(reset_order_failures)) listed scenarios"

# The engine testbench's reset order runs: where reset_lock's hub resets fall after LOCK on the
# release sources, and both runs failing on release 1.6's RTL
RESET_RUNS_DIR := $(CHECKS_DIR)/reset-runs
engine_bench = $(simulate) $(shell python3 -c 'import json; print(" ".join(json.load(open("$1/design.json"))["files"]))' \
	| sed 's|build/sources/$(REVISION)/rtl|$2|g') $(wildcard rtl/macros/*.sv) tb/models/ICGx2_ASAP7_75t_L.sv \
	$(sources_dir)/tb/wcmp_tb_pkg.sv $(sources_dir)/tb/wcmp_tb_clock.sv $(sources_dir)/tb/wcmp_engine_tb.sv \
	--top wcmp_engine_tb --seed 1 --timescale 1ns/1ps $(if $(filter final,$(REVISION)),+revision=final)

.PHONY: reset-lock reset-runs-fails

reset-lock: engine-sources
	@mkdir -p $(RESET_RUNS_DIR)
	@echo "reset-lock: test=reset_lock on the release sources of the $(REVISION) revision, with the hub reset monitor"
	@$(call engine_bench,$(sources_dir),$(sources_dir)/rtl) tb/wcmp_reset_lock_monitor.sv --top wcmp_reset_lock_monitor \
		+test=reset_lock > $(RESET_RUNS_DIR)/reset_lock.log 2>&1; status=$$?; \
		grep "^ERROR\|monitor\] [0-9]* trials\|^BENCH" $(RESET_RUNS_DIR)/reset_lock.log; \
		if [ $$status -ne 0 ]; then echo "reset-lock: FAIL, exit $$status"; exit 1; fi; \
		if ! grep -qx "BENCH PASS" $(RESET_RUNS_DIR)/reset_lock.log || grep -q "^ERROR\|^BENCH FAIL" $(RESET_RUNS_DIR)/reset_lock.log; then \
			echo "reset-lock: FAIL, exit 0 without a clean BENCH PASS"; exit 1; fi; \
		if ! grep -q "monitor\] [0-9]* trials, hub reset starts at LOCK+1 LOCK+2 LOCK+3 LOCK+4 LOCK+5 .*, 0 not three edges long" \
			$(RESET_RUNS_DIR)/reset_lock.log; then \
			echo "reset-lock: FAIL, the monitor did not see hub resets of three edges from LOCK+1 to LOCK+5"; exit 1; fi; \
		echo "reset-lock: PASS"

# On release 1.6's RTL, reset_command must end with BENCH FAIL on member 0 in bucket 0, and
# reset_lock must exit non-zero on the hub's decide_on_time check, which its own lines cannot see.
reset-runs-fails: engine-sources release16-rtl
	@mkdir -p $(RESET_RUNS_DIR)
	@echo "reset-runs-fails: test=reset_command and test=reset_lock on release 1.6's RTL of the $(REVISION) revision"
	@$(call engine_bench,$(sources_dir),$(release16_dir)/rtl) +test=reset_command > $(RESET_RUNS_DIR)/command_fails.log 2>&1; \
		grep -m 3 "^ERROR" $(RESET_RUNS_DIR)/command_fails.log | cut -c1-200; \
		if ! grep -qx "BENCH FAIL" $(RESET_RUNS_DIR)/command_fails.log; then \
			echo "reset-runs-fails: FAIL, reset_command ended without BENCH FAIL on release 1.6"; exit 1; fi; \
		if \
			! grep -q "^ERROR \[reset_command\] .*: bucket 0 returned member 0 in " $(RESET_RUNS_DIR)/command_fails.log; then \
			echo "reset-runs-fails: FAIL, reset_command did not fail on member 0 in bucket 0"; exit 1; fi
	@$(call engine_bench,$(sources_dir),$(release16_dir)/rtl) +test=reset_lock > $(RESET_RUNS_DIR)/lock_fails.log 2>&1; \
		status=$$?; grep -m 2 -A 1 "^ERROR" $(RESET_RUNS_DIR)/lock_fails.log | cut -c1-200; \
		if [ $$status -eq 0 ]; then echo "reset-runs-fails: FAIL, reset_lock passed on release 1.6"; exit 1; fi; \
		if ! grep -q "u_hub.g_move_table\[5\].g_decide.decide_on_time" $(RESET_RUNS_DIR)/lock_fails.log; then \
			echo "reset-runs-fails: FAIL, reset_lock did not stop at decide_on_time"; exit 1; fi; \
		echo "reset-runs-fails: PASS, both runs failed on release 1.6"

# group visit time on the engine's base release sources
visit_time_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/sources/base/design.json"))["files"]))') \
	$(wildcard rtl/macros/*.sv) tb/models/ICGx2_ASAP7_75t_L.sv tb/wcmp_tb_pkg.sv tb/wcmp_tb_clock.sv \
	tb/wcmp_visit_time_tb.sv

.PHONY: visit-time

visit-time: sources-base
	@mkdir -p $(CHECKS_DIR)/visit-time
	@echo "visit-time: visits of 64 to 4,096 buckets, timed from the visit pulse to LOCK"
	@$(simulate) $(visit_time_files) --timescale 1ns/1ps --top wcmp_visit_time_tb --seed 1 \
		> $(CHECKS_DIR)/visit-time/visit.log 2>&1; status=$$?; \
		grep "^visit:\|^epoch:\|ERROR\|BENCH" $(CHECKS_DIR)/visit-time/visit.log; \
		if [ $$status -ne 0 ]; then echo "visit-time: FAIL, exit $$status"; exit 1; fi; \
		echo "visit-time: PASS"
