# urr_slice: clock tree to GDS, the hand-off views and sign-off

.PHONY: slice-cts slice-groute slice-droute slice-eco slice-finish slice-views slice-signoff slice-picture

slice-picture: $(SLICE)/reports/final.png

slice-cts: $(SLICE)/8_cts.odb

# Repair sees both corners. The source latency of the slow corner stands for
# both, since it only shifts the port paths against the reference register.
STAMP_INPUTS_slice_cts := $(SLICE_COMMON) flow/slice/8_cts.tcl flow/slice/channel_fences.tcl \
  flow/slice/backend_procs.tcl flow/common/clock_leaves.tcl $(SLICE_SDC)
$(SLICE)/8_cts.odb: $(SLICE)/6_repair.odb $(BUILD)/stamps/slice_cts.hash
	$(call slice_openroad,8_cts,FLOW_CORNERS="SS FF" URR_CORNER=SS)
	@cat $(SLICE)/reports/8_cts_timing.rpt

slice-groute: $(SLICE)/9_groute.odb

STAMP_INPUTS_slice_groute := $(SLICE_COMMON) flow/slice/9_groute.tcl flow/slice/channel_fences.tcl \
  flow/slice/backend_procs.tcl $(SLICE_SDC)
$(SLICE)/9_groute.odb: $(SLICE)/8_cts.odb $(BUILD)/stamps/slice_groute.hash
	$(call slice_openroad,9_groute,FLOW_CORNERS="SS FF" URR_CORNER=SS)
	@cat $(SLICE)/reports/9_groute_timing.rpt

slice-droute: $(SLICE)/10_droute.odb

STAMP_INPUTS_slice_droute := $(SLICE_COMMON) flow/slice/10_droute.tcl
$(SLICE)/10_droute.odb: $(SLICE)/9_groute.odb $(BUILD)/stamps/slice_droute.hash
	$(call slice_openroad,10_droute)
	@cat $(SLICE)/reports/10_droute.rpt

slice-eco: $(SLICE)/11_eco.odb

# repair on extracted parasitics and an incremental route
STAMP_INPUTS_slice_eco := $(SLICE_COMMON) flow/slice/extract.tcl flow/slice/11_eco.tcl \
  flow/slice/channel_fences.tcl flow/slice/backend_procs.tcl $(SLICE_SDC)
$(SLICE)/11_eco.odb: $(SLICE)/10_droute.odb $(BUILD)/stamps/slice_eco.hash
	$(call slice_openroad,extract,EXTRACT_FROM=$(SLICE)/10_droute.odb EXTRACT_TO=$(SLICE)/10_droute.spef)
	$(call slice_openroad,11_eco,FLOW_CORNERS="SS FF" URR_CORNER=SS)
	@cat $(SLICE)/reports/11_eco_timing.rpt

# Vt swaps on the routed database where an output is left short of setup
STAMP_INPUTS_slice_vt := $(SLICE_COMMON) flow/slice/extract.tcl flow/slice/11_vt.tcl $(SLICE_SDC)
$(SLICE)/11_vt.odb: $(SLICE)/11_eco.odb $(BUILD)/stamps/slice_vt.hash
	$(call slice_openroad,extract,EXTRACT_FROM=$(SLICE)/11_eco.odb EXTRACT_TO=$(SLICE)/11_eco.spef)
	$(call slice_openroad,11_vt,FLOW_CORNERS="SS TT FF" URR_CORNER=SS)

slice-finish: $(SLICE)/final.gds

# The fakeram macros come with no layout, so they stay empty cells in the
# GDS and the checks take them as black boxes.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_STREAM_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_PLATFORM)/lef/fakeram_256x128.lef
SLICE_STREAM_GDS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

STAMP_INPUTS_slice_finish := $(SLICE_COMMON) flow/slice/12_finish.tcl flow/slice/stream_gds.py
$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.gds &: \
  $(SLICE)/11_vt.odb $(BUILD)/stamps/slice_finish.hash
	$(call slice_openroad,12_finish)
	$(call slice_time,12_stream) klayout -zz -r flow/slice/stream_gds.py \
	  -rd tech=$(SLICE_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(SLICE_STREAM_LEFS)" \
	  -rd gds="$(SLICE_STREAM_GDS)" -rd allow_empty='fakeram_.*' \
	  -rd def_file=$(SLICE)/final.def -rd top=urr_slice -rd out=$(SLICE)/final.gds \
	  > $(SLICE_LOGS)/12_stream.log 2>&1 || { tail -20 $(SLICE_LOGS)/12_stream.log; exit 1; }
	@tail -2 $(SLICE_LOGS)/12_stream.log

# Views for the top, one session a corner, so that no view takes another
# corner's arcs. Each Liberty is the writer's model (kept as
# urr_slice_CORNER.model.lib) with early clock-to-output arcs, a clock slew
# axis and derated input margins added (13_views.tcl); make view-check
# compares the top through them with flat timing. About three minutes a
# corner.
slice-views: $(SLICE)/views/urr_slice.lef

SLICE_VIEWS := $(SLICE)/views/urr_slice.lef $(SLICE)/views/final.v \
  $(foreach corner,SS TT FF,$(SLICE)/views/urr_slice_$(corner).lib $(SLICE)/views/urr_slice_$(corner).spef \
  $(SLICE)/views/urr_slice_$(corner).insertion)
STAMP_INPUTS_slice_views := $(SLICE_COMMON) flow/slice/13_views.tcl $(SLICE_SDC)
$(SLICE_VIEWS) &: $(SLICE)/final.odb $(SLICE)/final.v $(BUILD)/stamps/slice_views.hash
	$(call slice_openroad,13_views,FLOW_CORNERS=SS URR_CORNER=SS ABSTRACT_LEF=1)
	@mv $(SLICE_LOGS)/13_views.log $(SLICE_LOGS)/13_views_SS.log
	@mv $(SLICE_LOGS)/13_views.time $(SLICE_LOGS)/13_views_SS.time
	$(call slice_openroad,13_views,FLOW_CORNERS=TT URR_CORNER=TT)
	@mv $(SLICE_LOGS)/13_views.log $(SLICE_LOGS)/13_views_TT.log
	@mv $(SLICE_LOGS)/13_views.time $(SLICE_LOGS)/13_views_TT.time
	$(call slice_openroad,13_views,FLOW_CORNERS=FF URR_CORNER=FF)
	@mv $(SLICE_LOGS)/13_views.log $(SLICE_LOGS)/13_views_FF.log
	@mv $(SLICE_LOGS)/13_views.time $(SLICE_LOGS)/13_views_FF.time
	cp $(SLICE)/final.v $(SLICE)/views/final.v

# The whole sign-off of the slice, about twenty minutes on six cores
slice-signoff: $(SLICE)/final.odb $(SLICE)/final.gds
	signoff run signoff/urr_slice.toml -j $(SLICE_THREADS) --out $(BUILD)/slice_signoff

# picture of the finished slice for the run records
$(SLICE)/reports/final.png: $(SLICE)/final.odb flow/common/final_picture.tcl
	env $(SLICE_ENV) PICTURE_DB=$(SLICE)/final.odb PICTURE_OUT=$@ PICTURE_RESOLUTION=0.25 PICTURE_WIDTH=640 \
	  openroad -exit -no_init -threads 2 flow/common/final_picture.tcl > $(SLICE_LOGS)/picture_final.log 2>&1 \
	  || { tail -20 $(SLICE_LOGS)/picture_final.log; exit 1; }
