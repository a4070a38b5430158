# Hand-off to chip integration: every view in one folder, then read back

.PHONY: handoff handoff-views handoff-check handoff-cases

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS := $(shell t=$(THREADS); [ $$t -gt 2 ] && t=2; echo $$t)

# Sources: the final databases and what the flow wrote from them. The slice's
# abstract and timing views are copied as the slice flow writes them, so the
# list follows its own.
HANDOFF_SLICE_DB := $(SLICE)/final.odb
HANDOFF_SLICE_VIEWS := $(filter %.lef %.lib,$(SLICE_VIEWS))
HANDOFF_TOP_DB := $(TOP_DIR)/final.odb
HANDOFF_BUDGET := $(FLAT_TIMING_DIR)/budget_table.csv $(FLAT_TIMING_DIR)/budget_table.rst

HANDOFF_FILES :=
HANDOFF_PAIRS :=

# $(1) hand-off file, $(2) its source
define handoff_copy
HANDOFF_FILES += $(1)
HANDOFF_PAIRS += $(1)=$(2)
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach view,$(HANDOFF_SLICE_VIEWS),$(eval $(call handoff_copy,$(HANDOFF)/slice/$(notdir $(view)),$(view))))
$(eval $(call handoff_copy,$(HANDOFF)/slice/urr_slice.v,$(SLICE)/final.v))
$(eval $(call handoff_copy,$(HANDOFF)/slice/urr_slice.spef,$(SLICE)/views/urr_slice_SS.spef))
$(eval $(call handoff_copy,$(HANDOFF)/slice/urr_slice.gds,$(SLICE)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF)/subsystem/condor_urr.v,$(TOP_DIR)/final.v))
$(eval $(call handoff_copy,$(HANDOFF)/subsystem/condor_urr.spef,$(TOP_DIR)/final.spef))
$(eval $(call handoff_copy,$(HANDOFF)/subsystem/condor_urr.gds,$(TOP_DIR)/final.gds))
# The budget table comes from make flat-timing, which reads the final netlists
# and parasitics. A table older than them belongs to another layout.
HANDOFF_FILES += $(addprefix $(HANDOFF)/budget/,$(notdir $(HANDOFF_BUDGET)))
HANDOFF_PAIRS += $(foreach table,$(HANDOFF_BUDGET),$(HANDOFF)/budget/$(notdir $(table))=$(table))
$(HANDOFF)/budget/%: $(FLAT_TIMING_DIR)/% $(SLICE)/final.v $(TOP_DIR)/final.v $(TOP_DIR)/final.spef
	@mkdir -p $(@D)
	@for input in $(filter-out $<,$^); do \
	  test $< -nt $$input || { echo "$< is older than $$input: run make flat-timing"; exit 1; }; done
	cp $< $@

# Constraints with every value resolved, written by the timer after it has read
# the database, the parasitics and the mode's SDC at one corner. The slice's
# clk source latency and the reference register of the port delays differ by
# corner, so each mode gets one file a corner.
# $(1) level, $(2) folder, $(3) database, $(4) parasitics, $(5) mode, $(6) corner, $(7) Liberty of the slice
define handoff_sdc
HANDOFF_FILES += $(HANDOFF)/$(2)/$(1)_$(5)_$(6).sdc
HANDOFF_PAIRS += $(HANDOFF)/$(2)/$(1)_$(5)_$(6).sdc=constraints/$(1)_$(5).sdc
$(HANDOFF)/$(2)/$(1)_$(5)_$(6).sdc: $(3) $(4) $(7) constraints/$(1)_$(5).sdc flow/handoff/write_sdc.tcl \
    flow/common/openroad.tcl flow/common/asap7.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	env FLOW_CORNERS=$(6) HANDOFF_MODE=$(5) HANDOFF_DB=$(3) HANDOFF_SPEF=$(4) HANDOFF_LIBERTY="$(7)" \
	  HANDOFF_SDC=constraints/$(1)_$(5).sdc HANDOFF_OUT=$$@ HANDOFF_LOG=$(HANDOFF_LOGS)/$(1)_$(5)_$(6) \
	  THREADS=$(HANDOFF_THREADS) /usr/bin/time -f '%e s %M KB' -o $(HANDOFF_LOGS)/$(1)_$(5)_$(6).time \
	  openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/handoff/write_sdc.tcl \
	  > $(HANDOFF_LOGS)/$(1)_$(5)_$(6).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)_$(5)_$(6).log; rm -f $$@; exit 1; }
endef

handoff_slice_liberty = $(filter %_$(1).lib,$(addprefix $(HANDOFF)/slice/,$(notdir $(HANDOFF_SLICE_VIEWS))))

handoff_slice_sdc = $(call handoff_sdc,urr_slice,slice,$(HANDOFF_SLICE_DB),$(HANDOFF)/slice/urr_slice.spef,$(1),$(2),)
handoff_top_sdc = $(call handoff_sdc,condor_urr,subsystem,$(HANDOFF_TOP_DB),$(HANDOFF)/subsystem/condor_urr.spef,$(1),$(2),$(call handoff_slice_liberty,$(2)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slice_sdc,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_sdc,$(mode),$(corner)))))

# Both layouts, the subsystem's against the slice's own
$(HANDOFF_LOGS)/gds_check.log: $(HANDOFF)/slice/urr_slice.gds $(HANDOFF)/subsystem/condor_urr.gds flow/handoff/check_gds.py
	@mkdir -p $(@D)
	klayout -b -r flow/handoff/check_gds.py -rd slice=$(HANDOFF)/slice/urr_slice.gds \
	  -rd subsystem=$(HANDOFF)/subsystem/condor_urr.gds > $@.part 2>&1 || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_LOGS)/gds_check.log flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --handoff $(HANDOFF) --slice-db $(HANDOFF_SLICE_DB) --top-db $(HANDOFF_TOP_DB) \
	  --flat-summary $(FLAT_TIMING_DIR)/summary.txt --gds-check $(HANDOFF_LOGS)/gds_check.log $(HANDOFF_PAIRS)

handoff-views: $(HANDOFF)/manifest.txt

# Read-back
#
# The hand-off is read in sta with only the kit's Liberty, one level, mode and
# corner a session, and the worst slacks must equal those of the sign-off runs
# of the same databases to within 1 ps. Sign-off reads the committed SDCs, one
# corner a session, with the same extraction, so its figures are the
# reference. The top's finish report is not: it times the flow's variant of
# the constraints, with scan_en free, at all corners in one session.
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_SESSIONS := $(foreach level,urr_slice condor_urr,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_SIGNOFF_RUNS := $(BUILD)/slice_signoff $(BUILD)/top_signoff

# $(1) hand-off folder, $(2) session, $(3) output folder
handoff_readback = mkdir -p $(3) && env HANDOFF_DIR=$(1) READBACK_KIT=$(HANDOFF_KIT) READBACK_OUT=$(3) \
  READBACK_SESSION=$(2) /usr/bin/time -f '%e s %M KB' -o $(3)/time.txt \
  sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_check/readback.tcl > $(3)/session.log 2>&1 \
  || { tail -20 $(3)/session.log; exit 1; }

# $(1) session root, $(2) sessions, $(3) verdict file
handoff_compare = python3 scripts/handoff_check/compare.py --manifest $(HANDOFF)/manifest.txt --sessions $(1) \
  --signoff $(HANDOFF_SIGNOFF_RUNS) --out $(3) $(2)

$(HANDOFF_CHECK)/%/summary.tsv: $(HANDOFF)/manifest.txt scripts/handoff_check/readback.tcl
	@echo "read-back $*"
	@$(call handoff_readback,$(HANDOFF),$*,$(HANDOFF_CHECK)/$*)

handoff-check: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/$(session)/summary.tsv) scripts/handoff_check/compare.py
	@$(call handoff_compare,$(HANDOFF_CHECK),$(HANDOFF_SESSIONS),$(HANDOFF_CHECK)/verdict.txt)

handoff: handoff-check

# Bad inputs
#
# A .txt case names files of the hand-off and the hand-off files that stand in
# for them. The read-back runs on a copy of the hand-off so changed, in the
# sessions that the case names, and must give its own failing verdict where
# the hand-off itself passes. A .py case edits the layouts before the layout
# check, which must fail.
HANDOFF_CASES := $(wildcard tests/cases/handoff_*.txt)
HANDOFF_GDS_CASES := $(wildcard tests/cases/handoff_gds_*.py)

handoff-cases: handoff-check flow/handoff/check_gds.py
	@test -n "$(HANDOFF_CASES)" -a -n "$(HANDOFF_GDS_CASES)" || { echo "hand-off cases missing in tests/cases"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	  out=$(HANDOFF_CHECK)/case_$$(basename $$case .txt); \
	  rm -rf $$out && mkdir -p $$out/handoff && cp -as $(abspath $(HANDOFF))/. $$out/handoff/ || exit 1; \
	  sessions=$$(sed -n 's/^sessions //p' $$case); \
	  test -n "$$sessions" || { echo "$$case: names no session"; exit 1; }; \
	  sed -n 's/^replace //p' $$case | while read file other; do \
	    test -e $(HANDOFF)/$$file -a -e $(HANDOFF)/$$other || { echo "$$case: no $$file or $$other in the hand-off"; exit 1; }; \
	    ln -sf $(abspath $(HANDOFF))/$$other $$out/handoff/$$file; \
	  done || exit 1; \
	  for session in $$sessions; do \
	    $(call handoff_readback,$$out/handoff,$$session,$$out/$$session); \
	  done; \
	  if $(call handoff_compare,$$out,$$sessions,$$out/verdict.txt) > $$out/compare.log 2>&1; then \
	    cat $$out/compare.log; echo "$$case: the read-back passed"; exit 1; fi; \
	  grep -q '^HANDOFF READBACK FAIL' $$out/verdict.txt || { cat $$out/compare.log; echo "$$case: no verdict"; exit 1; }; \
	  echo "$$case: fails as expected"; grep '^FAIL' $$out/verdict.txt | sed 's/^/  /'; \
	done
	@for case in $(HANDOFF_GDS_CASES); do \
	  log=$(HANDOFF_CHECK)/case_$$(basename $$case .py).log; \
	  if klayout -b -r flow/handoff/check_gds.py -rd slice=$(HANDOFF)/slice/urr_slice.gds \
	      -rd subsystem=$(HANDOFF)/subsystem/condor_urr.gds -rd case=$$case > $$log 2>&1; then \
	    cat $$log; echo "$$case: the layout check passed"; exit 1; fi; \
	  grep -q '^GDS CHECK FAIL' $$log || { tail -20 $$log; echo "$$case: no verdict"; exit 1; }; \
	  echo "$$case: fails as expected"; grep '^FAIL' $$log | sed 's/^/  /'; \
	done
