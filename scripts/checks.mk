CI_BUILD = $(LEVEL_BUILD)/ci
CI_THREADS = 8
CI_FLOW = $(CI_BUILD)/flow
CI_RESULTS = $(CI_FLOW)/results/asap7/$(GRADE)/$(FLOW_VARIANT)
CI_STAGE = 3_3_place_gp
CI_PLACED_DEF = $(CI_BUILD)/placed/$(LEVEL).def
CI_PLACED_NETLIST = $(CI_BUILD)/placed/$(LEVEL).v

KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF_DIR)/fakeram_256x128.lef
FLOW_SETTINGS = flow/config.mk flow/$(FLOW_LEVEL).mk $(or $(FLOW_SETTINGS_$(LEVEL)),$(FLOW_CONFIG_$(LEVEL))) \
  $(FLOW_HOME)/platforms/asap7/config.mk
# revision C's settings are revision B's with its own on top, and the derivative's are revision C's with its own
FLOW_SETTINGS_crfd16c = flow/crfd16b.mk flow/crfd16c.mk
FLOW_SETTINGS_crfd16d = $(FLOW_SETTINGS_crfd16c) flow/crfd16d.mk
kit_corner_libs = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(foreach vt,LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))

.PHONY: ci ci-function ci-eco-source ci-flow ci-early ci-early-synth ci-floorplan \
  own-clock own-floorplan own-vt own-scan

# steps in order, each as STEP@LEVEL or STEP alone: the first ones alone, then the lanes side by side, each with
# its own thread count; a lane stops at its first failure, and the run fails if any step failed or was not run
CI_FIRST = ci-eco-source
CI_LANES = function flow revision revision_c derivative
CI_LANE_function = ci-function@crfd ci-function@crfd16 bench-random-start@crfd bench-random-start@crfd16 \
  ci-function@crfd_eco1 ci-function@crfd16_eco1 ci-function@crfd16b_eco2 ci-early-synth@crfd_eco1 \
  ci-early-synth@crfd16_eco1
CI_LANE_flow = model-test model-test@crfd16_eco1 model-test@crfd16b_eco2 unit \
  ci-flow@crfd ci-layout-checks@crfd ci-equivalence@crfd ci-release-equivalence@crfd ci-early@crfd ci-floorplan@crfd \
  ci-flow@crfd16 ci-layout-checks@crfd16 ci-equivalence@crfd16 ci-early@crfd16 ci-floorplan@crfd16 \
  ci-eco-equivalence@crfd_eco1 ci-eco-equivalence@crfd16_eco1 ci-eco-equivalence@crfd16b_eco2 ci-early-synth@crfd16b_eco2
CI_LANE_revision = ci-function@crfd16b ci-flow@crfd16b ci-layout-checks@crfd16b ci-equivalence@crfd16b \
  ci-early@crfd16b ci-floorplan@crfd16b
CI_LANE_revision_c = ci-function@crfd16c ci-flow@crfd16c ci-layout-checks@crfd16c ci-equivalence@crfd16c \
  ci-early@crfd16c ci-floorplan@crfd16c unit-gates-16c unit-faults-16c
CI_LANE_derivative = ci-function@crfd16d ci-rtl-equivalence@crfd16d ci-flow@crfd16d ci-layout-checks@crfd16d \
  ci-equivalence@crfd16d ci-early@crfd16d ci-floorplan@crfd16d
CI_THREADS_function ?= 3
CI_THREADS_flow ?= 3
CI_THREADS_revision ?= 3
CI_THREADS_revision_c ?= 3
CI_THREADS_derivative ?= 3
CI_STEPS = $(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_LOGS = build/ci-logs
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.steps
	@ci_step() { \
	  lane=$$1; threads=$$2; entry=$$3; \
	  step=$${entry%@*}; level=$$(echo $$entry | sed -n 's/.*@//p'); level=$${level:-$(LEVEL)}; \
	  log=$(CI_LOGS)/$$step-$$level.log; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory LEVEL=$$level CI_THREADS=$$threads FLOW_THREADS=$$threads $$step > $$log 2>&1; then \
	    echo "pass  $$step  $$level  $$(($$(date +%s) - start)) s" | tee -a $(CI_LOGS)/$$lane.steps; \
	  else \
	    echo "FAIL  $$step  $$level  $$(($$(date +%s) - start)) s, see $$log" | tee -a $(CI_LOGS)/$$lane.steps; \
	    return 1; \
	  fi; \
	}; \
	ci_lane() { \
	  lane=$$1; threads=$$2; shift 2; begin=$$(date +%s); status=0; \
	  for entry in "$$@"; do ci_step $$lane $$threads $$entry || { status=1; break; }; done; \
	  echo "lane $$lane ($$threads threads)  $$(($$(date +%s) - begin)) s"; \
	  return $$status; \
	}; \
	begin=$$(date +%s); \
	if ci_lane first $(CI_THREADS) $(CI_FIRST); then \
	  $(foreach lane,$(CI_LANES),ci_lane $(lane) $(CI_THREADS_$(lane)) $(CI_LANE_$(lane)) &) wait; \
	fi; \
	passed=$$(cat $(CI_LOGS)/*.steps | grep -c '^pass'); failed=$$(cat $(CI_LOGS)/*.steps | grep -c '^FAIL'); \
	for log in $$(sed -n 's/^FAIL .*, see //p' $(CI_LOGS)/*.steps); do echo "$$log:"; tail -30 $$log; done; \
	echo "all steps $$(($$(date +%s) - begin)) s"; \
	echo "$$passed passed, $$failed failed, $$(($(words $(CI_STEPS)) - passed - failed)) skipped"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]

# function: the bench, its coverage and mutants, as the sign-off judges them; at an ECO level, at revision C and
# at the derivative the bench alone, on the patched copy, because their coverage and mutants run in make signoff
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
ifneq ($(ECO_LEVEL)$(REVC_LEVEL)$(REVD_LEVEL),)
CI_FUNCTION_CHECKS = lock,design,bench
endif
ci-function: $(if $(PATCHED_LEVEL),eco-source)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(SIGNOFF_OUT)-ci-function

# the four patch sets applied to clean copies, ECO 2's on ECO 1's, revision C's on ECO 2's and the derivative's on
# revision C's
ci-eco-source:
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE_SUM) $(ECO2_SOURCE) $(ECO2_SOURCE_SUM) $(REVC_SOURCE) $(REVC_SOURCE_SUM) \
	  $(REVD_SOURCE) $(REVD_SOURCE_SUM)
	$(MAKE) --no-print-directory LEVEL=crfd16d eco-source
	test "$$(wc -l < $(ECO_SOURCE)/tests/cases/discard_report.hex)" -eq 2048
	grep -q reset_flag $(ECO2_SOURCE)/rtl/crfd_ingress.sv
	! grep -q reset_flag $(ECO_SOURCE)/rtl/crfd_ingress.sv
	grep -q u_term_delay $(REVC_SOURCE)/rtl/crfd_posterior.sv
	! grep -q u_term_delay $(ECO2_SOURCE)/rtl/crfd_posterior.sv
	test -f $(REVC_SOURCE)/rtl/crfd_gated_register.sv && ! test -f $(ECO2_SOURCE)/rtl/crfd_gated_register.sv
	grep -q '^module crfd16d' $(REVD_SOURCE)/rtl/crfd16d.sv && ! test -f $(REVC_SOURCE)/rtl/crfd16d.sv

# synthesis to global placement with the stitched chains, in a folder of its own
ci-flow:
	rm -rf $(CI_FLOW)
	$(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW) synth flow-$(CI_STAGE)

ci-early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF) -j $(CI_THREADS) --out $(SIGNOFF_OUT)-ci-early

# a level that CI does not lay out, on its synthesized netlist
ci-early-synth: synth
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/synth/$(LEVEL).v -j $(CI_THREADS) --out $(SIGNOFF_OUT)-ci-early

# the spare map of CI's database, whose spares are FIRM, so that legalizing its DEF leaves them in place
CI_SPARE_MAP = $(CI_BUILD)/placed/spares.csv
$(CI_SPARE_MAP): $(CI_RESULTS)/$(CI_STAGE).odb flow/spare_map.tcl
	SPARE_ODB=$< SPARE_MAP=$@ $(LAYOUT_EXE) -no_init -threads $(CI_THREADS) -exit flow/spare_map.tcl > $@.log 2>&1 \
	  || { tail $@.log; exit 1; }
	tail -1 $@.log

# utilization windows, floorplan and placed
FLOORPLAN_UTILIZATION = $(or $(FLOORPLAN_UTILIZATION_$(LEVEL)),45 47)
PLACED_UTILIZATION = $(or $(PLACED_UTILIZATION_$(LEVEL)),45 50)
# the derivative's smaller outline puts it near 56% at the floorplan (55.9% planned, 55.4% in its first build),
# and placement adds under a point
FLOORPLAN_UTILIZATION_crfd16d = 55 57
PLACED_UTILIZATION_crfd16d = 55 60
ci-floorplan: $(if $(SPARE_LEVEL),$(CI_SPARE_MAP))
	$(PYTHON) scripts/floorplan_check.py --def $(CI_PLACED_DEF) --utilization $(PLACED_UTILIZATION) --lef $(CHECK_LEFS) \
	  --config $(FLOW_SETTINGS) $(if $(SPARE_LEVEL),--spares $(CI_SPARE_MAP)) \
	  > $(CI_BUILD)/floorplan.txt; status=$$?; cat $(CI_BUILD)/floorplan.txt; exit $$status

# the project's own checks of the final layout, each with its report in build/LEVEL/checks/final
OWN_REPORTS = $(LEVEL_BUILD)/checks/final
OWN_CHECKS = own-clock own-floorplan own-vt own-scan own-four-state $(if $(DISPLACED_RUNS),own-displaced) \
  $(if $(DEFAULT_REVISION_RUN),own-default-revision)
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

# an ECO level keeps the floorplan of the layout it starts from, and its placed design is the ECO's final layout
OWN_FLOORPLAN_DEF = $(if $(ECO_LEVEL),$(BASE_RESULTS),$(FLOW_RESULTS))/2_floorplan.def
OWN_PLACED_DEF = $(FLOW_RESULTS)/$(if $(ECO_LEVEL),6_final,3_place).def
OWN_SYNTH_NETLIST = $(if $(ECO_LEVEL),$(FLOW_BUILD)/synth/$(LEVEL).v,$(FLOW_RESULTS)/1_2_yosys.v)
# a level with spares checks its final layout once more with the spare items; the utilization window is a
# target of placement, so that run shows the figure without judging it
OWN_SPARE_MAP = $(FLOW_RESULTS)/6_final_spares.csv
# the gate list of an ECO on the spares, which gives the used spares of the map
SPARE_GATES_crfd16b_eco2 = eco/eco2/spares.txt
OWN_FLOORPLAN_REPORTS = $(addprefix $(OWN_REPORTS)/floorplan_,2.txt 3.txt $(if $(SPARE_LEVEL),6.txt))
own-floorplan: $(if $(SPARE_LEVEL),$(OWN_SPARE_MAP))
	mkdir -p $(OWN_REPORTS)
	status=0; \
	$(PYTHON) scripts/floorplan_check.py --floorplan --def $(OWN_FLOORPLAN_DEF) --utilization $(FLOORPLAN_UTILIZATION) \
	  --lef $(CHECK_LEFS) --config $(FLOW_SETTINGS) > $(OWN_REPORTS)/floorplan_2.txt || status=1; \
	$(PYTHON) scripts/floorplan_check.py --def $(OWN_PLACED_DEF) --utilization $(PLACED_UTILIZATION) --lef $(CHECK_LEFS) \
	  --config $(FLOW_SETTINGS) > $(OWN_REPORTS)/floorplan_3.txt || status=1; \
	$(if $(SPARE_LEVEL),$(PYTHON) scripts/floorplan_check.py --final --def $(FLOW_RESULTS)/6_final.def \
	  --spares $(OWN_SPARE_MAP) $(if $(SPARE_GATES_$(LEVEL)),--gates $(SPARE_GATES_$(LEVEL))) --lef $(CHECK_LEFS) \
	  --config $(FLOW_SETTINGS) > $(OWN_REPORTS)/floorplan_6.txt \
	  || status=1;) \
	cat $(OWN_FLOORPLAN_REPORTS); exit $$status

# the layers of a metal ECO's GDS that differ from the layout it starts from
MASKS_REPORTS = $(LEVEL_BUILD)/checks/masks
.PHONY: masks
masks:
	test "$(BASE_LEVEL)" != "$(GRADE)"
	mkdir -p $(MASKS_REPORTS)
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/mask_compare.py --base $(BASE_RESULTS)/6_final.gds \
	  --gds $(FLOW_RESULTS)/6_final.gds > $(MASKS_REPORTS)/masks.txt; status=$$?; cat $(MASKS_REPORTS)/masks.txt; \
	  exit $$status

own-vt:
	mkdir -p $(OWN_REPORTS)
	$(PYTHON) scripts/vt_mix.py --def $(FLOW_RESULTS)/6_final.def --lef $(CHECK_LEFS) > $(OWN_REPORTS)/vt.txt; \
	  status=$$?; cat $(OWN_REPORTS)/vt.txt; exit $$status

own-scan:
	mkdir -p $(OWN_REPORTS)
	$(PYTHON) scripts/scan_shift.py --verilog $(FLOW_RESULTS)/6_final.v --lef $(CHECK_LEFS) \
	  --liberty $(call kit_corner_libs,TT) --model sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv \
	  --chain-report $(FLOW_BUILD)/reports/asap7/$(GRADE)/$(FLOW_VARIANT)/scan_chains.txt \
	  --out $(OWN_REPORTS)/scan --threads $(CI_THREADS) > $(OWN_REPORTS)/scan.txt; \
	  status=$$?; cat $(OWN_REPORTS)/scan.txt; exit $$status

# the bench from a random start state, on every run of the design description, with the assertions on
VERILATOR ?= verilator
RANDOM_START_BUILD ?= $(LEVEL_BUILD)/checks/random_start
# start states whose first edges fired the assertions before they waited for reset (commit eb5b737), each
# seed at a different assertion; a level takes its grade's seeds
RANDOM_START_SEED_crfd = 2 5
RANDOM_START_SEED_crfd16 = 1 3
RANDOM_START_SEED ?= $(RANDOM_START_SEED_$(GRADE))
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
	for seed in $(RANDOM_START_SEED); do \
	  for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d + | tr , _); log=$(RANDOM_START_BUILD)/$${name}_start=$$seed.log; \
	    timeout $(RANDOM_START_TIMEOUT) $(RANDOM_START_BUILD)/obj/tb $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD) \
	      +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'Assertion failed' $$log; then \
	      passed=$$((passed + 1)); echo "pass  $$name  start $$seed  $$(grep -m1 -o '^run [^,]*: [0-9]* cycles' $$log)"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL  $$name  start $$seed, exit $$status, see $$log"; \
	      grep -m3 -E 'Assertion failed|%Error|^ERROR' $$log; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# runs of the released bench that the sign-off's twelve leave out at a level, on its RTL: the discards run took
# the place of the second random seed
DISPLACED_RUNS_crfd_eco1 = +test=random,+seed=2
DISPLACED_RUNS_crfd16_eco1 = +test=random,+seed=2
DISPLACED_RUNS_crfd16b = +test=random,+seed=2
DISPLACED_RUNS_crfd16b_eco2 = +test=random,+seed=2
DISPLACED_RUNS_crfd16c = +test=random,+seed=2
DISPLACED_RUNS_crfd16d = +test=random,+seed=2
DISPLACED_RUNS = $(DISPLACED_RUNS_$(LEVEL))
DISPLACED_BUILD = $(OWN_REPORTS)/displaced
DISPLACED_TIMEOUT ?= 600
.PHONY: own-displaced
own-displaced: $(if $(PATCHED_LEVEL),eco-source)
	@test -n "$(DISPLACED_RUNS)" || { echo "$(LEVEL) has no displaced runs"; exit 1; }
	rm -rf $(DISPLACED_BUILD)
	mkdir -p $(DISPLACED_BUILD)
	$(subst --x-initial unique,--x-initial fast,$(RANDOM_START_VERILATE)) -Mdir $(DISPLACED_BUILD)/obj -o tb \
	  $(RTL_FILES) sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv $(RANDOM_START_BENCH) \
	  > $(DISPLACED_BUILD)/build.log 2>&1 || { tail -20 $(DISPLACED_BUILD)/build.log; exit 1; }
	@passed=0; failed=0; \
	for run in $(DISPLACED_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr , _); log=$(DISPLACED_BUILD)/$$name.log; \
	  timeout $(DISPLACED_TIMEOUT) $(DISPLACED_BUILD)/obj/tb $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q -E 'BENCH FAIL|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name  $$(grep -m1 -o '^run [^,]*, seed [0-9]*' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name, exit $$status, see $$log"; \
	    grep -m3 -E 'Assertion failed|%Error|^ERROR|BENCH FAIL' $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# a run of the patched RTL and bench with the revision at its default, without the level's CRFD_REVISION: every
# status beat must report revision 0, as a later base revision built from this RTL does until it sets its own
DEFAULT_REVISION_RUN_crfd16b_eco2 = +test=status
DEFAULT_REVISION_RUN_crfd16c = +test=status
DEFAULT_REVISION_RUN_crfd16d = +test=status
DEFAULT_REVISION_RUN = $(DEFAULT_REVISION_RUN_$(LEVEL))
DEFAULT_REVISION_BUILD = $(OWN_REPORTS)/default_revision
.PHONY: own-default-revision
own-default-revision: $(if $(PATCHED_LEVEL),eco-source)
	@test -n "$(DEFAULT_REVISION_RUN)" || { echo "$(LEVEL) has no revision parameter"; exit 1; }
	rm -rf $(DEFAULT_REVISION_BUILD)
	mkdir -p $(DEFAULT_REVISION_BUILD)
	$(filter-out -DCRFD_REVISION=%,$(subst --x-initial unique,--x-initial fast,$(RANDOM_START_VERILATE))) \
	  -Mdir $(DEFAULT_REVISION_BUILD)/obj -o tb \
	  $(RTL_FILES) sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv $(RANDOM_START_BENCH) \
	  > $(DEFAULT_REVISION_BUILD)/build.log 2>&1 || { tail -20 $(DEFAULT_REVISION_BUILD)/build.log; exit 1; }
	@log=$(DEFAULT_REVISION_BUILD)/run.log; \
	timeout $(DISPLACED_TIMEOUT) $(DEFAULT_REVISION_BUILD)/obj/tb $(DEFAULT_REVISION_RUN) \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q -E 'BENCH FAIL|Assertion failed' $$log \
	    && grep -q 'status beats with \[53:48\] checked at revision 0' $$log; then \
	  echo "pass  $(DEFAULT_REVISION_RUN) at the default revision  $$(grep -m1 -o '^status fields: [0-9]* status beats[^,]*' $$log)"; \
	else \
	  echo "FAIL  $(DEFAULT_REVISION_RUN) at the default revision, exit $$status, see $$log"; \
	  grep -m3 -E 'Assertion failed|%Error|^ERROR|BENCH FAIL' $$log; exit 1; \
	fi

# workload power of the final layout at TT by group and by unit, with the activity of the sign-off's workload
# run; the total is held to the sign-off's power_mw of the same layout. POWER_SIGNOFF names the sign-off folder,
# and the record of figures stands in for its report.json where that run wrote none.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_REFERENCE ?= $(or $(wildcard $(POWER_SIGNOFF)/report.json),runs/signoff.csv)
POWER_SPEF ?= $(FLOW_RESULTS)/6_final.spef
# The layout's own parasitics carry 9 % more wire capacitance than the sign-off's extraction at crfd16_eco1,
# which raises the total by 1.1 %, so the bound leaves room for that and not for a wrong bank figure or corner.
POWER_TOLERANCE ?= 2
POWER_THREADS ?= 4
POWER_REPORTS = $(LEVEL_BUILD)/checks/power
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_REPORTS)
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/power_breakdown.py --level $(LEVEL) --config $(SIGNOFF_CONFIG) \
	  --odb $(FLOW_RESULTS)/6_final.odb --def $(FLOW_RESULTS)/6_final.def --spef $(POWER_SPEF) --lef $(CHECK_LEFS) \
	  --liberty $(call kit_corner_libs,TT) $(KIT_LIB_DIR)/fakeram_256x128.lib --corner TT --sdc constraints/crfd_func.sdc \
	  --activity $(POWER_ACTIVITY) --reference $(POWER_REFERENCE) --tolerance $(POWER_TOLERANCE) \
	  --tool $(LAYOUT_EXE) --out $(POWER_REPORTS) --threads $(POWER_THREADS) > $(POWER_REPORTS)/breakdown.txt; \
	  status=$$?; cat $(POWER_REPORTS)/breakdown.txt; exit $$status

# power by unit and by register group from the files that power-breakdown leaves, with the clock network split
# over the units and the register groups that a clock gate could save power on; the layout tool is not run
POWER_ENABLES ?= scripts/power_enables.toml
.PHONY: power-units
power-units:
	mkdir -p $(POWER_REPORTS)
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/power_units.py --level $(LEVEL) --config $(SIGNOFF_CONFIG) \
	  --def $(FLOW_RESULTS)/6_final.def --lef $(CHECK_LEFS) --power $(POWER_REPORTS) --enables $(POWER_ENABLES) \
	  > $(POWER_REPORTS)/units.txt; status=$$?; cat $(POWER_REPORTS)/units.txt; exit $$status
