# The slice's timing views against flat timing, at the slice pins (make view-check)
#
# For each corner one sta session times condor_urr with every urr_slice as
# its view and one times it flat (about 7 minutes and 6.7 GB each), and
# compare.tcl compares each port group's worst figures, early and late,
# failing above VIEW_CHECK_LIMIT_PS. The flat sessions depend on the
# netlists and parasitics only, so a new view reruns the view sessions alone.

.PHONY: view-check view-check-cases

VIEW_CHECK_DIR ?= $(BUILD)/view_check
VIEW_CHECK_VIEWS ?= $(BUILD)/slice/views
VIEW_CHECK_SLICE_NETLIST ?= $(BUILD)/slice/final.v
# ASAP7 has one set of extraction rules, so one slice SPEF serves every corner
VIEW_CHECK_SLICE_SPEF ?= $(BUILD)/slice/views/urr_slice_SS.spef
VIEW_CHECK_TOP_NETLIST ?= $(BUILD)/top/final.v
VIEW_CHECK_TOP_SPEF ?= $(BUILD)/top/final.spef
VIEW_CHECK_CORNERS ?= SS TT FF
VIEW_CHECK_LIMIT_PS ?= 3
VIEW_CHECK_THREADS ?= $(shell t=$(THREADS); [ $$t -gt 4 ] && t=4; echo $$t)

VIEW_CHECK_SCRIPT := scripts/view_check/view_check.tcl flow/common/asap7.tcl constraints/condor_urr_func.sdc

# $(1) kind (view or flat), $(2) corner, $(3) output folder, $(4) bad-input case or empty
view_check_session = mkdir -p $(3) && env VIEW_CHECK_KIND=$(1) VIEW_CHECK_CORNER=$(2) VIEW_CHECK_OUT=$(3) \
  VIEW_CHECK_CASE=$(4) VIEW_CHECK_LIB=$(VIEW_CHECK_VIEWS)/urr_slice_$(2).lib \
  VIEW_CHECK_SLICE_NETLIST=$(VIEW_CHECK_SLICE_NETLIST) VIEW_CHECK_SLICE_SPEF=$(VIEW_CHECK_SLICE_SPEF) \
  VIEW_CHECK_TOP_NETLIST=$(VIEW_CHECK_TOP_NETLIST) VIEW_CHECK_TOP_SPEF=$(VIEW_CHECK_TOP_SPEF) \
  VIEW_CHECK_SDC=constraints/condor_urr_func.sdc \
  sta -threads $(VIEW_CHECK_THREADS) -no_init -no_splash -exit scripts/view_check/view_check.tcl > $(3)/session.log 2>&1 \
  || { tail -20 $(3)/session.log; exit 1; }

# $(1) folder with view_CORNER and flat_CORNER, $(2) corners
view_check_compare = env VIEW_CHECK_DIR=$(1) VIEW_CHECK_CORNERS="$(2)" VIEW_CHECK_LIMIT_PS=$(VIEW_CHECK_LIMIT_PS) \
  VIEW_CHECK_TABLE=$(1)/table.txt tclsh scripts/view_check/compare.tcl

$(VIEW_CHECK_DIR)/flat_%/pins.tsv: $(VIEW_CHECK_SLICE_NETLIST) $(VIEW_CHECK_SLICE_SPEF) $(VIEW_CHECK_TOP_NETLIST) \
  $(VIEW_CHECK_TOP_SPEF) $(VIEW_CHECK_SCRIPT)
	@echo "view check: flat $*"
	@$(call view_check_session,flat,$*,$(VIEW_CHECK_DIR)/flat_$*,)

$(VIEW_CHECK_DIR)/view_%/pins.tsv: $(VIEW_CHECK_VIEWS)/urr_slice_%.lib $(VIEW_CHECK_TOP_NETLIST) \
  $(VIEW_CHECK_TOP_SPEF) $(VIEW_CHECK_SCRIPT)
	@echo "view check: view $*"
	@$(call view_check_session,view,$*,$(VIEW_CHECK_DIR)/view_$*,)

view-check: $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/flat_$(corner)/pins.tsv \
  $(VIEW_CHECK_DIR)/view_$(corner)/pins.tsv) scripts/view_check/compare.tcl
	@$(call view_check_compare,$(VIEW_CHECK_DIR),$(VIEW_CHECK_CORNERS))

# Bad inputs: each tests/cases/view_check_*.tcl changes a view session at SS,
# which must then fail against the flat session at SS.
VIEW_CHECK_CASES := $(wildcard tests/cases/view_check_*.tcl)

view-check-cases: $(VIEW_CHECK_DIR)/flat_SS/pins.tsv
	@test -n "$(VIEW_CHECK_CASES)" || { echo "view check cases missing in tests/cases"; exit 1; }
	@for case in $(VIEW_CHECK_CASES); do \
	  out=$(VIEW_CHECK_DIR)/case_$$(basename $$case .tcl); \
	  $(call view_check_session,view,SS,$$out/view_SS,$$case); \
	  ln -sfn $(abspath $(VIEW_CHECK_DIR))/flat_SS $$out/flat_SS; \
	  if $(call view_check_compare,$$out,SS) > $$out/compare.log 2>&1; then \
	    echo "$$case: the view check passed"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $$out/compare.log || { echo "$$case: no verdict"; cat $$out/compare.log; exit 1; }; \
	  echo "$$case: fails as expected"; grep '^FAIL' $$out/compare.log | head -5 | sed 's/^/  /'; \
	done
