EQUIVALENCE_EXE ?= eqcheck
SIM_EXE ?= poppy

# slow-corner views of both flavours that placement uses, the banks' view last
CHECK_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(SYNTH_LIB_DIR)/fakeram_256x128.lib

.PHONY: ci-layout-checks ci-equivalence ci-release-equivalence ci-eco-equivalence ci-rtl-equivalence bench-poppy \
  own-four-state

# constraints, banks and supplies of the placed database, then its legalized DEF and its netlist
ci-layout-checks:
	rm -rf $(dir $(CI_PLACED_DEF))
	mkdir -p $(dir $(CI_PLACED_DEF))
	CHECK_ODB=$(CI_RESULTS)/$(CI_STAGE).odb CHECK_SDC=$(CURDIR)/constraints/crfd_flow.sdc WRITE_DEF=$(CI_PLACED_DEF) \
	  WRITE_NETLIST=$(CI_PLACED_NETLIST) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_EXE) -no_init -threads $(CI_THREADS) -exit flow/ci_checks.tcl
	test -s $(CI_PLACED_DEF) && test -s $(CI_PLACED_NETLIST)

# a netlist against an RTL, with scan held off
# arguments: folder, RTL files, top, netlist, hints folder of its synthesis, outputs that the netlist lacks
define equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(3) $(addprefix --lib ,$(CHECK_LIBS)) $(addprefix --remove-port ,$(6)) $(addprefix -D ,$(RTL_DEFINES)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2)
	cp $(4) $(1)/in/net.v
	cp -r $(5) $(1)/in/stages
	$(call equivalence_job,$(1),$(3),$(3),{scan_en: 0},900)
endef

# the job of the netlist in/net.v against the reference in/ref.v, both one folder below the run
# eqcheck refuses symbolic links and inputs in its working folder, so it runs in the real folder with them one below
# the reference holds x where the RTL leaves a value open (see its findings), and golden_x dont_care lets it take any value
# arguments: folder, reference top, netlist top, inputs held (none, or such as {scan_en: 0}), wall budget in s
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(CHECK_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  $(if $(4),echo "constants: $(4)";) \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "threads: $(CI_THREADS)"; \
	  echo "budget_wall_s: $(5)"; } > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(EQUIVALENCE_EXE) --config job.yaml
endef

# the placed netlist, whose scan outputs flow/ci_checks.tcl took off because the RTL ties them to 0
EQUIVALENCE_DIR = $(CI_BUILD)/equivalence
placed_equivalence = $(call equivalence,$(1),$(2),$(GRADE),$(CI_PLACED_NETLIST),$(CI_FLOW)/synth/stages,scan_out)
ci-equivalence:
	$(call placed_equivalence,$(EQUIVALENCE_DIR),$(RTL_FILES))

# crfd as it now stands against its frozen RTL, that of release 1.7, through the netlist that CI placed;
# the release's sources come from the repository's history, so a checkout without it fails here
RELEASE_COMMIT = 855b211
RELEASE_DIR = $(CI_BUILD)/release_equivalence
ci-release-equivalence:
	test "$(LEVEL)" = crfd
	rm -rf $(RELEASE_DIR)/release
	mkdir -p $(RELEASE_DIR)/release
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_DIR)/release
	$(call placed_equivalence,$(RELEASE_DIR)/check,$(addprefix $(RELEASE_DIR)/release/rtl/,$(notdir $(RTL_FILES))))

# an ECO level's synthesized netlist against the patched RTL; it has no scan chains yet, so its scan outputs are
# tied to 0 as in the RTL and stay on both, and scan_en reaches the clock gates alone
ECO_EQUIVALENCE_DIR = $(CI_BUILD)/eco_equivalence
ECO_EQUIVALENCE_RTL = $(RTL_FILES)
ECO_NETLIST = $(FLOW_BUILD)/synth/$(LEVEL).v
ci-eco-equivalence:
	@test -n "$(ECO_LEVEL)" || { echo "$(LEVEL) is no ECO level"; exit 1; }
	$(MAKE) --no-print-directory synth
	$(call equivalence,$(ECO_EQUIVALENCE_DIR),$(ECO_EQUIVALENCE_RTL),$(GRADE),$(ECO_NETLIST),$(dir $(ECO_NETLIST))stages,)

# the derivative's RTL against revision C's at one revision setting
# eqcheck compares a netlist with an RTL and not two RTLs, so the derivative's RTL is synthesized once and that
# netlist is proved against both RTLs, which then have one implementation in common. The netlist has no scan
# chains, and every port is compared with none held.
RTL_EQUIVALENCE_REFERENCE_crfd16d = crfd16c
RTL_EQUIVALENCE_REFERENCE = $(RTL_EQUIVALENCE_REFERENCE_$(LEVEL))
RTL_EQUIVALENCE_JSON = designs/$(RTL_EQUIVALENCE_REFERENCE).json
RTL_EQUIVALENCE_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(RTL_EQUIVALENCE_JSON)"))["top"])')
RTL_EQUIVALENCE_FILES = $(sort $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RTL_EQUIVALENCE_JSON)"))["files"]))'))
RTL_EQUIVALENCE_REVISION_REFERENCE = $(patsubst CRFD_REVISION=%,%,$(filter CRFD_REVISION=%,$(RTL_DEFINES)))
RTL_EQUIVALENCE_DIR = $(CI_BUILD)/rtl_equivalence
RTL_EQUIVALENCE_SYNTH = $(RTL_EQUIVALENCE_DIR)/synth

# arguments: folder, RTL files, top, defines
define rtl_equivalence
	mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(3) $(addprefix --lib ,$(CHECK_LIBS)) $(addprefix -D ,$(4)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(2)
	cp $(RTL_EQUIVALENCE_SYNTH)/$(LEVEL).v $(1)/in/net.v
	cp -r $(RTL_EQUIVALENCE_SYNTH)/stages $(1)/in/stages
	$(call equivalence_job,$(1),$(3),$(GRADE),,300)
endef

# synthesis at CI's thread count
ci-rtl-equivalence: FLOW_THREADS = $(CI_THREADS)
ci-rtl-equivalence:
	$(if $(RTL_EQUIVALENCE_REFERENCE),,$(error $(LEVEL) has no reference RTL))
	$(MAKE) --no-print-directory eco-source
	rm -rf $(RTL_EQUIVALENCE_DIR)
	mkdir -p $(RTL_EQUIVALENCE_SYNTH)
	$(call synth_env,$(GRADE),$(LEVEL_PARAMETERS),$(RTL_EQUIVALENCE_SYNTH),$(RTL_EQUIVALENCE_SYNTH)/stages,$(LEVEL)) \
	  $(SYNTH_EXE) tools/synth.tcl > $(RTL_EQUIVALENCE_SYNTH)/synth.log 2>&1 || { tail -20 $(RTL_EQUIVALENCE_SYNTH)/synth.log; exit 1; }
	$(call rtl_equivalence,$(RTL_EQUIVALENCE_DIR)/$(LEVEL),$(RTL_FILES),$(GRADE),$(RTL_DEFINES))
	$(call rtl_equivalence,$(RTL_EQUIVALENCE_DIR)/$(RTL_EQUIVALENCE_REFERENCE),$(RTL_EQUIVALENCE_FILES),$(RTL_EQUIVALENCE_TOP),\
	  CRFD_REVISION=$(RTL_EQUIVALENCE_REVISION_REFERENCE))

# every run of the bench in four states, as the sign-off runs name them
BENCH_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
BENCH_DEFINES = $(shell $(PYTHON) -c 'import json; print(" ".join(f"-D{k}={v}" for k, v in json.load(open("$(DESIGN_JSON)"))["bench"]["defines"].items()))')
BENCH_SOURCES = $(RTL_FILES) sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv \
  $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
bench-poppy:
	@mkdir -p $(CI_BUILD)/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d +); log=$(CI_BUILD)/bench/$$name.log; \
	  if $(SIM_EXE) sim $(BENCH_DEFINES) $(BENCH_SOURCES) --top $(BENCH_TOP) --seed 1 --threads $(CI_THREADS) --build-threads $(CI_THREADS) \
	      $$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	    && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name, see $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# reset from X in the RTL, the synthesized netlist and the final one, with the bench's defines of the level
own-four-state:
	mkdir -p $(OWN_REPORTS)
	$(PYTHON) tools/four_state.py --bench tb/four_state_tb.sv $(patsubst -D%,--define %,$(BENCH_DEFINES)) \
	  --rtl $(RTL_FILES) --netlist $(OWN_SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.v \
	  --model sim/ICGx2_ASAP7_75t_L.sv sim/fakeram_256x128.sv --out $(OWN_REPORTS)/four_state \
	  --threads $(CI_THREADS) > $(OWN_REPORTS)/four_state.txt; \
	  status=$$?; cat $(OWN_REPORTS)/four_state.txt; exit $$status
