# Condor-URR build
SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD ?= build
THREADS ?= 8
export THREADS

RTL_COMMON := rtl/common/urr_pkg.sv $(filter-out rtl/common/urr_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_SLICE := $(wildcard rtl/slice/*.sv)
RTL_TOP := $(wildcard rtl/top/*.sv)

# content stamps: a stage reruns when the content of its inputs changes, not their dates.
# The inputs are prerequisites too, so that in a parallel make a stamp waits for
# the files that other stages build (it read 6_repair.odb before it existed).
.SECONDEXPANSION:
$(BUILD)/stamps/%.hash: FORCE $$(STAMP_INPUTS_$$*)
	@scripts/stamp $@ $(STAMP_INPUTS_$*)

include $(wildcard flow/slice/slice.mk flow/slice/backend.mk flow/top/top.mk flow/top/backend.mk model/model.mk \
  scripts/checks.mk scripts/flat_timing/flat_timing.mk scripts/view_check/view_check.mk)
include flow/handoff/handoff.mk

# Continuous integration: sign-off function checks at both levels, the slice through
# global placement with its floorplan check, the early sign-off checks, the Vt share.
# Three lanes run side by side within THREADS: the top's function checks on half of
# it, since its mutant runs take the longest, the slice's on a quarter, and the flow
# lane (ci-slice, ci-early, ci-vt in turn) on the rest. Each level's checks have their
# own --out, and -O prints each lane's output in one piece when it ends.
CI := $(BUILD)/ci
SIGNOFF_FUNCTION := lock,design,bench,mutants
CI_TOP_JOBS := $(shell t=$$(( $(THREADS) / 2 )); echo $$(( t < 1 ? 1 : t )))
CI_SLICE_JOBS := $(shell t=$$(( $(THREADS) / 4 )); echo $$(( t < 1 ? 1 : t )))
CI_FLOW_THREADS := $(shell t=$$(( $(THREADS) - $(CI_TOP_JOBS) - $(CI_SLICE_JOBS) )); echo $$(( t < 1 ? 1 : t )))

.PHONY: ci ci-function ci-function-slice ci-function-top ci-flow ci-slice ci-early ci-vt

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 -O ci-function-top ci-function-slice ci-flow; status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s at THREADS=$(THREADS)"; test $$status = 0
	@echo "ci: all checks passed"

ci-function:
	$(MAKE) --no-print-directory -j 2 -O ci-function-top ci-function-slice

ci-function-slice:
	signoff run signoff/urr_slice.toml --only $(SIGNOFF_FUNCTION) -j $(CI_SLICE_JOBS) --out $(CI)/urr_slice_function

ci-function-top:
	signoff run signoff/condor_urr.toml --only $(SIGNOFF_FUNCTION) -j $(CI_TOP_JOBS) --out $(CI)/condor_urr_function

# one target at a time while both function lanes run, since they hold the other two
# job slots of ci
ci-flow:
	$(MAKE) --no-print-directory ci-slice ci-early ci-vt THREADS=$(CI_FLOW_THREADS)

ci-slice: slice-ci

ci-early: $(BUILD)/slice/5_place.odb $(BUILD)/top/1_synth.v
	signoff run signoff/urr_slice.toml --early $(BUILD)/slice/5_place.odb -j $(THREADS) --out $(CI)/urr_slice_early
	signoff run signoff/condor_urr.toml --early $(BUILD)/top/1_synth.v -j $(THREADS) --out $(CI)/condor_urr_early

# the Vt check must also reject a netlist over the limit
ci-vt: $(BUILD)/slice/1_synth.v $(BUILD)/top/1_synth.v
	python3 scripts/vt_share.py $(BUILD)/slice/1_synth.v
	python3 scripts/vt_share.py $(BUILD)/top/1_synth.v
	! python3 scripts/vt_share.py tests/cases/vt_share_over_limit.v

# Sign-off from a clean checkout: both levels to GDS and their views, the
# sign-off command on each level in every mode, then the project's own checks
# across the levels. Every step runs even when an earlier one fails, and the
# target fails at the end if any did. The slice's run comes before the top's,
# which reads its report.
.PHONY: signoff signoff-slice signoff-top signoff-own

# The release bars by default: an open item fails, and the figures must lie
# within 2% of runs/signoff.csv. RELEASE=0 gives a working run that writes its
# figures there instead, since the command takes only one of the two.
RELEASE ?= 1
SIGNOFF_BARS := $(if $(filter 1,$(RELEASE)),--release,--record)

# Two lanes: the top's stages up to the clock tree beside the slice, the top
# from its clock tree beside the slice's sign-off, and the own checks of the
# final layouts beside the top's sign-off, one at a time. The IR sum reads
# both sign-off runs, so it comes last.
signoff:
	@rm -f $(foreach step,slice_signoff top_signoff own_checks ir_sum,$(BUILD)/$(step).status)
	@$(MAKE) --no-print-directory -j 2 signoff-slice signoff-top signoff-own; \
	failed=0; for step in slice_signoff top_signoff own_checks ir_sum; do \
	  status=$$(cat $(BUILD)/$$step.status 2>/dev/null || echo missing); \
	  echo "$$step: exit status $$status"; test "$$status" = 0 || failed=1; \
	done; test $$failed = 0

.PHONY: signoff-slice signoff-top signoff-own signoff-own-layout signoff-ir
signoff-slice: $(BUILD)/slice/final.gds $(SLICE_VIEWS)
	@rm -f $(BUILD)/slice_signoff.status
	signoff run signoff/urr_slice.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/slice_signoff; \
	  echo $$? > $(BUILD)/slice_signoff.status

signoff-top: signoff-slice $(TOP_DIR)/final.gds
	@rm -f $(BUILD)/top_signoff.status
	signoff run signoff/condor_urr.toml $(SIGNOFF_BARS) -j $(THREADS) --out $(BUILD)/top_signoff; \
	  echo $$? > $(BUILD)/top_signoff.status

signoff-own: signoff-own-layout signoff-ir

signoff-own-layout: $(BUILD)/slice/final.gds $(SLICE_VIEWS) $(TOP_DIR)/final.gds
	@rm -f $(BUILD)/own_checks.status
	$(MAKE) -j 1 -k flat-timing checks vt-final; echo $$? > $(BUILD)/own_checks.status

signoff-ir: signoff-slice signoff-top
	@rm -f $(BUILD)/ir_sum.status
	$(MAKE) ir-sum; echo $$? > $(BUILD)/ir_sum.status

.PHONY: vt-final
vt-final: $(BUILD)/slice/final.v $(TOP_DIR)/final.v
	python3 scripts/vt_share.py $(BUILD)/slice/final.v
	python3 scripts/vt_share.py $(TOP_DIR)/final.v
