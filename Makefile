# ============================================================================
# Makefile : synthesis and layout stages of each level
# ============================================================================
# make STAGE-LEVEL runs one stage and those before it that are out of date,
# for example make place-slice or make synth-top. LANES=1 builds the slice
# with one blend lane from a copy of the package, in its own folder. The
# levels of the 1.50 GHz grade are slice_1500 and top_1500, as in
# make route-top_1500, and build in build/slice_1500 and build/top_1500.

include tools/tools.mk

LEVELS := slice top
GRADES := 1500
GRADE_LEVELS := $(foreach grade,$(GRADES),$(addsuffix _$(grade),$(LEVELS)))
STAGES := synth floorplan scan pdn place repair detail cts groute droute route gds image views views-1.1

.PHONY: all help $(foreach level,$(LEVELS) $(GRADE_LEVELS),$(addsuffix -$(level),$(STAGES)))

all: handoff

help:
	@echo "targets: STAGE-LEVEL, STAGE in $(STAGES), LEVEL in $(LEVELS) $(GRADE_LEVELS)"
	@echo "         test, handoff, checks, signoff, equiv-LEVEL, equiv-LEVEL-fault"

# make eco1 builds the released top and then its metal-only change, in
# build/eco1, through routing, GDS, picture and views.
ECOS := eco1

.PHONY: $(ECOS) $(foreach eco,$(ECOS),equiv-$(eco) equiv-$(eco)-fault)

$(ECOS):
	@$(MAKE) --no-print-directory route-top gds-top
	@$(MAKE) --no-print-directory LEVEL=top ECO=$@ route gds image views

$(foreach eco,$(ECOS),equiv-$(eco) equiv-$(eco)-fault):
	@$(MAKE) --no-print-directory LEVEL=top ECO=$(word 2,$(subst -, ,$@)) $(if $(filter %-fault,$@),equiv-fault,equiv)

$(addsuffix -slice,$(STAGES)):
	@$(MAKE) --no-print-directory LEVEL=slice $(@:-slice=)

$(addsuffix -top,$(STAGES)):
	@$(MAKE) --no-print-directory LEVEL=top $(@:-top=)

# STAGE-LEVEL_GRADE
$(foreach level,$(GRADE_LEVELS),$(addsuffix -$(level),$(STAGES))):
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(subst _, ,$(lastword $(subst -, ,$@)))) \
	  GRADE=$(lastword $(subst _, ,$@)) $(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

ifneq ($(LEVEL),)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM

vt_tag      = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(2),\
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
cell_lefs   = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# The kit gives the array a typical view only. The slow and fast views are
# scaled from it by the corner ratios of kit cells (specification, section 7).
ARRAY_LEF      := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ARRAY_VIEWS    := build/arrays
ARRAY_LIB      := $(ARRAY_VIEWS)/fakeregfile_128x64.SS.lib
ARRAY_FAST_LIB := $(ARRAY_VIEWS)/fakeregfile_128x64.FF.lib

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# A grade builds the level at another clock in build/LEVEL_GRADE, from its
# own constraints and the settings of flow/tasu_LEVEL_GRADE.mk on top of the
# level's. Its slices are those of the same grade.
export DESIGN_NAME := tasu_$(LEVEL)
CONSTRAINTS_NAME   := $(DESIGN_NAME)$(if $(GRADE),_$(GRADE))
SLICE_DIR          := build/slice$(if $(GRADE),_$(GRADE))

ifneq ($(LANES),)
export LEVEL_DIR := build/$(LEVEL)_lanes$(LANES)
else
export LEVEL_DIR := build/$(LEVEL)$(if $(GRADE),_$(GRADE))
endif

include flow/$(DESIGN_NAME).mk
ifneq ($(GRADE),)
include flow/$(CONSTRAINTS_NAME).mk
endif

# An ECO builds its own copy of the sources from the patches in eco/, and its
# layout from the released top's routed database, in build/ECO.
# Its last netlist is the changed routed one, which has no chain of stage
# databases before it in its folder.
ifneq ($(ECO),)
export LEVEL_DIR     := build/$(ECO)
export DESIGN_JSON   := designs/$(DESIGN_NAME)_$(ECO).json
export EQUIV_NETLIST := $(LEVEL_DIR)/final.v
else
export DESIGN_JSON := designs/$(CONSTRAINTS_NAME).json
endif
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
RTL_SOURCES := rtl/tasu_pkg.sv $(filter-out rtl/tasu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

ifneq ($(LANES),)
export RTL_FILES := $(patsubst rtl/tasu_pkg.sv,$(LEVEL_DIR)/rtl/tasu_pkg.sv,$(RTL_SOURCES))
else
export RTL_FILES := $(RTL_SOURCES)
endif

# Each mode's file sets the period and sources the level's common part.
export SDC_FILE       := constraints/$(CONSTRAINTS_NAME).func.sdc
export SHIFT_SDC_FILE := constraints/$(CONSTRAINTS_NAME).shift.sdc
SDC_COMMON            := constraints/$(DESIGN_NAME).common.tcl

export TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF    := $(call cell_lefs,$(PNR_VTS))
export LIB_FILES := $(call corner_libs,SS,$(PNR_VTS))
export FAST_LIB_FILES := $(call corner_libs,FF,$(PNR_VTS)) $(MACRO_FAST_LIB_FILES)
export THREADS SYNTH_EFFORT

export SYNTH_LIB_FILES := $(call corner_libs,SS,$(SYNTH_VTS))

# Synthesis leaves out the kit's thin cells, negative-edge, reset and latch
# cells, DFFHQx4 (no scan twin) and the scan flops, which are swapped in after
# the floorplan. Layout may size the scan flops but adds no clock gate.
export DONT_USE_CELLS     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
export PNR_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*

# Hold repair may also use the kit's delay cells, in RVT.
export HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

LOGS    := $(LEVEL_DIR)/logs
REPORTS := $(LEVEL_DIR)/reports

$(LEVEL_DIR) $(LOGS) $(REPORTS) $(LEVEL_DIR)/rtl:
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LEVEL_DIR)/rtl/tasu_pkg.sv: rtl/tasu_pkg.sv | $(LEVEL_DIR)/rtl
	sed -e 's/\(parameter int BLEND_LANES *= *\)[0-9]*/\1$(LANES)/' $< > $@
	grep -q 'BLEND_LANES *= *$(LANES);' $@

$(LEVEL_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILE) $(SDC_COMMON) $(SYNTH_SCRIPT) $(BLOCK_LIB_FILES) | $(LOGS) $(REPORTS)
	$(call run_synth,$(LOGS)/1_synth.log) || (tail -20 $(LOGS)/1_synth.log; false)
	@grep -h -A3 "^Cells\|cells" $(REPORTS)/1_synth.results.rpt | head -8

synth: $(LEVEL_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout_stage,NUMBER_NAME,PREVIOUS,SCRIPT)
define layout_stage
$(LEVEL_DIR)/$(1).odb: $(2) $(3) flow/load.tcl flow/report.tcl $(SDC_FILE) $(SDC_COMMON) \
                       flow/$(DESIGN_NAME).mk $(if $(GRADE),flow/$(CONSTRAINTS_NAME).mk)
	$$(call run_pnr,$(3),$(LOGS)/$(1).log) || (tail -20 $(LOGS)/$(1).log; false)
	@cat $(REPORTS)/$(1).summary.rpt
endef

$(eval $(call layout_stage,2_floorplan,$(LEVEL_DIR)/1_synth.v,flow/floorplan.tcl))
$(eval $(call layout_stage,3_scan,$(LEVEL_DIR)/2_floorplan.odb,flow/scan.tcl))
$(eval $(call layout_stage,4_pdn,$(LEVEL_DIR)/3_scan.odb,flow/pdn.tcl))
$(eval $(call layout_stage,5_place,$(LEVEL_DIR)/4_pdn.odb,flow/place.tcl))
$(eval $(call layout_stage,6_repair,$(LEVEL_DIR)/5_place.odb,flow/repair.tcl))
$(eval $(call layout_stage,7_detail,$(LEVEL_DIR)/6_repair.odb,flow/detail.tcl))
$(eval $(call layout_stage,8_cts,$(LEVEL_DIR)/7_detail.odb,flow/cts.tcl))
$(eval $(call layout_stage,9_groute,$(LEVEL_DIR)/8_cts.odb,flow/groute.tcl))
$(eval $(call layout_stage,10_droute,$(LEVEL_DIR)/9_groute.odb,flow/droute.tcl))
$(eval $(call layout_stage,11_eco,$(LEVEL_DIR)/10_droute.odb,flow/eco.tcl))

$(LEVEL_DIR)/2_floorplan.odb: $(PIN_SCRIPT)
$(LEVEL_DIR)/6_repair.odb: $(ELECTRICAL_REPAIR_TCL) $(LATE_SETUP_REPAIR_TCL)
$(LEVEL_DIR)/8_cts.odb: $(CLOCK_TREE_TCL) $(LATE_SETUP_REPAIR_TCL)
$(LEVEL_DIR)/9_groute.odb: $(LATE_SETUP_REPAIR_TCL)
$(LEVEL_DIR)/11_eco.odb: $(ROUTED_REPAIR_TCL)

# Each stage writes a DEF beside its database, and the last stage also writes
# the database, DEF and netlist of the level.
$(LEVEL_DIR)/%.def: $(LEVEL_DIR)/%.odb
	@test -f $@

ifeq ($(ECO),)
$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v: $(LEVEL_DIR)/11_eco.odb
	@test -f $@
endif

floorplan: $(LEVEL_DIR)/2_floorplan.odb
scan:      $(LEVEL_DIR)/3_scan.odb
pdn:       $(LEVEL_DIR)/4_pdn.odb
place:     $(LEVEL_DIR)/5_place.odb
repair:    $(LEVEL_DIR)/6_repair.odb
detail:    $(LEVEL_DIR)/7_detail.odb
cts:       $(LEVEL_DIR)/8_cts.odb
groute:    $(LEVEL_DIR)/9_groute.odb
droute:    $(LEVEL_DIR)/10_droute.odb
route:     $(LEVEL_DIR)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
KLAYOUT   ?= klayout
CELL_GDS  := $(foreach vt,$(PNR_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LEVEL_DIR)/final.def -rd cell_gds="$(CELL_GDS) $(MACRO_GDS)" \
	  -rd layer_map=$(LAYER_MAP) -rd out_file=$@ > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; false)
	@grep -h "^gds" $(LOGS)/gds.log

gds: $(LEVEL_DIR)/final.gds

# ----------------------------------------------------------------------------
# Picture and timing views
# ----------------------------------------------------------------------------
OPENROAD ?= openroad

IMAGE_STAGE ?= 7_detail

$(LEVEL_DIR)/$(DESIGN_NAME).png: $(LEVEL_DIR)/$(IMAGE_STAGE).def flow/image.tcl
	IMAGE_STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/image.tcl > $(LOGS)/image.log 2>&1

image: $(LEVEL_DIR)/$(DESIGN_NAME).png

VIEW_CORNERS := SS TT FF

# Libraries of one corner: the kit's cells and the level's blocks, whose
# views carry the corner in their names.
view_macro_libs = $(subst .SS.lib,.$(1).lib,$(MACRO_LIB_FILES))
view_libs       = $(call corner_libs,$(1),$(PNR_VTS)) $(call view_macro_libs,$(1))
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_LIBS_$(corner) = $$(call view_libs,$(corner))))

# A view counts an input's driving cell into each of its arcs, so the
# constraints of both levels leave their drivers out while views are written.
VIEW_SDC := $(SDC_FILE)

ifeq ($(LEVEL),top)
$(foreach corner,$(VIEW_CORNERS),$(eval $(LEVEL_DIR)/views/$(DESIGN_NAME).$(corner).lib: $(call view_macro_libs,$(corner))))
endif

# $(call view_rule,FOLDER,HOOK) writes the views of one corner into FOLDER.
# Release 1.0's views were written with the layout tool's default timing of
# gate inputs, and those of release 1.1 with the hook that times them one by
# one, as the sign-off does. The released top's flow reads the slice's views
# of release 1.0, so that it rebuilds unchanged. The metal-only change and the
# grade write theirs with the hook.
define view_rule
$(LEVEL_DIR)/$(1)/$(DESIGN_NAME).%.lib: $(LEVEL_DIR)/final.odb flow/views.tcl flow/load.tcl $(VIEW_SDC) $(SDC_COMMON) $(2)
	@mkdir -p $(LEVEL_DIR)/$(1)
	@echo "views at $$* in $(LEVEL_DIR)/$(1)"
	@VIEW_CORNER=$$* VIEW_DIR=$(LEVEL_DIR)/$(1) VIEW_TIMING_TCL=$(2) LIB_FILES="$$(call corner_libs,$$*,$(PNR_VTS))" \
	  MACRO_LIB_FILES="$$(call view_macro_libs,$$*)" SDC_FILE=$(VIEW_SDC) \
	  $$(call run_pnr,flow/views.tcl,$(LOGS)/$(1)_$$*.log) || (tail -20 $(LOGS)/$(1)_$$*.log; false)

# The abstract comes from the same run as the slow view.
$(LEVEL_DIR)/$(1)/$(DESIGN_NAME).lef: $(LEVEL_DIR)/$(1)/$(DESIGN_NAME).SS.lib
	@test -f $$@
endef

ifeq ($(ECO)$(GRADE),)
$(eval $(call view_rule,views,))
$(eval $(call view_rule,views_1_1,$(VIEW_TIMING_TCL)))
else
$(eval $(call view_rule,views,$(VIEW_TIMING_TCL)))
endif

views: $(foreach corner,$(VIEW_CORNERS),$(LEVEL_DIR)/views/$(DESIGN_NAME).$(corner).lib) $(LEVEL_DIR)/views/$(DESIGN_NAME).lef

views-1.1: $(foreach corner,$(VIEW_CORNERS),$(LEVEL_DIR)/views_1_1/$(DESIGN_NAME).$(corner).lib) \
           $(LEVEL_DIR)/views_1_1/$(DESIGN_NAME).lef

$(ARRAY_VIEWS)/fakeregfile_128x64.SS.lib $(ARRAY_VIEWS)/fakeregfile_128x64.TT.lib \
$(ARRAY_VIEWS)/fakeregfile_128x64.FF.lib &: flow/array_views.py
	python3 flow/array_views.py --kit-lib $(LIB_DIR) --array $(LIB_DIR)/fakeregfile_128x64.lib --out $(ARRAY_VIEWS)

# The top's synthesis reads the views of the slice of its grade.
ifeq ($(GRADE),)
build/slice/views/% build/slice/views_1_1/%:
	@$(MAKE) --no-print-directory LEVEL=slice $@
else
$(SLICE_DIR)/views/%:
	@$(MAKE) --no-print-directory LEVEL=slice GRADE=$(GRADE) $@
endif

# ----------------------------------------------------------------------------
# Metal-only change of the released top
# ----------------------------------------------------------------------------
# The patched sources are synthesized as the top was. The difference between
# the two netlists is mapped onto the released top's spare cells, whose pins
# are connected on its routed database, and only the nets whose pins change
# are routed again.
ECO_COPIED := rtl/*.sv models/*.sv model/*.py tb/*.sv tests/*.py tests/*.sv tests/cases/*

ifneq ($(ECO),)
ECO_SOURCE  := $(LEVEL_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))

$(ECO_SOURCE)/copied: $(ECO_PATCHES) scripts/eco_source.sh $(wildcard $(ECO_COPIED))
	scripts/eco_source.sh $(ECO)
	@touch $@

$(filter $(ECO_SOURCE)/%,$(RTL_FILES)): $(ECO_SOURCE)/copied
	@test -f $@

build/top/%:
	@$(MAKE) --no-print-directory LEVEL=top $@

ECO_LIBS := $(call corner_libs,SS,$(PNR_VTS))

$(LEVEL_DIR)/eco_patch.tcl: build/top/1_synth.v $(LEVEL_DIR)/1_synth.v build/top/final.v build/top/final.def \
                            flow/eco_patch.py
	python3 flow/eco_patch.py --released build/top/1_synth.v --patched $(LEVEL_DIR)/1_synth.v \
	  --layout build/top/final.v --def build/top/final.def --liberty "$(ECO_LIBS)" --constant scan_en=0 \
	  --net-prefix $(ECO)_ --out $@ --report $(REPORTS)/eco_patch.rpt

$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v $(LEVEL_DIR)/final.spef &: \
    build/top/final.odb build/top/final.spef $(LEVEL_DIR)/eco_patch.tcl flow/eco_change.tcl flow/load.tcl \
    flow/report.tcl $(SDC_FILE)
	ECO_START=build/top/final.odb ECO_START_SPEF=build/top/final.spef ECO_PATCH=$(LEVEL_DIR)/eco_patch.tcl \
	  $(call run_pnr,flow/eco_change.tcl,$(LOGS)/12_eco.log) || (tail -20 $(LOGS)/12_eco.log; false)
	@cat $(REPORTS)/12_released.summary.rpt $(REPORTS)/12_eco.summary.rpt

eco-source: $(ECO_SOURCE)/copied
eco-patch:  $(LEVEL_DIR)/eco_patch.tcl

.PHONY: eco-source eco-patch
endif

# ----------------------------------------------------------------------------
# Sources of a grade
# ----------------------------------------------------------------------------
# A grade is built from a copy of the released sources with the patches of
# the metal-only changes that it takes in, each level in its own folder.
ifneq ($(GRADE),)
GRADE_ECO     := eco1
GRADE_SOURCE  := $(LEVEL_DIR)/src
GRADE_PATCHES := $(sort $(wildcard eco/$(GRADE_ECO)_*.patch))

$(GRADE_SOURCE)/copied: $(GRADE_PATCHES) scripts/eco_source.sh $(wildcard $(ECO_COPIED))
	ECO_SOURCE_DIR=$(GRADE_SOURCE) scripts/eco_source.sh $(GRADE_ECO)
	@touch $@

$(filter $(GRADE_SOURCE)/%,$(RTL_FILES)): $(GRADE_SOURCE)/copied
	@test -f $@

grade-source: $(GRADE_SOURCE)/copied

.PHONY: grade-source
endif

.PHONY: synth floorplan scan pdn place repair detail cts groute droute route gds image views views-1.1

endif

# ============================================================================
# Equivalence
# ============================================================================
# make equiv-LEVEL proves the last netlist of the level equal to the RTL, and
# make equiv-LEVEL-fault shows that a copy with one gate changed fails. Neither
# runs a stage of the flow.

EQUIV_TARGETS       := $(foreach level,$(LEVELS),equiv-$(level) equiv-$(level)-fault)
GRADE_EQUIV_TARGETS := $(foreach level,$(GRADE_LEVELS),equiv-$(level) equiv-$(level)-fault)

.PHONY: $(EQUIV_TARGETS) $(GRADE_EQUIV_TARGETS) equiv equiv-fault

$(EQUIV_TARGETS):
	@$(MAKE) --no-print-directory LEVEL=$(word 2,$(subst -, ,$@)) $(if $(filter %-fault,$@),equiv-fault,equiv)

$(GRADE_EQUIV_TARGETS):
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(subst _, ,$(word 2,$(subst -, ,$@)))) \
	  GRADE=$(lastword $(subst _, ,$(word 2,$(subst -, ,$@)))) $(if $(filter %-fault,$@),equiv-fault,equiv)

ifneq ($(LEVEL),)
equiv:
	@$(call run_equiv,)

equiv-fault:
	@$(call run_equiv,--fault)
endif

# ============================================================================
# Tests, hand-off and sign-off
# ============================================================================
# make test checks the model, the vectors and the RTL. make handoff builds
# both levels to GDS with their views, and the metal-only change of the top,
# and gathers what integration takes of the current release in build/handoff,
# with a MANIFEST of its files. make handoff-1.0 gathers release 1.0 (the
# released top) in build/handoff_1_0, and make handoff-1500 the 1.50 GHz
# grade of the current release in build/handoff_1500. make checks runs the
# project's own checks of the netlists, layouts and views of every release
# and grade. make signoff does all of that and runs the sign-off command on
# the slice, the released top, the changed top and both levels of the grade.

RELEASE     := 1.1
RELEASE_ECO := eco1

.PHONY: test handoff handoff-1.0 handoff-1500 handoff-folder checks signoff

test:
	scripts/test.sh

handoff:
	@$(MAKE) --no-print-directory route-slice gds-slice views-slice views-1.1-slice image-slice
	@$(MAKE) --no-print-directory route-top gds-top image-top views-top
	@$(MAKE) --no-print-directory LEVEL=top ECO=$(RELEASE_ECO) route gds image views
	@$(MAKE) --no-print-directory LEVEL=top ECO=$(RELEASE_ECO) HANDOFF=build/handoff RELEASE=$(RELEASE) handoff-folder

handoff-1.0:
	@$(MAKE) --no-print-directory route-slice gds-slice views-slice image-slice
	@$(MAKE) --no-print-directory route-top gds-top image-top views-top
	@$(MAKE) --no-print-directory LEVEL=top HANDOFF=build/handoff_1_0 RELEASE=1.0 handoff-folder

handoff-1500:
	@$(MAKE) --no-print-directory route-slice_1500 gds-slice_1500 views-slice_1500 image-slice_1500
	@$(MAKE) --no-print-directory route-top_1500 gds-top_1500 image-top_1500 views-top_1500
	@$(MAKE) --no-print-directory LEVEL=top GRADE=1500 HANDOFF=build/handoff_1500 RELEASE=1.2 handoff-folder

ifeq ($(LEVEL),top)
HANDOFF ?= build/handoff
ifneq ($(GRADE),)
SLICE_VIEWS := $(SLICE_DIR)/views
else
SLICE_VIEWS := $(if $(filter 1.0,$(RELEASE)),build/slice/views,build/slice/views_1_1)
endif

# Each file of the folder as FILE:SOURCE
HANDOFF_FILES := \
  top/tasu_top.gds:$(LEVEL_DIR)/final.gds \
  top/tasu_top.lef:$(LEVEL_DIR)/views/tasu_top.lef \
  $(foreach corner,$(VIEW_CORNERS),top/tasu_top.$(corner).lib:$(LEVEL_DIR)/views/tasu_top.$(corner).lib) \
  top/tasu_top.v:$(LEVEL_DIR)/final.v \
  top/tasu_top.spef:$(LEVEL_DIR)/final.spef \
  top/tasu_top.func.sdc:$(LEVEL_DIR)/handoff/tasu_top.func.sdc \
  top/tasu_top.shift.sdc:$(LEVEL_DIR)/handoff/tasu_top.shift.sdc \
  slice/tasu_slice.gds:$(SLICE_DIR)/final.gds \
  slice/tasu_slice.lef:$(SLICE_VIEWS)/tasu_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),slice/tasu_slice.$(corner).lib:$(SLICE_VIEWS)/tasu_slice.$(corner).lib) \
  slice/tasu_slice.v:$(SLICE_DIR)/final.v \
  slice/tasu_slice.spef:$(SLICE_DIR)/final.spef \
  pin_alignment.rpt:$(LEVEL_DIR)/handoff/pin_alignment.rpt

handoff_file   = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

# The constraints are read in the session of their own mode.
$(LEVEL_DIR)/handoff/$(DESIGN_NAME).%.sdc: $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef constraints/$(CONSTRAINTS_NAME).%.sdc \
                                            $(SDC_COMMON) flow/handoff.tcl flow/load.tcl
	@mkdir -p $(@D)
	@HANDOFF_MODE=$* HANDOFF_SDC=$@ SDC_FILE=constraints/$(CONSTRAINTS_NAME).$*.sdc \
	  $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_$*.log) || (tail -20 $(LOGS)/handoff_$*.log; false)

$(LEVEL_DIR)/handoff/pin_alignment.rpt: $(LEVEL_DIR)/final.odb flow/handoff_pins.tcl flow/load.tcl
	@mkdir -p $(@D)
	@HANDOFF_PINS=$@ $(call run_pnr,flow/handoff_pins.tcl,$(LOGS)/handoff_pins.log) || (tail -20 $(LOGS)/handoff_pins.log; false)

handoff-folder: $(foreach entry,$(HANDOFF_FILES),$(call handoff_source,$(entry))) flow/handoff_manifest.tcl
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/top $(HANDOFF)/slice
	@$(foreach entry,$(HANDOFF_FILES),cp $(call handoff_source,$(entry)) $(HANDOFF)/$(call handoff_file,$(entry)) &&) true
	@tclsh flow/handoff_manifest.tcl $(HANDOFF) $(LEVEL_DIR)/final.v $(RELEASE) $(GRADE)
endif

checks: handoff handoff-1.0 handoff-1500
	@$(MAKE) --no-print-directory own-checks

# The own checks of the built levels, which run no stage of the flow.
own-checks:
	scripts/layout_checks.sh
	scripts/eco_checks.sh $(RELEASE_ECO)
	scripts/grade_checks.sh 1500

# The runs write their figures to runs/signoff.csv, which is committed with
# the run records. A top's run needs a passed run of its slice, so each top
# starts once its slice's run has passed, and the own checks run beside them
# all; each run has a pinned number of threads. A top's run at 4 threads was
# seen at about 18 GB (its main process 9 to 10 GB and three timing sessions
# of 3 GB), and three of them beside the own checks ran out of the machine's
# 48 GB, so the released top and the changed top take turns on one lock file:
# at most two tops run at once. A failed check or run stops none
# of the others (a top whose slice failed does not start); make signoff fails
# if any failed.
SLICE_SIGNOFFS := tasu_slice tasu_slice_1500
TOP_SIGNOFFS   := tasu_top tasu_top_$(RELEASE_ECO) tasu_top_1500
SLICE_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES   ?= 4

.PHONY: own-checks signoff-runs $(addprefix signoff-,$(SLICE_SIGNOFFS) $(TOP_SIGNOFFS))

signoff: handoff handoff-1.0 handoff-1500
	$(MAKE) --no-print-directory -k -j 6 --output-sync=target signoff-runs

signoff-runs: own-checks $(addprefix signoff-,$(SLICE_SIGNOFFS) $(TOP_SIGNOFFS))

signoff-tasu_top signoff-tasu_top_$(RELEASE_ECO): signoff-tasu_slice
signoff-tasu_top_1500: signoff-tasu_slice_1500

$(addprefix signoff-,$(SLICE_SIGNOFFS)): signoff-%:
	signoff run signoff/$*.toml -j $(SLICE_SIGNOFF_CORES) --record

signoff-tasu_top_1500:
	signoff run signoff/tasu_top_1500.toml -j $(TOP_SIGNOFF_CORES) --record

signoff-tasu_top signoff-tasu_top_$(RELEASE_ECO): signoff-%:
	@mkdir -p build/signoff
	flock build/signoff/released_tops.lock signoff run signoff/$*.toml -j $(TOP_SIGNOFF_CORES) --record

# ============================================================================
# Idle power
# ============================================================================
# make idle-power runs the workload on copies of both final netlists, writes
# the activity of its load and idle windows, and compares the standard-cell
# power of the two windows at TT. It runs no stage of the flow.

POWER_THREADS ?= 4

.PHONY: idle-power

idle-power:
	THREADS=$(POWER_THREADS) tools/power_sim.sh
	scripts/idle_power.tcl

# ============================================================================
# Unit sizes
# ============================================================================
# make unit-sizes synthesizes each level flat, with its units kept apart and
# with the flat netlist grouped by unit, and reports cells, area and registers
# by unit. It runs no stage of the flow. The top reads copies of the slice and
# array views that the first run makes, so that a rebuild of build/ cannot
# change them between runs; delete UNIT_SIZES_DIR to take new ones.

UNIT_SIZES_DIR     ?= build/unit_sizes
UNIT_SIZES_THREADS ?= 4
UNIT_HIERARCHIES   ?= flat kept grouped

.PHONY: unit-sizes unit-sizes-level

unit-sizes:
	@$(MAKE) --no-print-directory LEVEL=slice unit-sizes-level
	@$(MAKE) --no-print-directory LEVEL=top unit-sizes-level

ifneq ($(LEVEL),)
UNIT_VIEWS := $(UNIT_SIZES_DIR)/views

unit-sizes-level:
	@mkdir -p $(UNIT_SIZES_DIR)/$(LEVEL) $(UNIT_VIEWS)
	@$(foreach lib,$(BLOCK_LIB_FILES),test -f $(UNIT_VIEWS)/$(notdir $(lib)) || cp $(lib) $(UNIT_VIEWS)/ &&) true
	@for hierarchy in $(UNIT_HIERARCHIES); do \
	  log=$(UNIT_SIZES_DIR)/$(LEVEL)/$$hierarchy.log; \
	  THREADS=$(UNIT_SIZES_THREADS) UNIT_HIERARCHY=$$hierarchy UNIT_LEVEL_DIR=$(UNIT_SIZES_DIR)/$(LEVEL) \
	    BLOCK_LIB_FILES="$(addprefix $(UNIT_VIEWS)/,$(notdir $(BLOCK_LIB_FILES)))" \
	    $(SYNTH) tools/unit_sizes.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  cat $(UNIT_SIZES_DIR)/$(LEVEL)/$$hierarchy/units.rpt; echo; \
	done
endif
