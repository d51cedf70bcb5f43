PYTHON ?= python3
VERILATOR ?= verilator
VERILATOR_COVERAGE ?= verilator_coverage
UNIT_JOBS ?= 4
UNIT_SEED ?= 1
UNIT_BUILD ?= build/unit

UNIT_VECTORS := build/unit/unit_lse2.hex build/unit/unit_lane.hex \
                build/unit/unit_posterior_in.hex build/unit/unit_posterior_out.hex
UNIT_LINT := tests/unit/lint.vlt

LSE2_RTL := rtl/crfd_lse2.sv
LANE_RTL := rtl/crfd_lane.sv rtl/crfd_lse2.sv
POSTERIOR_RTL := rtl/crfd_posterior.sv rtl/crfd_lse2.sv
TRACEBACK_RTL := rtl/crfd_traceback.sv rtl/crfd_emission.sv

VERILATE := $(VERILATOR) --binary --timing --assert -j $(UNIT_JOBS) $(UNIT_LINT)

.PHONY: unit unit-vectors unit-lint unit-lse2 unit-lane unit-posterior unit-posterior-8 unit-traceback \
  unit-traceback-coverage unit-gates unit-gates-16 unit-faults unit-gates-16c unit-faults-16c

unit: unit-lint unit-lse2 unit-lane unit-posterior unit-posterior-8 unit-traceback-coverage unit-gates unit-gates-16 unit-faults

unit-vectors: $(UNIT_VECTORS)

$(UNIT_VECTORS) &: tests/unit/unit_vectors.py model/crfd_model.py
	$(PYTHON) tests/unit/unit_vectors.py

unit-lint:
	$(VERILATOR) --lint-only -Wall $(UNIT_LINT) --top-module crfd_lane $(LANE_RTL)
	$(VERILATOR) --lint-only -Wall $(UNIT_LINT) --top-module crfd_posterior -GLANES=16 $(POSTERIOR_RTL)
	$(VERILATOR) --lint-only -Wall $(UNIT_LINT) --top-module crfd_posterior -GLANES=8 $(POSTERIOR_RTL)

$(UNIT_BUILD)/lse2/tb: tests/unit/tb_crfd_lse2.sv $(LSE2_RTL) $(UNIT_LINT)
	mkdir -p $(@D)
	$(VERILATE) --top-module tb_crfd_lse2 -Mdir $(@D) -o tb $(filter %.sv,$^)

$(UNIT_BUILD)/lane/tb: tests/unit/tb_crfd_lane.sv $(LANE_RTL) $(UNIT_LINT)
	mkdir -p $(@D)
	$(VERILATE) --top-module tb_crfd_lane -Mdir $(@D) -o tb $(filter %.sv,$^)

$(UNIT_BUILD)/posterior/tb: tests/unit/tb_crfd_posterior.sv $(POSTERIOR_RTL) $(UNIT_LINT)
	mkdir -p $(@D)
	$(VERILATE) --top-module tb_crfd_posterior -Mdir $(@D) -o tb $(filter %.sv,$^)

# the 8-lane posterior pairs its group trees, checked on the same windows
$(UNIT_BUILD)/posterior_8/tb: tests/unit/tb_crfd_posterior.sv $(POSTERIOR_RTL) $(UNIT_LINT)
	mkdir -p $(@D)
	$(VERILATE) --top-module tb_crfd_posterior -GLANES=8 -Mdir $(@D) -o tb $(filter %.sv,$^)

# a bench passes on exit 0 with a count line of no failures
define run_bench
	mkdir -p $(dir $(2))
	$(1) +verilator+seed+$(UNIT_SEED) > $(2)
	cat $(2)
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(2)
endef

unit-lse2: $(UNIT_BUILD)/lse2/tb $(UNIT_VECTORS)
	$(call run_bench,$<,$(UNIT_BUILD)/lse2.log)

unit-lane: $(UNIT_BUILD)/lane/tb $(UNIT_VECTORS)
	$(call run_bench,$<,$(UNIT_BUILD)/lane.log)

unit-posterior: $(UNIT_BUILD)/posterior/tb $(UNIT_VECTORS)
	$(call run_bench,$<,$(UNIT_BUILD)/posterior.log)

unit-posterior-8: $(UNIT_BUILD)/posterior_8/tb $(UNIT_VECTORS)
	$(call run_bench,$<,$(UNIT_BUILD)/posterior_8.log)

# the traceback and emission at the 16-lane window timing, with line coverage
TRACEBACK_COVERAGE := $(UNIT_BUILD)/traceback/coverage.dat
TRACEBACK_ARGS ?=

$(UNIT_BUILD)/traceback/tb: tests/unit/tb_crfd_traceback.sv $(TRACEBACK_RTL) $(UNIT_LINT)
	mkdir -p $(@D)
	$(VERILATE) --coverage-line --top-module tb_crfd_traceback -Mdir $(@D) -o tb $(filter %.sv,$^)

unit-traceback: $(UNIT_BUILD)/traceback/tb
	rm -f $(TRACEBACK_COVERAGE)
	$(call run_bench,$< +verilator+coverage+file+$(TRACEBACK_COVERAGE) $(TRACEBACK_ARGS),$(UNIT_BUILD)/traceback.log)

# the chunk queue's pop branch must see a traceback end and a push, each statement found by its text
TRACEBACK_ORDERS := trace_end push

unit-traceback-coverage: unit-traceback
	$(VERILATOR_COVERAGE) --annotate $(UNIT_BUILD)/traceback/annotated --annotate-points $(TRACEBACK_COVERAGE) > /dev/null
	@status=0; \
	for order in $(TRACEBACK_ORDERS); do \
	  line=$$(awk -v statement="if ($$order[s]) begin" \
	    'index($$0, "if (emit_pop[s]) begin") { inside = 1 } inside && /end else begin/ { exit } \
	     inside && index($$0, statement) { print NR; exit }' rtl/crfd_traceback.sv); \
	  if [ -z "$$line" ]; then \
	    echo "FAIL  if ($$order[s]) not found in the pop branch of rtl/crfd_traceback.sv"; status=1; continue; \
	  fi; \
	  hits=$$(tr '\001\002' '|=' < $(TRACEBACK_COVERAGE) | awk -v line=$$line \
	    'index($$0, "|f=rtl/crfd_traceback.sv|l=" line "|") && index($$0, "|o=if|") { hits += $$NF } END { print hits + 0 }'); \
	  if [ "$$hits" -gt 0 ]; then \
	    echo "pass  rtl/crfd_traceback.sv:$$line  if ($$order[s]) in the pop branch taken $$hits times"; \
	  else \
	    echo "FAIL  rtl/crfd_traceback.sv:$$line  if ($$order[s]) in the pop branch never taken"; status=1; \
	  fi; \
	done; \
	exit $$status

# the banks' clock gates against their requests, on the top-level testbench's traffic
# the C++ is built without optimization, since the runs are short and the build dominates
GATES_RTL := $(sort $(wildcard rtl/*.sv))
GATES_SOURCES := sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv tb/crfd_tb.sv tests/unit/tb_crfd_gates.sv
GATES_RUNS := test=workload,upstream_frame=108 test=reset_transfer test=chain_reset test=random
GATES_VERILATE := $(VERILATOR) --binary --timing --assert -j $(UNIT_JOBS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TICKCOUNT \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' --top-module tb_crfd_gates

$(UNIT_BUILD)/gates/obj/tb: $(GATES_RTL) $(GATES_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATES_VERILATE) -Mdir $(@D) -o tb $(GATES_RTL) $(GATES_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# the same checkers on crfd16, with the upstream pace of its limit
GATES16_RUNS := test=workload,upstream_frame=60 test=reset_transfer test=chain_reset test=random

$(UNIT_BUILD)/gates16/obj/tb: $(GATES_RTL) $(GATES_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATES_VERILATE) -DCRFD_TOP=crfd16 -Mdir $(@D) -o tb $(GATES_RTL) $(GATES_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# a run passes with the testbench's pass line and a count line of no gate failures
# arguments: testbench, log folder, runs
define gates_runs
	@passed=0; failed=0; \
	for run in $(3); do \
	  log=$(2)/$$run.log; \
	  if $(1) +verilator+seed+$(UNIT_SEED) $$(echo +$$run | sed 's/,/ +/g') > $$log 2>&1 \
	    && grep -q '^BENCH PASS$$' $$log && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$run  $$(grep -E '^[0-9]+ (passed|clock gates)' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$run, see $$log"; grep -E '^ERROR' $$log | head -5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

unit-gates: $(UNIT_BUILD)/gates/obj/tb
	$(call gates_runs,$<,$(UNIT_BUILD)/gates,$(GATES_RUNS))

unit-gates-16: $(UNIT_BUILD)/gates16/obj/tb
	$(call gates_runs,$<,$(UNIT_BUILD)/gates16,$(GATES16_RUNS))

# faults on a patched copy of the RTL, each of which a run must catch with the line given
# a fault takes the patch of its own name unless FAULT_PATCH names another
FAULTS := bank5_read_gate_open chain_drop_upstream chain_repeat_upstream chain_hold_upstream chain_hold_last \
  chain_stall_east column_gate_scan_low
FAULT_RUN_bank5_read_gate_open := test=workload,upstream_frame=108
FAULT_LINE_bank5_read_gate_open := u_bank\[5\].u_gates: read gate gave 1 edges, expected 0
FAULT_RUN_chain_drop_upstream := test=workload,upstream_frame=108
FAULT_LINE_chain_drop_upstream := forwarded out of order, 1 older beats missing
FAULT_RUN_chain_repeat_upstream := test=workload,upstream_frame=108
FAULT_LINE_chain_repeat_upstream := forwarded twice
FAULT_RUN_chain_hold_upstream := test=workload,upstream_frame=108
FAULT_LINE_chain_hold_upstream := left after [0-9]+ cycles with the sink free
FAULT_PATCH_chain_hold_last := chain_hold_upstream
FAULT_RUN_chain_hold_last := test=chain_reset
FAULT_LINE_chain_hold_last := upstream beats never left on the east port
FAULT_RUN_chain_stall_east := test=workload,upstream_frame=108
FAULT_LINE_chain_stall_east := the upstream source waited for credit
FAULT_RUN_column_gate_scan_low := test=workload,upstream_frame=108
FAULT_LINE_column_gate_scan_low := u_column_store\.g_slot\[[01]\]\.g_set\[[01]\]\.g_group\[[0-7]\]\.u_gate\.u_shift: 0 gated edges with scan_en at 1

fault_patch = $(or $(FAULT_PATCH_$(1)),$(1))

$(UNIT_BUILD)/faults/%/obj/tb: tests/cases/faults/%.patch $(GATES_RTL) $(GATES_SOURCES)
	rm -rf $(UNIT_BUILD)/faults/$*
	mkdir -p $(@D)
	cp -r rtl $(UNIT_BUILD)/faults/$*/rtl
	patch -s -p1 -d $(UNIT_BUILD)/faults/$* < $<
	$(GATES_VERILATE) -Mdir $(@D) -o tb $(addprefix $(UNIT_BUILD)/faults/$*/,$(GATES_RTL)) $(GATES_SOURCES) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(foreach fault,$(FAULTS),$(eval unit-fault-$(fault): $(UNIT_BUILD)/faults/$(call fault_patch,$(fault))/obj/tb))

# the column store's gates of crfd16, one set a slot, cut off scan_en
FAULT_PATCH_column_gate_scan_low_16 := column_gate_scan_low
FAULT_RUN_column_gate_scan_low_16 := test=workload,upstream_frame=60
FAULT_LINE_column_gate_scan_low_16 := u_crfd\.u_column_store\.g_slot\[[01]\]\.g_set\[0\]\.g_group\[[0-3]\]\.u_gate\.u_shift: 0 gated edges with scan_en at 1

$(UNIT_BUILD)/faults16/%/obj/tb: tests/cases/faults/%.patch $(GATES_RTL) $(GATES_SOURCES)
	rm -rf $(UNIT_BUILD)/faults16/$*
	mkdir -p $(@D)
	cp -r rtl $(UNIT_BUILD)/faults16/$*/rtl
	patch -s -p1 -d $(UNIT_BUILD)/faults16/$* < $<
	$(GATES_VERILATE) -DCRFD_TOP=crfd16 -Mdir $(@D) -o tb $(addprefix $(UNIT_BUILD)/faults16/$*/,$(GATES_RTL)) \
	  $(GATES_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit-fault-column_gate_scan_low_16: $(UNIT_BUILD)/faults16/column_gate_scan_low/obj/tb

# the argmax given to slot 1 whenever a slot waits for it, which only crfd16 reaches
FAULT_PATCH_traceback_scan_slot_16 := traceback_scan_slot
FAULT_RUN_traceback_scan_slot_16 := test=ties
FAULT_LINE_traceback_scan_slot_16 := scan behind: 1 result beats of slot 0 and 0 of slot 1 missing

unit-fault-traceback_scan_slot_16: $(UNIT_BUILD)/faults16/traceback_scan_slot/obj/tb

# a fault passes when its run fails and prints the line given
unit-faults: $(addprefix unit-fault-,$(FAULTS)) unit-fault-column_gate_scan_low_16 unit-fault-traceback_scan_slot_16

unit-fault-%:
	@mkdir -p $(UNIT_BUILD)/faults; log=$(UNIT_BUILD)/faults/$*.log; \
	$(firstword $^) +verilator+seed+$(UNIT_SEED) $$(echo +$(FAULT_RUN_$*) | sed 's/,/ +/g') > $$log 2>&1; \
	if [ -z '$(firstword $^)' ] || [ -z '$(FAULT_RUN_$*)' ] || [ -z '$(FAULT_LINE_$*)' ]; then \
	  echo "FAIL  $*: no testbench, run or line given"; exit 1; \
	elif grep -q '^BENCH PASS$$' $$log && grep -Eq '^[0-9]+ passed, 0 failed$$' $$log; then \
	  echo "FAIL  $*: run $(FAULT_RUN_$*) passed"; exit 1; \
	elif grep -Eq '$(FAULT_LINE_$*)' $$log; then \
	  echo "pass  $*: run $(FAULT_RUN_$*) caught it"; grep -E '$(FAULT_LINE_$*)' $$log | head -3; \
	else \
	  echo "FAIL  $*: run $(FAULT_RUN_$*) failed without the line '$(FAULT_LINE_$*)', see $$log"; tail -5 $$log; exit 1; \
	fi

# revision C's posterior gates against the valid bits of the data that they take, and the merge buffer's gates
# against the chain's write place, on revision C's copy of the sources, made up to date by the first recipe line
# Every one of these runs has upstream beats on the west port, so each merge buffer entry must take one.
GATES16C_RUNS := test=workload,upstream_frame=60 test=reset_transfer test=chain_reset test=random
GATES16C_BENCH := tests/unit/tb_crfd_gates.sv tests/unit/tb_crfd_posterior_gates.sv tests/unit/tb_crfd_chain_gates.sv
GATES16C_DEFINES := -DCRFD_TOP=crfd16 -DCRFD_REVISION=2
REVC_UNIT_SOURCE := build/revc/src

copy_sources = $(sort $(wildcard $(1)/rtl/*.sv)) $(sort $(wildcard $(1)/sim/*.sv)) $(1)/tb/crfd_tb.sv

$(UNIT_BUILD)/gates16c/obj/tb: $(call copy_sources,$(REVC_UNIT_SOURCE)) $(GATES16C_BENCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATES_VERILATE) $(GATES16C_DEFINES) -Mdir $(@D) -o tb $^ > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# The testbench reads its cases from CASE_FOLDER relative to the working folder, and revision C's copy still names
# ECO 2's folder there. A run therefore starts in a folder of its own in which that path leads to the cases of
# the copy under test.
# arguments: source copy, run folder
define case_folder
	@folder=$$(sed -n 's/^ *localparam string CASE_FOLDER = "\([^"/][^"]*\)";$$/\1/p' $(1)/tb/crfd_tb.sv); \
	folder=$${folder%/}; \
	if [ -z "$$folder" ] || [ ! -d $(1)/tests/cases ]; then \
	  echo "FAIL  no relative CASE_FOLDER in $(1)/tb/crfd_tb.sv, or no $(1)/tests/cases"; exit 1; fi; \
	rm -rf $(2) && mkdir -p $(2)/$$(dirname $$folder) && ln -s $(abspath $(1)/tests/cases) $(2)/$$folder
endef

# a run passes with the testbench's pass line and all three count lines at no failures
gates16c_passed = { grep -q '^BENCH PASS$$' $(1) && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(1) \
  && grep -Eq '^[1-9][0-9]* posterior gate checks passed, 0 failed$$' $(1) \
  && grep -Eq '^[1-9][0-9]* merge buffer gate checks passed, 0 failed$$' $(1); }

# arguments: testbench, log folder, runs, run folder
define gates16c_runs
	@passed=0; failed=0; \
	for run in $(3); do \
	  log=$(abspath $(2))/$$run.log; \
	  arguments="+verilator+seed+$(UNIT_SEED) $$(echo +$$run | sed 's/,/ +/g')"; \
	  if (cd $(4) && exec $(abspath $(1)) $$arguments) > $$log 2>&1 && $(call gates16c_passed,$$log); then \
	    passed=$$((passed + 1)); \
	    echo "pass  $$run  $$(grep -E '^[0-9]+ (passed|clock gates|posterior gate checks|merge buffer gate checks|of the)' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$run, see $$log"; grep -E '^ERROR' $$log | head -5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

unit-gates-16c:
	$(MAKE) --no-print-directory LEVEL=crfd16c eco-source
	$(MAKE) --no-print-directory $(UNIT_BUILD)/gates16c/obj/tb
	$(call case_folder,$(REVC_UNIT_SOURCE),$(UNIT_BUILD)/gates16c/run)
	$(call gates16c_runs,$(UNIT_BUILD)/gates16c/obj/tb,$(UNIT_BUILD)/gates16c,$(GATES16C_RUNS),$(UNIT_BUILD)/gates16c/run)

# faults on a patched copy of revision C's sources, each caught by a run with the line given, while the same run
# passes on the copy as it stands
FAULTS16C := posterior_gate_own_valid posterior_gate_reset_register chain_merge_gate_write_place
FAULT_RUN_posterior_gate_own_valid := test=workload,upstream_frame=60
FAULT_LINE_posterior_gate_own_valid := u_posterior\.u_normalizer_register\.g_gate\[[01]\]: 0 gated edges, expected 1 \(rest_valid 1, scan_en 0\)
FAULT_RUN_posterior_gate_reset_register := test=workload,upstream_frame=60
FAULT_LINE_posterior_gate_reset_register := crfd_posterior\.sv:[0-9]+: Assertion failed in tb_crfd_gates\.bench\.dut\.u_crfd\.u_posterior:
FAULT_RUN_chain_merge_gate_write_place := test=workload,upstream_frame=60
FAULT_LINE_chain_merge_gate_write_place := u_chain\.g_merge\[[0-7]\]\.u_entry\.g_gate\[0\]: 1 gated edges, expected 0 \(west_valid 1, merge_write [0-7], scan_en 0\)

$(UNIT_BUILD)/faults16c/%/obj/tb: tests/cases/faults/%.patch $(call copy_sources,$(REVC_UNIT_SOURCE)) $(GATES16C_BENCH)
	rm -rf $(UNIT_BUILD)/faults16c/$*
	mkdir -p $(UNIT_BUILD)/faults16c/$*/source $(@D)
	cp -r $(REVC_UNIT_SOURCE)/. $(UNIT_BUILD)/faults16c/$*/source/
	patch -s -p1 -d $(UNIT_BUILD)/faults16c/$*/source < $<
	$(GATES_VERILATE) $(GATES16C_DEFINES) -Mdir $(@D) -o tb \
	  $(patsubst $(REVC_UNIT_SOURCE)/%,$(UNIT_BUILD)/faults16c/$*/source/%,$(call copy_sources,$(REVC_UNIT_SOURCE))) \
	  $(GATES16C_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(foreach fault,$(FAULTS16C),$(eval unit-fault16c-$(fault): $(UNIT_BUILD)/faults16c/$(fault)/obj/tb))

# a fault passes when its run fails with the line given, and the same run passes on the unpatched copy without it
unit-fault16c-%: $(UNIT_BUILD)/gates16c/obj/tb
	$(call case_folder,$(UNIT_BUILD)/faults16c/$*/source,$(UNIT_BUILD)/faults16c/$*/run)
	$(call case_folder,$(REVC_UNIT_SOURCE),$(UNIT_BUILD)/faults16c/$*/unpatched_run)
	@if [ -z '$(FAULT_RUN_$*)' ] || [ -z '$(FAULT_LINE_$*)' ]; then echo "FAIL  $*: no run or line given"; exit 1; fi; \
	arguments="+verilator+seed+$(UNIT_SEED) $$(echo +$(FAULT_RUN_$*) | sed 's/,/ +/g')"; \
	log=$(abspath $(UNIT_BUILD)/faults16c/$*.log); unpatched_log=$(abspath $(UNIT_BUILD)/faults16c/$*.unpatched.log); \
	(cd $(UNIT_BUILD)/faults16c/$*/run && exec $(abspath $(UNIT_BUILD)/faults16c/$*/obj/tb) $$arguments) > $$log 2>&1; \
	(cd $(UNIT_BUILD)/faults16c/$*/unpatched_run && exec $(abspath $(UNIT_BUILD)/gates16c/obj/tb) $$arguments) \
	  > $$unpatched_log 2>&1; \
	unpatched_status=$$?; \
	if $(call gates16c_passed,$$log); then \
	  echo "FAIL  $*: run $(FAULT_RUN_$*) passed"; exit 1; \
	elif ! grep -Eq '$(FAULT_LINE_$*)' $$log; then \
	  echo "FAIL  $*: run $(FAULT_RUN_$*) failed without the line '$(FAULT_LINE_$*)', see $$log"; tail -5 $$log; exit 1; \
	elif [ $$unpatched_status -ne 0 ] || ! $(call gates16c_passed,$$unpatched_log); then \
	  echo "FAIL  $*: run $(FAULT_RUN_$*) fails on the unpatched copy too, see $$unpatched_log"; exit 1; \
	elif grep -Eq '$(FAULT_LINE_$*)' $$unpatched_log; then \
	  echo "FAIL  $*: the unpatched copy prints the line too, see $$unpatched_log"; exit 1; \
	else \
	  echo "pass  $*: run $(FAULT_RUN_$*) caught it and passes on the unpatched copy"; \
	  grep -E '$(FAULT_LINE_$*)' $$log | head -3; \
	fi

unit-faults-16c:
	$(MAKE) --no-print-directory LEVEL=crfd16c eco-source
	$(MAKE) --no-print-directory $(addprefix unit-fault16c-,$(FAULTS16C))
