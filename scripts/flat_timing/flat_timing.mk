# Flat timing across both levels and the slice port budget table

.PHONY: flat-timing flat-timing-cases

FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_SLICE_NETLIST ?= $(BUILD)/slice/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/top/final.spef
# ASAP7 has one set of extraction rules, so one slice SPEF serves every corner
FLAT_SLICE_SPEF ?= $(BUILD)/slice/views/urr_slice_SS.spef
# an earlier budget_table.csv, to fill the table's before column: by default the
# fifth flat run's, on which the slice port budgets were revised
FLAT_TIMING_BEFORE ?= runs/flat_timing_run5_budget_table.csv

# setup and hold at SS, hold at FF, in both modes. Hold at SS is judged too,
# since the slice's timing view reads slice-launched hold paths 19 to 20 ps
# better at SS than flat timing does, so the top's own timing can pass them.
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_SUMMARIES := $(foreach session,$(FLAT_SESSIONS),$(FLAT_TIMING_DIR)/$(session)/summary.tsv)
FLAT_INPUTS := $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_SPEF) \
  scripts/flat_timing/flat_timing.tcl flow/common/asap7.tcl $(wildcard constraints/condor_urr_*.sdc)

# $(1) session folder, $(2) session name, $(3) bad-input case or empty
flat_session = mkdir -p $(1) && env FLAT_MODE=$(word 1,$(subst _, ,$(2))) FLAT_CORNER=$(word 2,$(subst _, ,$(2))) \
  FLAT_CHECKS="$(if $(filter %_FF,$(2)),hold,setup hold)" FLAT_OUT=$(1) FLAT_CASE=$(3) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TOP_SDC=constraints/condor_urr_$(word 1,$(subst _, ,$(2))).sdc \
  sta -threads $(THREADS) -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl > $(1)/session.log 2>&1 \
  || { tail -20 $(1)/session.log; exit 1; }

# $(1) session root, $(2) sessions, $(3) output folder, $(4) slice SDC fragment read last, or empty
flat_table = mkdir -p $(3) && env FLAT_DIR=$(1) FLAT_SESSIONS="$(2)" FLAT_TABLE_DIR=$(3) FLAT_SDC_EXTRA=$(4) \
  FLAT_SLICE_SDC_DIR=constraints FLAT_TOP_SDC_DIR=constraints FLAT_BEFORE=$(FLAT_TIMING_BEFORE) \
  tclsh scripts/flat_timing/budget_table.tcl

$(FLAT_TIMING_DIR)/%/summary.tsv: $(FLAT_INPUTS)
	@echo "flat timing $*"
	@$(call flat_session,$(FLAT_TIMING_DIR)/$*,$*,)
	@grep -E '^ +[0-9]+ s ' $(FLAT_TIMING_DIR)/$*/session.log | tail -1

flat-timing: $(FLAT_SUMMARIES) scripts/flat_timing/budget_table.tcl $(wildcard constraints/urr_slice_*.sdc)
	@$(call flat_table,$(FLAT_TIMING_DIR),$(FLAT_SESSIONS),$(FLAT_TIMING_DIR),)

# Bad inputs
#
# A .tcl case edits the inputs of a functional session at SS, and a .sdc case
# is read after the slice constraints. Each must fail with a finding that the
# same sessions without the case do not give.
FLAT_SESSION_CASES := $(wildcard tests/cases/flat_timing_*.tcl)
FLAT_BUDGET_CASES := $(wildcard tests/cases/flat_timing_*.sdc)

# $(1) case, $(2) its folder, holding the case's verdict and the baseline's
flat_case_verdict = test -s $(2)/summary.txt && test -s $(2)/baseline/summary.txt \
  || { echo "$(1): no verdict"; exit 1; }; \
  grep '^FAIL' $(2)/baseline/summary.txt | sort > $(2)/baseline_failures.txt; \
  grep '^FAIL' $(2)/summary.txt | sort | comm -13 $(2)/baseline_failures.txt - > $(2)/new_failures.txt; \
  test -s $(2)/new_failures.txt || { echo "$(1): no finding beyond those without the case"; exit 1; }; \
  echo "$(1): fails as expected"; cut -c1-160 $(2)/new_failures.txt | sed 's/^/  /'

flat-timing-cases: $(FLAT_SUMMARIES)
	@test -n "$(FLAT_SESSION_CASES)" -a -n "$(FLAT_BUDGET_CASES)" || { echo "flat timing cases missing in tests/cases"; exit 1; }
	@for case in $(FLAT_SESSION_CASES); do \
	  out=$(FLAT_TIMING_DIR)/case_$$(basename $$case .tcl); \
	  $(call flat_session,$$out/func_SS,func_SS,$$case); \
	  $(call flat_table,$(FLAT_TIMING_DIR),func_SS,$$out/baseline,) > /dev/null; \
	  $(call flat_table,$$out,func_SS,$$out,) > /dev/null && { echo "$$case: flat timing passed"; exit 1; }; \
	  $(call flat_case_verdict,$$case,$$out); \
	done
	@for case in $(FLAT_BUDGET_CASES); do \
	  out=$(FLAT_TIMING_DIR)/case_$$(basename $$case .sdc); \
	  $(call flat_table,$(FLAT_TIMING_DIR),$(FLAT_SESSIONS),$$out/baseline,) > /dev/null; \
	  $(call flat_table,$(FLAT_TIMING_DIR),$(FLAT_SESSIONS),$$out,$$case) > /dev/null && { echo "$$case: flat timing passed"; exit 1; }; \
	  $(call flat_case_verdict,$$case,$$out); \
	done
