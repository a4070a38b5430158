# condor_urr: clock tree to GDS, on the slice's routed views

.PHONY: top-cts top-groute top-droute top-eco top-finish

# The slice's hand-off views. Another folder with the same file names can
# stand in while the slice is not routed yet.
TOP_SLICE_VIEWS ?= $(BUILD)/slice/views
TOP_VIEW_FILES := $(TOP_SLICE_VIEWS)/urr_slice.lef \
  $(foreach corner,SS TT FF,$(TOP_SLICE_VIEWS)/urr_slice_$(corner).lib)
TOP_SLICE_GDS ?= $(BUILD)/slice/final.gds
TOP_BACKEND := $(TOP_COMMON) flow/top/backend.tcl

top_backend = @mkdir -p $(TOP_LOGS) $(TOP_DIR)/xdg && $(TOP_ENV) SLICE_VIEWS=$(TOP_SLICE_VIEWS) $(2) \
  $(call top_time,$(or $(3),$(1))) openroad -no_init -no_splash -exit -log $(TOP_LOGS)/$(or $(3),$(1)).log flow/top/$(1).tcl

top-cts: $(TOP_DIR)/8_cts.odb
top-groute: $(TOP_DIR)/9_groute.odb
top-droute: $(TOP_DIR)/10_droute.odb
top-eco: $(TOP_DIR)/11_eco2.odb
top-finish: $(TOP_DIR)/final.gds

# Clock tree with the slice branch balanced at SS, repair at SS and FF. The
# slice's views and GDS are prerequisites, so that a clean checkout builds
# the slice first. While the slice is being worked on, keep make off it with
# -o build/slice/final.gds and -o on each view.
STAMP_INPUTS_top_cts := $(TOP_BACKEND) flow/top/8_cts.tcl flow/top/clock_groups.tcl flow/common/clock_leaves.tcl $(TOP_SDC) $(TOP_VIEW_FILES)
$(BUILD)/stamps/top_cts.hash: $(TOP_VIEW_FILES)
$(TOP_DIR)/8_cts.odb: $(TOP_DIR)/6_repair.odb $(BUILD)/stamps/top_cts.hash
	$(call top_backend,8_cts,FLOW_CORNERS="SS FF")
	@cat $(TOP_DIR)/8_cts_timing.rpt

# The extra hold margin of paths that a slice launches, in ps for each
# corner, over the margin of each repair from global route on. It stands for
# the error of the slice's timing view and is 0 once the view is right. With
# the view of the six-round build, which flat timing found 19 to 20 ps
# optimistic at SS and about 11 ps at FF on these paths, use "SS 20 FF 11".
TOP_SLICE_HOLD_EXTRA ?= SS 0 FF 0

# global route on M2 to M7, with layers assigned by wire resistance, then
# setup and hold repair on its wires, with margins from their correlation
# with the extracted wires
STAMP_INPUTS_top_groute := $(TOP_BACKEND) flow/top/9_groute.tcl flow/top/eco_procs.tcl flow/top/clock_groups.tcl flow/common/clock_leaves.tcl \
  flow/slice/backend_procs.tcl $(TOP_SDC) $(TOP_VIEW_FILES)
$(TOP_DIR)/9_groute.odb: $(TOP_DIR)/8_cts.odb $(BUILD)/stamps/top_groute.hash
	$(call top_backend,9_groute,FLOW_CORNERS="SS FF" SLICE_HOLD_EXTRA="$(TOP_SLICE_HOLD_EXTRA)")
	@cat $(TOP_DIR)/9_groute_timing.rpt

# detailed route, then the extracted parasitics for the ECO
STAMP_INPUTS_top_droute := $(TOP_BACKEND) flow/top/10_droute.tcl
$(TOP_DIR)/10_droute.odb $(TOP_DIR)/10_droute.spef &: $(TOP_DIR)/9_groute.odb $(BUILD)/stamps/top_droute.hash
	$(call top_backend,10_droute,FLOW_CORNERS=SS)

# Two ECO rounds, each on the extracted wires of the stage before: clock
# group pads, setup, hold and slew repair, and a route of only the nets that
# the round changed (flow/top/11_eco.tcl). The second reads the first's
# layout, extracted here.
TOP_INSERTION_FILES := $(foreach corner,SS FF,$(TOP_SLICE_VIEWS)/urr_slice_$(corner).insertion)
STAMP_INPUTS_top_eco := $(TOP_BACKEND) flow/top/11_eco.tcl flow/top/eco_route.tcl flow/top/eco_procs.tcl flow/top/clock_groups.tcl flow/common/clock_leaves.tcl \
  flow/slice/backend_procs.tcl flow/top/port_budgets.tcl scripts/flat_timing/sdc_budgets.tcl constraints/urr_slice_func.sdc \
  flow/slice/extract.tcl $(TOP_SDC) \
  $(TOP_VIEW_FILES) $(TOP_INSERTION_FILES)
$(BUILD)/stamps/top_eco.hash: $(TOP_INSERTION_FILES)
$(TOP_DIR)/11_eco.odb: $(TOP_DIR)/10_droute.odb $(TOP_DIR)/10_droute.spef $(BUILD)/stamps/top_eco.hash
	$(call top_backend,11_eco,FLOW_CORNERS="SS FF" ECO_ROUND=1 SLICE_HOLD_EXTRA="$(TOP_SLICE_HOLD_EXTRA)")
	@cat $(TOP_DIR)/11_eco_timing.rpt
$(TOP_DIR)/11_eco2.odb: $(TOP_DIR)/11_eco.odb $(BUILD)/stamps/top_eco.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) EXTRACT_FROM=$(TOP_DIR)/11_eco.odb EXTRACT_TO=$(TOP_DIR)/11_eco.spef $(call top_time,extract_11_eco) \
	  openroad -no_init -no_splash -exit -log $(TOP_LOGS)/extract_11_eco.log flow/slice/extract.tcl
	$(call top_backend,11_eco,FLOW_CORNERS="SS FF" ECO_ROUND=2 SLICE_HOLD_EXTRA="$(TOP_SLICE_HOLD_EXTRA)",11_eco2)
	@cat $(TOP_DIR)/11_eco2_timing.rpt

# fill, the final database and its DEF and netlist, then the GDS with the
# slice's and the cells' layouts merged in
STAMP_INPUTS_top_finish := $(TOP_BACKEND) flow/top/12_finish.tcl flow/top/port_budgets.tcl flow/top/hold_vt.tcl flow/top/setup_vt.tcl \
  scripts/flat_timing/sdc_budgets.tcl constraints/urr_slice_func.sdc flow/slice/extract.tcl $(TOP_SDC) $(TOP_VIEW_FILES) \
  $(TOP_INSERTION_FILES)
$(BUILD)/stamps/top_finish.hash: $(TOP_INSERTION_FILES)
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/11_eco2.odb \
  $(BUILD)/stamps/top_finish.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) EXTRACT_FROM=$(TOP_DIR)/11_eco2.odb EXTRACT_TO=$(TOP_DIR)/final.spef $(call top_time,extract_final) \
	  openroad -no_init -no_splash -exit -log $(TOP_LOGS)/extract_final.log flow/slice/extract.tcl
	$(call top_backend,12_finish,FLOW_CORNERS="SS TT FF")
	@cat $(TOP_DIR)/12_finish_timing.rpt

# The platform's layer map reads its LEFs relative to the DEF, so a copy
# of it that names them by full path is made for this run.
TOP_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TOP_SLICE_VIEWS)/urr_slice.lef
TOP_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_SLICE_GDS)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(TOP_DIR)/final.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(call top_time,gds) klayout -zz -rd design_name=condor_urr \
	  -rd in_def=$(TOP_DIR)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_SLICE_GDS)" \
	  -rd tech_file=$(TOP_DIR)/final.lyt -rd layer_map= -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@grep -E "ERROR|All LEF cells|orphan" $(TOP_LOGS)/gds.log

# picture of the assembled subsystem for the run records and the README
.PHONY: top-picture
top-picture: $(TOP_DIR)/final.png
$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/common/final_picture.tcl
	$(TOP_ENV) SLICE_VIEWS=$(TOP_SLICE_VIEWS) PICTURE_DB=$(TOP_DIR)/final.odb PICTURE_OUT=$@ PICTURE_RESOLUTION=0.5 \
	  PICTURE_WIDTH=1000 openroad -exit -no_init -threads 2 flow/common/final_picture.tcl > $(TOP_LOGS)/picture_final.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/picture_final.log; exit 1; }
