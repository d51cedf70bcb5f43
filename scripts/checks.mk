CI_BUILD = $(LEVEL_BUILD)/ci
CI_THREADS = 8
CI_FLOW = $(CI_BUILD)/flow
CI_RESULTS = $(CI_FLOW)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)
CI_STAGE = 3_3_place_gp
CI_PLACED_DEF = $(CI_BUILD)/placed/$(LEVEL).def
CI_PLACED_NETLIST = $(CI_BUILD)/placed/$(LEVEL).v

KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF_DIR)/fakeram_256x128.lef
FLOW_SETTINGS = flow/config.mk flow/$(LEVEL).mk $(FLOW_HOME)/platforms/asap7/config.mk
kit_corner_libs = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(foreach vt,LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))

.PHONY: ci-function ci-flow ci-early ci-floorplan \
  own-clock own-floorplan own-vt own-scan

# every step in order, each as STEP@LEVEL or STEP alone; the first failure ends the run
CI_STEPS = ci-function@crfd ci-function@crfd16 bench-random-start@crfd bench-random-start@crfd16 model-test unit \
  ci-flow@crfd ci-layout-checks@crfd ci-equivalence@crfd ci-release-equivalence@crfd ci-early@crfd ci-floorplan@crfd \
  ci-flow@crfd16 ci-layout-checks@crfd16 ci-equivalence@crfd16 ci-early@crfd16 ci-floorplan@crfd16
ci:
	@mkdir -p build/ci-logs
	@passed=0; failed=0; \
	for entry in $(CI_STEPS); do \
	  step=$${entry%@*}; level=$$(echo $$entry | sed -n 's/.*@//p'); level=$${level:-$(LEVEL)}; \
	  log=build/ci-logs/$$step-$$level.log; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory LEVEL=$$level $$step > $$log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  $$step  $$level  $$(($$(date +%s) - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step  $$level  $$(($$(date +%s) - start)) s, see $$log"; \
	    tail -30 $$log; \
	    break; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# function: the bench, its coverage and mutants, as the sign-off judges them
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(SIGNOFF_OUT)-ci-function

# synthesis to global placement with the stitched chains, in a folder of its own
ci-flow:
	rm -rf $(CI_FLOW)
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW) synth flow-$(CI_STAGE)

ci-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) -j $(CI_THREADS) --out $(SIGNOFF_OUT)-ci-early

ci-floorplan:
	$(PYTHON) scripts/floorplan_check.py --def $(CI_PLACED_DEF) --utilization 45 50 --lef $(CHECK_LEFS) --config $(FLOW_SETTINGS) \
	  > $(CI_BUILD)/floorplan.txt; status=$$?; cat $(CI_BUILD)/floorplan.txt; exit $$status

# the project's own checks of the final layout, each with its report in build/LEVEL/checks/final
OWN_REPORTS = $(LEVEL_BUILD)/checks/final
OWN_CHECKS = own-clock own-floorplan own-vt own-scan own-four-state
own-checks:
	@mkdir -p $(OWN_REPORTS)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_REPORTS)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass  $$check"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$check, see $(OWN_REPORTS)/$$check.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-clock:
	mkdir -p $(OWN_REPORTS)
	$(PYTHON) scripts/clock_report.py --def $(FLOW_RESULTS)/6_final.def --spef $(FLOW_RESULTS)/6_final.spef --lef $(CHECK_LEFS) \
	  --corner SS $(call kit_corner_libs,SS) $(KIT_LIB_DIR)/fakeram_256x128.lib \
	  --corner FF $(call kit_corner_libs,FF) $(KIT_LIB_DIR)/fakeram_256x128.lib \
	  --corner TT $(call kit_corner_libs,TT) $(KIT_LIB_DIR)/fakeram_256x128.lib \
	  --mode func constraints/crfd_func.sdc --mode shift constraints/crfd_shift.sdc --flop-test-enable shift \
	  --out $(OWN_REPORTS)/clock --threads $(CI_THREADS) > $(OWN_REPORTS)/clock.txt; \
	  status=$$?; cat $(OWN_REPORTS)/clock.txt; exit $$status

own-floorplan:
	mkdir -p $(OWN_REPORTS)
	status=0; \
	$(PYTHON) scripts/floorplan_check.py --floorplan --def $(FLOW_RESULTS)/2_floorplan.def --lef $(CHECK_LEFS) \
	  --config $(FLOW_SETTINGS) > $(OWN_REPORTS)/floorplan_2.txt || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(FLOW_RESULTS)/3_place.def --utilization 45 50 --lef $(CHECK_LEFS) \
	  --config $(FLOW_SETTINGS) > $(OWN_REPORTS)/floorplan_3.txt || status=1; \
	cat $(OWN_REPORTS)/floorplan_2.txt $(OWN_REPORTS)/floorplan_3.txt; exit $$status

own-vt:
	mkdir -p $(OWN_REPORTS)
	$(PYTHON) scripts/vt_mix.py --def $(FLOW_RESULTS)/6_final.def --lef $(CHECK_LEFS) > $(OWN_REPORTS)/vt.txt; \
	  status=$$?; cat $(OWN_REPORTS)/vt.txt; exit $$status

own-scan:
	mkdir -p $(OWN_REPORTS)
	$(PYTHON) scripts/scan_shift.py --verilog $(FLOW_RESULTS)/6_final.v --lef $(CHECK_LEFS) \
	  --liberty $(call kit_corner_libs,TT) --model sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv \
	  --chain-report $(FLOW_BUILD)/reports/asap7/$(LEVEL)/$(FLOW_VARIANT)/scan_chains.txt \
	  --out $(OWN_REPORTS)/scan --threads $(CI_THREADS) > $(OWN_REPORTS)/scan.txt; \
	  status=$$?; cat $(OWN_REPORTS)/scan.txt; exit $$status

# the bench from a random start state, on every run of the design description, with the assertions on
VERILATOR ?= verilator
RANDOM_START_BUILD ?= $(LEVEL_BUILD)/checks/random_start
RANDOM_START_SEED ?= 1
RANDOM_START_RTL ?= $(RTL_FILES)
RANDOM_START_TIMEOUT ?= 600
RANDOM_START_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
RANDOM_START_VERILATE = $(VERILATOR) --binary --timing --assert --x-initial unique -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TICKCOUNT \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' --top-module $(BENCH_TOP) $(BENCH_DEFINES)

# the build is redone every time, because RANDOM_START_RTL may name other files than the last build's
.PHONY: bench-random-start
bench-random-start:
	rm -rf $(RANDOM_START_BUILD)
	mkdir -p $(RANDOM_START_BUILD)
	$(RANDOM_START_VERILATE) -Mdir $(RANDOM_START_BUILD)/obj -o tb $(RANDOM_START_RTL) \
	  sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv $(RANDOM_START_BENCH) \
	  > $(RANDOM_START_BUILD)/build.log 2>&1 || { tail -20 $(RANDOM_START_BUILD)/build.log; exit 1; }
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr , _); log=$(RANDOM_START_BUILD)/$$name.log; \
	  timeout $(RANDOM_START_TIMEOUT) $(RANDOM_START_BUILD)/obj/tb $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD) \
	    +verilator+rand+reset+2 +verilator+seed+$(RANDOM_START_SEED) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name  $$(grep -m1 -o '^run [^,]*: [0-9]* cycles' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name, exit $$status, see $$log"; \
	    grep -m3 -E 'Assertion failed|%Error|^ERROR' $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
