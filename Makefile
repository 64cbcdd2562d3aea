# ============================================================================
# Makefile : synthesis and layout stages of each level
# ============================================================================
# make STAGE-LEVEL runs one stage and those before it that are out of date,
# for example make place-slice or make synth-top. LANES=1 builds the slice
# with one blend lane from a copy of the package, in its own folder.

include tools/tools.mk

LEVELS := slice top
STAGES := synth floorplan scan pdn place repair detail cts groute droute route gds image views

.PHONY: all help $(foreach level,$(LEVELS),$(addsuffix -$(level),$(STAGES)))

all: handoff

help:
	@echo "targets: STAGE-LEVEL, STAGE in $(STAGES), LEVEL in $(LEVELS)"
	@echo "         test, handoff, checks, signoff, equiv-LEVEL, equiv-LEVEL-fault"

$(addsuffix -slice,$(STAGES)):
	@$(MAKE) --no-print-directory LEVEL=slice $(@:-slice=)

$(addsuffix -top,$(STAGES)):
	@$(MAKE) --no-print-directory LEVEL=top $(@:-top=)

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
export DESIGN_NAME := tasu_$(LEVEL)
include flow/$(DESIGN_NAME).mk

ifneq ($(LANES),)
export LEVEL_DIR := build/$(LEVEL)_lanes$(LANES)
else
export LEVEL_DIR := build/$(LEVEL)
endif

DESIGN_JSON := designs/$(DESIGN_NAME).json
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

export SDC_FILE       := constraints/$(DESIGN_NAME).func.sdc
export SHIFT_SDC_FILE := constraints/$(DESIGN_NAME).shift.sdc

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

$(LEVEL_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(BLOCK_LIB_FILES) | $(LOGS) $(REPORTS)
	$(call run_synth,$(LOGS)/1_synth.log) || (tail -20 $(LOGS)/1_synth.log; false)
	@grep -h -A3 "^Cells\|cells" $(REPORTS)/1_synth.results.rpt | head -8

synth: $(LEVEL_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout_stage,NUMBER_NAME,PREVIOUS,SCRIPT)
define layout_stage
$(LEVEL_DIR)/$(1).odb: $(2) $(3) flow/load.tcl flow/report.tcl $(SDC_FILE) flow/$(DESIGN_NAME).mk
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

$(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.v: $(LEVEL_DIR)/11_eco.odb
	@test -f $@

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

# A view counts an input's driving cell into each of its arcs. The slice's
# constraints leave their drivers out while views are written, and the top's
# views read a copy of its constraints without them.
ifeq ($(LEVEL),top)
VIEW_SDC := $(LEVEL_DIR)/views/$(DESIGN_NAME).views.sdc

$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	@sed '/^ *set_driving_cell /d' $< > $@
	@! grep -q '^ *set_driving_cell' $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(LEVEL_DIR)/views/$(DESIGN_NAME).$(corner).lib: $(VIEW_SDC) $(call view_macro_libs,$(corner))))
else
VIEW_SDC := $(SDC_FILE)
endif

$(LEVEL_DIR)/views/$(DESIGN_NAME).%.lib: $(LEVEL_DIR)/final.odb flow/views.tcl flow/load.tcl
	@mkdir -p $(LEVEL_DIR)/views
	@echo "views at $*"
	@VIEW_CORNER=$* LIB_FILES="$(call corner_libs,$*,$(PNR_VTS))" MACRO_LIB_FILES="$(call view_macro_libs,$*)" \
	  SDC_FILE=$(VIEW_SDC) $(call run_pnr,flow/views.tcl,$(LOGS)/views_$*.log) || (tail -20 $(LOGS)/views_$*.log; false)

# The abstract comes from the same run as the slow view.
$(LEVEL_DIR)/views/$(DESIGN_NAME).lef: $(LEVEL_DIR)/views/$(DESIGN_NAME).SS.lib
	@test -f $@

views: $(foreach corner,$(VIEW_CORNERS),$(LEVEL_DIR)/views/$(DESIGN_NAME).$(corner).lib) $(LEVEL_DIR)/views/$(DESIGN_NAME).lef

$(ARRAY_VIEWS)/fakeregfile_128x64.SS.lib $(ARRAY_VIEWS)/fakeregfile_128x64.TT.lib \
$(ARRAY_VIEWS)/fakeregfile_128x64.FF.lib &: flow/array_views.py
	python3 flow/array_views.py --kit-lib $(LIB_DIR) --array $(LIB_DIR)/fakeregfile_128x64.lib --out $(ARRAY_VIEWS)

# The top's synthesis reads the slice's views.
build/slice/views/%:
	@$(MAKE) --no-print-directory LEVEL=slice $@

.PHONY: synth floorplan scan pdn place repair detail cts groute droute route gds image views

endif

# ============================================================================
# Equivalence
# ============================================================================
# make equiv-LEVEL proves the last netlist of the level equal to the RTL, and
# make equiv-LEVEL-fault shows that a copy with one gate changed fails. Neither
# runs a stage of the flow.

EQUIV_TARGETS := $(foreach level,$(LEVELS),equiv-$(level) equiv-$(level)-fault)

.PHONY: $(EQUIV_TARGETS) equiv equiv-fault

$(EQUIV_TARGETS):
	@$(MAKE) --no-print-directory LEVEL=$(word 2,$(subst -, ,$@)) $(if $(filter %-fault,$@),equiv-fault,equiv)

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
# both levels to GDS with their views and gathers what integration takes in
# build/handoff, with a MANIFEST of its files. make checks runs the project's
# own checks of the netlists, layouts and views. make signoff does all of
# that and runs the sign-off command on the slice and then on the top.

.PHONY: test handoff handoff-folder checks signoff

test:
	scripts/test.sh

handoff:
	@$(MAKE) --no-print-directory route-slice gds-slice views-slice image-slice
	@$(MAKE) --no-print-directory route-top gds-top image-top views-top
	@$(MAKE) --no-print-directory LEVEL=top handoff-folder

ifeq ($(LEVEL),top)
HANDOFF := build/handoff

# Each file of the folder as FILE:SOURCE
HANDOFF_FILES := \
  top/tasu_top.gds:$(LEVEL_DIR)/final.gds \
  top/tasu_top.lef:$(LEVEL_DIR)/views/tasu_top.lef \
  $(foreach corner,$(VIEW_CORNERS),top/tasu_top.$(corner).lib:$(LEVEL_DIR)/views/tasu_top.$(corner).lib) \
  top/tasu_top.v:$(LEVEL_DIR)/final.v \
  top/tasu_top.spef:$(LEVEL_DIR)/final.spef \
  top/tasu_top.func.sdc:$(LEVEL_DIR)/handoff/tasu_top.func.sdc \
  top/tasu_top.shift.sdc:$(LEVEL_DIR)/handoff/tasu_top.shift.sdc \
  slice/tasu_slice.gds:build/slice/final.gds \
  slice/tasu_slice.lef:build/slice/views/tasu_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),slice/tasu_slice.$(corner).lib:build/slice/views/tasu_slice.$(corner).lib) \
  slice/tasu_slice.v:build/slice/final.v \
  slice/tasu_slice.spef:build/slice/final.spef \
  pin_alignment.rpt:$(LEVEL_DIR)/handoff/pin_alignment.rpt

handoff_file   = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

# The constraints are read in the session of their own mode.
$(LEVEL_DIR)/handoff/$(DESIGN_NAME).%.sdc: $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef constraints/$(DESIGN_NAME).%.sdc \
                                            flow/handoff.tcl flow/load.tcl
	@mkdir -p $(@D)
	@HANDOFF_MODE=$* HANDOFF_SDC=$@ SDC_FILE=constraints/$(DESIGN_NAME).$*.sdc \
	  $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_$*.log) || (tail -20 $(LOGS)/handoff_$*.log; false)

$(LEVEL_DIR)/handoff/pin_alignment.rpt: $(LEVEL_DIR)/final.odb flow/handoff_pins.tcl flow/load.tcl
	@mkdir -p $(@D)
	@HANDOFF_PINS=$@ $(call run_pnr,flow/handoff_pins.tcl,$(LOGS)/handoff_pins.log) || (tail -20 $(LOGS)/handoff_pins.log; false)

handoff-folder: $(foreach entry,$(HANDOFF_FILES),$(call handoff_source,$(entry))) flow/handoff_manifest.tcl
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/top $(HANDOFF)/slice
	@$(foreach entry,$(HANDOFF_FILES),cp $(call handoff_source,$(entry)) $(HANDOFF)/$(call handoff_file,$(entry)) &&) true
	@tclsh flow/handoff_manifest.tcl $(HANDOFF) $(LEVEL_DIR)/final.v
endif

checks: handoff
	scripts/layout_checks.sh

# The runs write their figures to runs/signoff.csv, which is committed with
# the run records.
SIGNOFF_CORES ?= 8

signoff: checks
	signoff run signoff/tasu_slice.toml -j $(SIGNOFF_CORES) --record
	signoff run signoff/tasu_top.toml -j $(SIGNOFF_CORES) --record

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
