PYTHON ?= python3
VERILATOR ?= verilator
UNIT_JOBS ?= 4
UNIT_SEED ?= 1
UNIT_BUILD ?= build/unit

UNIT_VECTORS := build/unit/unit_lse2.hex build/unit/unit_lane.hex \
                build/unit/unit_posterior_in.hex build/unit/unit_posterior_out.hex
UNIT_LINT := tests/unit/lint.vlt

LSE2_RTL := rtl/crfd_lse2.sv
LANE_RTL := rtl/crfd_lane.sv rtl/crfd_lse2.sv
POSTERIOR_RTL := rtl/crfd_posterior.sv rtl/crfd_lse2.sv

VERILATE := $(VERILATOR) --binary --timing --assert -j $(UNIT_JOBS) $(UNIT_LINT)

.PHONY: unit unit-vectors unit-lint unit-lse2 unit-lane unit-posterior unit-posterior-8

unit: unit-lint unit-lse2 unit-lane unit-posterior unit-posterior-8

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
