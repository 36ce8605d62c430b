# SETTINGS
# A stage is redone when the hash of its inputs' contents differs from the
# one in its stamp, whatever the files' dates.

FLOW_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

BUILD     ?= build
RTL_DIR   ?= rtl
# A patched copy is named before it exists, from the committed file names.
# The partition is always built from the committed files.
RTL_FILES  = $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.sv)))
PSF_RTL_FILES = $(sort $(wildcard rtl/*.sv))

# BLOCKS
# Release 1.0 (four paths) is the default. VARIANT=ucid8 builds the
# eight-path derivative from the same RTL under its own cell names, with its
# own settings, build folders and partition views.
VARIANT ?= ucid
ifeq ($(VARIANT),ucid)
PSF_LEVEL   := ucid_psf
TOP_LEVEL   := ucid
PSF_CELL    := ucid_psf
TOP_CELL    := ucid_top
RTL_DEFINES :=
VIEWS_DIR   := views
PSF_SETTINGS = flow/ucid_psf/settings.tcl
TOP_SETTINGS = flow/ucid/settings.tcl
HANDOFF_NAME := handoff
CLOCK_NAME  := clock
PICTURE     := doc/layout.png
else ifeq ($(VARIANT),ucid8)
PSF_LEVEL   := ucid8_psf
TOP_LEVEL   := ucid8
PSF_CELL    := ucid8_psf
TOP_CELL    := ucid8_top
RTL_DEFINES := UCID_EIGHT_PATHS
VIEWS_DIR   := views/ucid8
PSF_SETTINGS = flow/ucid_psf/settings.tcl flow/ucid8_psf/settings.tcl
TOP_SETTINGS = flow/ucid/settings.tcl flow/ucid8/settings.tcl
HANDOFF_NAME := ucid8_handoff
CLOCK_NAME  := ucid8_clock
PICTURE     := doc/layout_ucid8.png
else ifeq ($(VARIANT),ucid8_dtx_off)
# Release 1.2: the functional ECO dtx_off on release 1.1's routed top. Its
# sources are a patched copy in the build folder, and its layout is release
# 1.1's final top with the patch's cells added (flow/eco.mk).
PSF_LEVEL   := ucid8_psf
TOP_LEVEL   := ucid8_dtx_off
PSF_CELL    := ucid8_psf
TOP_CELL    := ucid8_top
RTL_DEFINES := UCID_EIGHT_PATHS
VIEWS_DIR   := views/ucid8
PSF_SETTINGS = flow/ucid_psf/settings.tcl flow/ucid8_psf/settings.tcl
TOP_SETTINGS = flow/ucid/settings.tcl flow/ucid8/settings.tcl flow/ucid8_dtx_off/settings.tcl
HANDOFF_NAME := ucid8_dtx_off_handoff
CLOCK_NAME  := ucid8_dtx_off_clock
PICTURE     := doc/layout_ucid8_dtx_off.png
ECO_NAME    := dtx_off
ECO_BASE    := ucid8
PATCH_NAME  := dtx_off
PATCH_CASES := ucid8
PATCH_SRC   := $(BUILD)/$(TOP_LEVEL)/src
ECO_SRC     := $(PATCH_SRC)
HANDOFF_BASE := ucid8
RTL_DIR     := $(PATCH_SRC)/rtl
else ifeq ($(VARIANT),ucid8b)
# Release 1.3: revision B of release 1.2's top, laid out again from the
# patched synthesis on release 1.1's partition, with its own stage scripts
# and the drop-in of release 1.2's views (flow/revision_b.mk).
PSF_LEVEL   := ucid8_psf
TOP_LEVEL   := ucid8b
PSF_CELL    := ucid8_psf
TOP_CELL    := ucid8_top
RTL_DEFINES := UCID_EIGHT_PATHS
VIEWS_DIR   := views/ucid8
PSF_SETTINGS = flow/ucid_psf/settings.tcl flow/ucid8_psf/settings.tcl
TOP_SETTINGS = flow/ucid/settings.tcl flow/ucid8/settings.tcl flow/ucid8b/settings.tcl
TOP_SCRIPTS := flow/ucid8b
TOP_FLOORPLAN_SCRIPTS := flow/ucid8b/floorplan.tcl
TOP_PLACE_SCRIPTS := flow/ucid8b/place.tcl flow/ucid8b/buffer_trees.tcl
TOP_CTS_SCRIPTS := flow/ucid8b/cts.tcl flow/ucid/sram_clock.tcl flow/ucid8b/scan_order.tcl flow/ucid8b/read_paths.tcl flow/ucid8b/insertion.tcl flow/common/port_registers.tcl
TOP_GRT_SCRIPT := flow/ucid8b/grt.tcl
TOP_ECO_SCRIPTS := flow/ucid8b/eco.tcl flow/ucid/sram_clock.tcl
TOP_FINAL_FROM := trim/trim.odb
TOP_FINAL_EXTRA := flow/ucid/sram_clock.tcl flow/ucid8b/final_reports.tcl
HANDOFF_NAME := ucid8b_handoff
CLOCK_NAME  := ucid8b_clock
PICTURE     := doc/layout_ucid8b.png
HANDOFF_BASE := ucid8_dtx_off
PATCH_NAME  := dtx_off
PATCH_CASES := ucid8
PATCH_SRC   := $(BUILD)/$(TOP_LEVEL)/src
RTL_DIR     := $(PATCH_SRC)/rtl
else
$(error VARIANT is ucid, ucid8, ucid8_dtx_off or ucid8b)
endif
TOP_SCRIPTS ?= flow/ucid
TOP_FLOORPLAN_SCRIPTS ?= flow/ucid/floorplan.tcl
TOP_PLACE_SCRIPTS ?= flow/ucid/place.tcl
TOP_CTS_SCRIPTS ?= flow/ucid/cts.tcl flow/ucid/sram_clock.tcl
TOP_GRT_SCRIPT ?= flow/common/grt.tcl
TOP_ECO_SCRIPTS ?= flow/ucid/eco.tcl flow/ucid/sram_clock.tcl
TOP_FINAL_FROM ?= eco/eco.odb
TOP_FINAL_EXTRA ?= flow/ucid/sram_clock.tcl flow/ucid/final_reports.tcl
PSF_SDC   := constraints/ucid_psf_func.sdc
TOP_SDC   := constraints/ucid_func.sdc
PSF_BUILD := $(BUILD)/$(PSF_LEVEL)
TOP_BUILD := $(BUILD)/$(TOP_LEVEL)
PSF_VIEWS  = $(VIEWS_DIR)/$(PSF_CELL)
STAMP     := sh flow/stamp.sh
LEFS       = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

# pnr_env LEVEL,NETLIST,START_DB,RESULTS,LIBS,EXTRA_LEFS,FAST_LIBS
pnr_env = env FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) LEVEL=$(1) NETLIST=$(2) \
  $(if $(3),START_DB=$(3)) RESULTS=$(4) LIBS="$(5)" LEFS="$(LEFS) $(6)" \
  $(if $(7),LIBS_FF="$(7)") $(if $(filter $(PSF_LEVEL),$(1)),TOP=$(PSF_CELL) SDC=$(PSF_SDC) SCRIPTS=flow/ucid_psf,TOP=$(TOP_CELL) SDC=$(TOP_SDC) SCRIPTS=$(TOP_SCRIPTS))

# A log that names an object the constraints could not find fails the stage.
sdc_clean = ! grep -E 'STA-0(363|366|367|368|369|471|472|473)|not found|does nothing' $(1)

# run_stage NAME,STAMP,INPUTS,COMMAND
define run_stage
	@mkdir -p $(dir $(2))
	@if $(STAMP) check $(2) -- $(3); then echo "$(1): up to date"; else \
	  echo "$(1): running" && start=$$(date +%s) && \
	  { $(4) ; } && $(STAMP) write $(2) -- $(3) && \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; fi
endef

.PHONY: FORCE psf-synth psf-floorplan psf-place psf-cts psf-grt psf-route psf-final psf-gds psf-views \
        synth floorplan place cts grt route final eco gds handoff picture equivalence early check-floorplan \
        check-floorplan-test flow-ci

# PARTITION
PSF_SYNTH_IN = $(PSF_RTL_FILES) $(PSF_SDC) tools/synth.tcl tools/tools.mk flow/flow.mk
$(PSF_BUILD)/synth/stamp: FORCE
	$(call run_stage,psf-synth,$@,$(PSF_SYNTH_IN),\
	  printf '%s\n' $(PSF_RTL_FILES) > $(@D)/files.f && \
	  ( $(call synth_run,$(PSF_CELL),$(@D),$(PSF_SDC),$(@D)/files.f,,,,) \
	    || { tail -20 $(@D)/synth.log; exit 1; } ))
psf-synth: $(PSF_BUILD)/synth/stamp

FLOORPLAN_SCRIPTS = flow/common/setup.tcl $(PNR_HOOKS) flow/common/tracks.tcl flow/common/pins.tcl flow/common/pin_plan.tcl \
  flow/common/taps.tcl flow/common/scan_swap.tcl
PLACE_SCRIPTS = flow/common/setup.tcl $(PNR_HOOKS) flow/common/place.tcl flow/common/scan_stitch.tcl \
  flow/common/checks.tcl

PSF_FLOORPLAN_IN = $(PSF_BUILD)/synth/synth.v $(PSF_SDC) $(FLOORPLAN_SCRIPTS) \
  $(PSF_SETTINGS) flow/ucid_psf/floorplan.tcl flow/ucid_psf/pdn.tcl
$(PSF_BUILD)/floorplan/stamp: $(PSF_BUILD)/synth/stamp FORCE
	$(call run_stage,psf-floorplan,$@,$(PSF_FLOORPLAN_IN),\
	  $(call pnr_env,$(PSF_LEVEL),$(PSF_BUILD)/synth/synth.v,,$(@D),$(LIBS_SS)) \
	  $(call pnr_run,flow/ucid_psf/floorplan.tcl,$(@D)/floorplan.log) \
	  || { tail -20 $(@D)/floorplan.log; exit 1; })
psf-floorplan: $(PSF_BUILD)/floorplan/stamp

PSF_PLACE_IN = $(PSF_BUILD)/floorplan/floorplan.odb $(PSF_SDC) $(PLACE_SCRIPTS) \
  $(PSF_SETTINGS) flow/ucid_psf/place.tcl
$(PSF_BUILD)/place/stamp: $(PSF_BUILD)/floorplan/stamp FORCE
	$(call run_stage,psf-place,$@,$(PSF_PLACE_IN),\
	  $(call pnr_env,$(PSF_LEVEL),,$(PSF_BUILD)/floorplan/floorplan.odb,$(@D),$(LIBS_SS)) \
	  $(call pnr_run,flow/ucid_psf/place.tcl,$(@D)/place.log) \
	  || { tail -20 $(@D)/place.log; exit 1; }; \
	  $(call sdc_clean,$(@D)/place.log))
psf-place: $(PSF_BUILD)/place/stamp

# PARTITION, CLOCK TREE TO GDS
# From the tree on, each stage times the slow and the fast corner together.
POST_PLACE_COMMON = flow/common/setup.tcl $(PNR_HOOKS) flow/common/reports.tcl
CTS_SCRIPTS = $(POST_PLACE_COMMON) flow/common/post_cts.tcl
GRT_SCRIPTS = $(POST_PLACE_COMMON) flow/common/grt.tcl
ROUTE_SCRIPTS = flow/common/setup.tcl $(PNR_HOOKS) flow/common/drt.tcl
FINAL_SCRIPTS = $(POST_PLACE_COMMON) flow/common/final.tcl

PSF_CTS_IN = $(PSF_BUILD)/place/placed.odb $(PSF_SDC) $(CTS_SCRIPTS) \
  $(PSF_SETTINGS) flow/ucid_psf/cts.tcl
$(PSF_BUILD)/cts/stamp: $(PSF_BUILD)/place/stamp FORCE
	$(call run_stage,psf-cts,$@,$(PSF_CTS_IN),\
	  $(call pnr_env,$(PSF_LEVEL),,$(PSF_BUILD)/place/placed.odb,$(@D),$(LIBS_SS),,$(LIBS_FF)) \
	  $(call pnr_run,flow/ucid_psf/cts.tcl,$(@D)/cts.log) \
	  || { tail -20 $(@D)/cts.log; exit 1; }; \
	  $(call sdc_clean,$(@D)/cts.log))
psf-cts: $(PSF_BUILD)/cts/stamp

PSF_GRT_IN = $(PSF_BUILD)/cts/cts.odb $(PSF_SDC) $(GRT_SCRIPTS) $(PSF_SETTINGS)
$(PSF_BUILD)/grt/stamp: $(PSF_BUILD)/cts/stamp FORCE
	$(call run_stage,psf-grt,$@,$(PSF_GRT_IN),\
	  $(call pnr_env,$(PSF_LEVEL),,$(PSF_BUILD)/cts/cts.odb,$(@D),$(LIBS_SS),,$(LIBS_FF)) \
	  $(call pnr_run,flow/common/grt.tcl,$(@D)/grt.log) \
	  || { tail -20 $(@D)/grt.log; exit 1; })
psf-grt: $(PSF_BUILD)/grt/stamp

PSF_ROUTE_IN = $(PSF_BUILD)/grt/grt.odb $(PSF_SDC) $(ROUTE_SCRIPTS) $(PSF_SETTINGS)
$(PSF_BUILD)/route/stamp: $(PSF_BUILD)/grt/stamp FORCE
	$(call run_stage,psf-route,$@,$(PSF_ROUTE_IN),\
	  $(call pnr_env,$(PSF_LEVEL),,$(PSF_BUILD)/grt/grt.odb,$(@D),$(LIBS_SS),,$(LIBS_FF)) \
	  $(call pnr_run,flow/common/drt.tcl,$(@D)/route.log) \
	  || { tail -20 $(@D)/route.log; exit 1; })
psf-route: $(PSF_BUILD)/route/stamp

PSF_FINAL_IN = $(PSF_BUILD)/route/routed.odb $(PSF_SDC) $(FINAL_SCRIPTS) $(PSF_SETTINGS)
$(PSF_BUILD)/final/stamp: $(PSF_BUILD)/route/stamp FORCE
	$(call run_stage,psf-final,$@,$(PSF_FINAL_IN),\
	  $(call pnr_env,$(PSF_LEVEL),,$(PSF_BUILD)/route/routed.odb,$(@D),$(LIBS_SS),,$(LIBS_FF)) \
	  $(call pnr_run,flow/common/final.tcl,$(@D)/final.log) \
	  || { tail -20 $(@D)/final.log; exit 1; })
psf-final: $(PSF_BUILD)/final/stamp

# GDS
# Cells and blocks are streamed from their own layouts, and an SRAM, which
# has none, stays an empty cell.
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_merge = $(KLAYOUT) -zz -rd def_file=$(1) -rd lefs="$(LEFS) $(3)" -rd gds="$(CELL_GDS) $(4)" \
  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(2) -r flow/common/gds.py

PSF_GDS_IN = $(PSF_BUILD)/final/final.def flow/common/gds.py
$(PSF_BUILD)/gds.stamp: $(PSF_BUILD)/final/stamp FORCE
	$(call run_stage,psf-gds,$@,$(PSF_GDS_IN),\
	  $(call gds_merge,$(PSF_BUILD)/final/final.def,$(PSF_BUILD)/final.gds,,) > $(PSF_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(PSF_BUILD)/gds.log; exit 1; })
psf-gds: $(PSF_BUILD)/gds.stamp

# PARTITION VIEWS
# The committed views are written from the routed partition without input
# drivers and carry a line that names their generator. The timing views come
# from OpenROAD, one corner a session, because the place and route tool's
# models were seen to add about 220 ps to the partition's clock-to-output
# arcs (runs record "Partition views").
# timing_view CELL,CORNER,LIBS,LEFS,BUILD,RESULTS
timing_view = env UCID_VIEWS=1 VIEW_CELL=$(1) CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(4)" LIBS="$(3)" \
  DEF=$(5)/final/final.def SPEF=$(5)/final/final.spef SDC=$(if $(filter $(PSF_CELL),$(1)),$(PSF_SDC),$(TOP_SDC)) \
  RESULTS=$(6) \
  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/common/views.tcl > $(6)/views_$(2).log 2>&1 \
  || { tail -20 $(6)/views_$(2).log; exit 1; }
psf_view = $(call timing_view,$(PSF_CELL),$(1),$(2),$(LEFS),$(PSF_BUILD),$(PSF_BUILD)/views/raw)
VIEW_NOTE = Generated by 'make psf-views' (flow/ucid_psf) from the routed partition.

PSF_VIEWS_IN = $(PSF_BUILD)/route/routed.odb $(PSF_BUILD)/final/final.def $(PSF_BUILD)/final/final.spef \
  $(PSF_SDC) flow/common/setup.tcl flow/common/abstract.tcl flow/common/views.tcl
$(PSF_BUILD)/views/stamp: $(PSF_BUILD)/final/stamp FORCE
	$(call run_stage,psf-views,$@,$(PSF_VIEWS_IN),\
	  mkdir -p $(@D)/raw && \
	  $(call pnr_env,$(PSF_LEVEL),,$(PSF_BUILD)/route/routed.odb,$(@D)/raw,$(LIBS_SS)) VIEW_CELL=$(PSF_CELL) \
	  $(call pnr_run,flow/common/abstract.tcl,$(@D)/abstract.log) \
	  || { tail -20 $(@D)/abstract.log; exit 1; }; \
	  $(call psf_view,ss,$(LIBS_SS)) && $(call psf_view,tt,$(LIBS_TT)) && $(call psf_view,ff,$(LIBS_FF)) && \
	  { echo "# $(VIEW_NOTE)"; grep -v 'generated-by' $(@D)/raw/$(PSF_CELL).lef; } > $(@D)/$(PSF_CELL).lef && \
	  for corner in ss tt ff; do \
	    { echo "/* $(VIEW_NOTE) */"; grep -v 'generated-by' $(@D)/raw/$(PSF_CELL)_$$corner.lib; } > $(@D)/$(PSF_CELL)_$$corner.lib; \
	  done && \
	  mkdir -p $(VIEWS_DIR) && cp $(@D)/$(PSF_CELL).lef $(@D)/$(PSF_CELL)_ss.lib $(@D)/$(PSF_CELL)_tt.lib $(@D)/$(PSF_CELL)_ff.lib $(VIEWS_DIR)/)
psf-views: $(PSF_BUILD)/views/stamp

# TOP SYNTHESIS
# The partition is a black box timed by its committed slow view.
TOP_SYNTH_IN = $(RTL_FILES) $(TOP_SDC) $(PSF_VIEWS)_ss.lib tools/synth.tcl tools/tools.mk flow/flow.mk
$(TOP_BUILD)/synth/stamp: FORCE
	$(call run_stage,synth,$@,$(TOP_SYNTH_IN),\
	  printf '%s\n' $(RTL_FILES) > $(@D)/files.f && \
	  ( $(call synth_run,$(TOP_CELL),$(@D),$(TOP_SDC),$(@D)/files.f,$(PSF_CELL),,$(PSF_VIEWS)_ss.lib,$(PSF_VIEWS).lef) \
	    || { tail -20 $(@D)/synth.log; exit 1; } ))
synth: $(TOP_BUILD)/synth/stamp

# CELLS BY UNIT
# For the count alone, the top is synthesized again with every unit kept as
# a module.
UNIT_MODULES = ucid_in ucid_comb ucid_buf ucid_rm ucid_pctl ucid_path ucid_prune ucid_corr ucid_polar_chan \
  ucid_dec ucid_out ucid_apb
.PHONY: cells-by-unit
cells-by-unit: $(TOP_BUILD)/synth/stamp
	@mkdir -p $(TOP_BUILD)/units
	@$(call synth_run,$(TOP_CELL),$(TOP_BUILD)/units,$(TOP_SDC),$(TOP_BUILD)/synth/files.f,$(PSF_CELL),$(UNIT_MODULES),$(PSF_VIEWS)_ss.lib,$(PSF_VIEWS).lef) \
	  || { tail -20 $(TOP_BUILD)/units/synth.log; exit 1; }
	@grep -E '^=== |^ +[0-9]+ +[0-9.]+ cells$$' $(TOP_BUILD)/units/cells_by_unit.txt

# TOP FLOORPLAN AND PLACEMENT
TOP_LEFS = $(PSF_VIEWS).lef
TOP_LIBS = $(LIBS_SS) $(SRAM_LIB) $(PSF_VIEWS)_ss.lib

TOP_FLOORPLAN_IN = $(TOP_BUILD)/synth/synth.v $(TOP_SDC) $(FLOORPLAN_SCRIPTS) $(TOP_LEFS) \
  $(PSF_VIEWS)_ss.lib $(TOP_SETTINGS) $(TOP_FLOORPLAN_SCRIPTS) flow/ucid/macros.tcl flow/ucid/pdn.tcl
$(TOP_BUILD)/floorplan/stamp: $(TOP_BUILD)/synth/stamp FORCE
	$(call run_stage,floorplan,$@,$(TOP_FLOORPLAN_IN),\
	  $(call pnr_env,$(TOP_LEVEL),$(TOP_BUILD)/synth/synth.v,,$(@D),$(TOP_LIBS),$(TOP_LEFS)) \
	  $(call pnr_run,$(firstword $(TOP_FLOORPLAN_SCRIPTS)),$(@D)/floorplan.log) \
	  || { tail -20 $(@D)/floorplan.log; exit 1; })
floorplan: $(TOP_BUILD)/floorplan/stamp

TOP_PLACE_IN = $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_SDC) $(PLACE_SCRIPTS) \
  $(TOP_SETTINGS) $(TOP_PLACE_SCRIPTS)
$(TOP_BUILD)/place/stamp: $(TOP_BUILD)/floorplan/stamp FORCE
	$(call run_stage,place,$@,$(TOP_PLACE_IN),\
	  $(call pnr_env,$(TOP_LEVEL),,$(TOP_BUILD)/floorplan/floorplan.odb,$(@D),$(TOP_LIBS),$(TOP_LEFS)) \
	  $(call pnr_run,$(firstword $(TOP_PLACE_SCRIPTS)),$(@D)/place.log) \
	  || { tail -20 $(@D)/place.log; exit 1; }; \
	  $(call sdc_clean,$(@D)/place.log))
place: $(TOP_BUILD)/place/stamp

# TOP, CLOCK TREE TO GDS
TOP_LIBS_FF = $(LIBS_FF) $(SRAM_LIB) $(PSF_VIEWS)_ff.lib

TOP_CTS_IN = $(TOP_BUILD)/place/placed.odb $(TOP_SDC) $(PSF_VIEWS)_ff.lib $(CTS_SCRIPTS) \
  $(TOP_SETTINGS) $(TOP_CTS_SCRIPTS)
$(TOP_BUILD)/cts/stamp: $(TOP_BUILD)/place/stamp FORCE
	$(call run_stage,cts,$@,$(TOP_CTS_IN),\
	  $(call pnr_env,$(TOP_LEVEL),,$(TOP_BUILD)/place/placed.odb,$(@D),$(TOP_LIBS),$(TOP_LEFS),$(TOP_LIBS_FF)) \
	  $(call pnr_run,$(firstword $(TOP_CTS_SCRIPTS)),$(@D)/cts.log) \
	  || { tail -20 $(@D)/cts.log; exit 1; }; \
	  $(call sdc_clean,$(@D)/cts.log))
cts: $(TOP_BUILD)/cts/stamp

TOP_GRT_IN = $(TOP_BUILD)/cts/cts.odb $(TOP_SDC) $(POST_PLACE_COMMON) $(TOP_GRT_SCRIPT) $(TOP_SETTINGS)
$(TOP_BUILD)/grt/stamp: $(TOP_BUILD)/cts/stamp FORCE
	$(call run_stage,grt,$@,$(TOP_GRT_IN),\
	  $(call pnr_env,$(TOP_LEVEL),,$(TOP_BUILD)/cts/cts.odb,$(@D),$(TOP_LIBS),$(TOP_LEFS),$(TOP_LIBS_FF)) \
	  $(call pnr_run,$(TOP_GRT_SCRIPT),$(@D)/grt.log) \
	  || { tail -20 $(@D)/grt.log; exit 1; })
grt: $(TOP_BUILD)/grt/stamp

TOP_ROUTE_IN = $(TOP_BUILD)/grt/grt.odb $(TOP_SDC) $(ROUTE_SCRIPTS) $(TOP_SETTINGS)
$(TOP_BUILD)/route/stamp: $(TOP_BUILD)/grt/stamp FORCE
	$(call run_stage,route,$@,$(TOP_ROUTE_IN),\
	  $(call pnr_env,$(TOP_LEVEL),,$(TOP_BUILD)/grt/grt.odb,$(@D),$(TOP_LIBS),$(TOP_LEFS),$(TOP_LIBS_FF)) \
	  $(call pnr_run,flow/common/drt.tcl,$(@D)/route.log) \
	  || { tail -20 $(@D)/route.log; exit 1; })
route: $(TOP_BUILD)/route/stamp

# The last misses are mended on the routed database by a scripted ECO. A
# functional ECO's variant has a stage of its own in its place (flow/eco.mk).
ifdef PATCH_NAME
include flow/patch.mk
endif
ifndef ECO_NAME
TOP_ECO_IN = $(TOP_BUILD)/route/routed.odb $(TOP_SDC) flow/common/setup.tcl $(PNR_HOOKS) \
  $(TOP_SETTINGS) $(TOP_ECO_SCRIPTS)
$(TOP_BUILD)/eco/stamp: $(TOP_BUILD)/route/stamp FORCE
	$(call run_stage,eco,$@,$(TOP_ECO_IN),\
	  $(call pnr_env,$(TOP_LEVEL),,$(TOP_BUILD)/route/routed.odb,$(@D),$(TOP_LIBS),$(TOP_LEFS),$(TOP_LIBS_FF)) \
	  $(call pnr_run,$(firstword $(TOP_ECO_SCRIPTS)),$(@D)/eco.log) \
	  || { tail -20 $(@D)/eco.log; exit 1; })
eco: $(TOP_BUILD)/eco/stamp
else
include flow/eco.mk
endif
ifeq ($(VARIANT),ucid8b)
include flow/revision_b.mk
endif

TOP_FINAL_IN = $(TOP_BUILD)/$(TOP_FINAL_FROM) $(TOP_SDC) $(FINAL_SCRIPTS) $(TOP_SETTINGS) $(TOP_FINAL_EXTRA)
$(TOP_BUILD)/final/stamp: $(TOP_BUILD)/$(dir $(TOP_FINAL_FROM))stamp FORCE
	$(call run_stage,final,$@,$(TOP_FINAL_IN),\
	  $(call pnr_env,$(TOP_LEVEL),,$(TOP_BUILD)/$(TOP_FINAL_FROM),$(@D),$(TOP_LIBS),$(TOP_LEFS),$(TOP_LIBS_FF)) \
	  $(call pnr_run,flow/common/final.tcl,$(@D)/final.log) \
	  || { tail -20 $(@D)/final.log; exit 1; })
final: $(TOP_BUILD)/final/stamp

# The partition's own layout goes into the top's GDS.
TOP_GDS_IN = $(TOP_BUILD)/final/final.def $(PSF_BUILD)/final.gds $(TOP_LEFS) flow/common/gds.py
$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final/stamp $(PSF_BUILD)/gds.stamp FORCE
	$(call run_stage,gds,$@,$(TOP_GDS_IN),\
	  $(call gds_merge,$(TOP_BUILD)/final/final.def,$(TOP_BUILD)/final.gds,$(TOP_LEFS),$(PSF_BUILD)/final.gds) \
	  > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; })
gds: $(TOP_BUILD)/gds.stamp

# HAND-OFF VIEWS
# What the SoC takes: the GDS, an abstract, timing at SS and FF written one
# corner a session from constraints without input drivers, the final
# netlist and parasitics, and both modes' constraints as plain SDC.
HANDOFF := $(BUILD)/$(HANDOFF_NAME)
TOP_VIEW_LEFS = $(LEFS) $(TOP_LEFS)
write_mode_sdc = env PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(TOP_VIEW_LEFS)" LIBS="$(TOP_LIBS)" \
  DEF=$(TOP_BUILD)/final/final.def SDC=constraints/ucid_$(1).sdc SDC_OUT=$(HANDOFF)/$(TOP_CELL)_$(1).sdc \
  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/common/views.tcl > $(HANDOFF)/raw/sdc_$(1).log 2>&1 \
  || { tail -20 $(HANDOFF)/raw/sdc_$(1).log; exit 1; }

HANDOFF_IN = $(TOP_BUILD)/$(TOP_FINAL_FROM) $(TOP_BUILD)/final/final.def $(TOP_BUILD)/final/final.spef \
  $(TOP_BUILD)/final/final.v $(TOP_BUILD)/final.gds $(TOP_SDC) constraints/ucid_shift.sdc \
  $(TOP_LEFS) $(PSF_VIEWS)_ss.lib $(PSF_VIEWS)_ff.lib flow/common/setup.tcl flow/common/abstract.tcl \
  flow/common/views.tcl $(PSF_BUILD)/final/final.v $(PSF_BUILD)/final/final.spef tools/tools.mk

# The partition's netlist and parasitics go beside the top's, a file each,
# since a SPEF file holds one design.
HANDOFF_VIEWS = $(foreach view,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc,$(TOP_CELL)$(view)) \
  $(PSF_CELL).v $(PSF_CELL).spef
check_views = { missing=; for view in $(HANDOFF_VIEWS); do [ -s $(1)/$$view ] || missing="$$missing $$view"; done; \
  [ -z "$$missing" ] || { echo "handoff: missing or empty in $(1):$$missing"; exit 1; }; }

$(HANDOFF)/stamp: $(TOP_BUILD)/gds.stamp FORCE
	$(call run_stage,handoff,$@,$(HANDOFF_IN),\
	  mkdir -p $(@D)/raw && \
	  $(call pnr_env,$(TOP_LEVEL),,$(TOP_BUILD)/$(TOP_FINAL_FROM),$(@D),$(TOP_LIBS),$(TOP_LEFS)) VIEW_CELL=$(TOP_CELL) \
	  $(call pnr_run,flow/common/abstract.tcl,$(@D)/raw/abstract.log) \
	  || { tail -20 $(@D)/raw/abstract.log; exit 1; }; \
	  $(call timing_view,$(TOP_CELL),ss,$(TOP_LIBS),$(TOP_VIEW_LEFS),$(TOP_BUILD),$(@D)) && \
	  $(call timing_view,$(TOP_CELL),ff,$(TOP_LIBS_FF),$(TOP_VIEW_LEFS),$(TOP_BUILD),$(@D)) && \
	  $(call write_mode_sdc,func) && $(call write_mode_sdc,shift) && \
	  cp $(TOP_BUILD)/final.gds $(@D)/$(TOP_CELL).gds && cp $(TOP_BUILD)/final/final.v $(@D)/$(TOP_CELL).v && \
	  cp $(TOP_BUILD)/final/final.spef $(@D)/$(TOP_CELL).spef && cp $(PSF_BUILD)/final/final.v $(@D)/$(PSF_CELL).v && \
	  cp $(PSF_BUILD)/final/final.spef $(@D)/$(PSF_CELL).spef && $(call check_views,$(@D)))
handoff: $(HANDOFF)/stamp

# HAND-OFF VIEWS AGAINST THE BASE'S
# A level that replaces another in the SoC (HANDOFF_BASE) keeps its
# abstract, which must equal the base's, and the Liberty arcs and pin loads
# that differ are listed with their figures.
ifdef HANDOFF_BASE
BASE_HANDOFF := $(BUILD)/$(HANDOFF_BASE)_handoff
.PHONY: handoff-compare
handoff-compare: $(HANDOFF)/stamp
	$(MAKE) VARIANT=$(HANDOFF_BASE) handoff
	@grep -v generated-by $(BASE_HANDOFF)/$(TOP_CELL).lef > $(HANDOFF)/base.lef
	@grep -v generated-by $(HANDOFF)/$(TOP_CELL).lef > $(HANDOFF)/$(TOP_LEVEL).lef
	@if cmp -s $(HANDOFF)/base.lef $(HANDOFF)/$(TOP_LEVEL).lef; then echo "handoff-compare: PASS, the abstract equals $(HANDOFF_BASE)'s"; \
	  else echo "handoff-compare: FAIL, the abstract differs from $(HANDOFF_BASE)'s"; exit 1; fi
	@for corner in ss ff; do \
	  $(PYTHON) scripts/lib_compare.py --before $(BASE_HANDOFF)/$(TOP_CELL)_$$corner.lib \
	    --after $(HANDOFF)/$(TOP_CELL)_$$corner.lib > $(HANDOFF)/lib_compare_$$corner.txt || exit 1; \
	  echo "handoff-compare: $$corner: $$(tail -1 $(HANDOFF)/lib_compare_$$corner.txt)"; \
	done
endif

# Insertion delays and port register skew of the final top, one corner a
# session, with the ports undriven as for the Liberty views.
CLOCK_DIR := $(BUILD)/$(CLOCK_NAME)
clock_figures = env UCID_VIEWS=1 LEFS="$(TOP_VIEW_LEFS)" LIBS="$(2)" CORNER=$(1) SDC=$(TOP_SDC) \
  DEF=$(TOP_BUILD)/final/final.def SPEF=$(TOP_BUILD)/final/final.spef \
  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_figures.tcl > $(CLOCK_DIR)/clock_$(1).log 2>&1 \
  || { tail -20 $(CLOCK_DIR)/clock_$(1).log; exit 1; }
.PHONY: clock-figures
clock-figures: $(TOP_BUILD)/final/stamp
	@mkdir -p $(CLOCK_DIR)
	@$(call clock_figures,ss,$(TOP_LIBS))
	@$(call clock_figures,ff,$(TOP_LIBS_FF))
	@grep -h '^FIGURE' $(CLOCK_DIR)/clock_ss.log $(CLOCK_DIR)/clock_ff.log

# LAYOUT PICTURE
picture: $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/final/stamp
	$(KLAYOUT) -zz -rd gds=$(TOP_BUILD)/final.gds -rd def_file=$(TOP_BUILD)/final/final.def \
	  -rd lefs="$(LEFS) $(TOP_LEFS)" -rd width=800 -rd out=$(PICTURE) \
	  $(if $(ECO_NAME),-rd marked=$(TOP_BUILD)/eco/eco_added.txt) -r flow/common/picture.py

# SUPPLY SOURCES
# Sign-off's bump points of both levels, from the M9 straps of the placed
# top and the partition's place on them.
.PHONY: power-sources
power-sources: $(TOP_BUILD)/place/stamp
	$(PYTHON) scripts/power_sources.py --def $(TOP_BUILD)/place/placed.def --partition-lef $(PSF_VIEWS).lef \
	  --partition-cell $(PSF_CELL) --top-config signoff/$(TOP_LEVEL).toml --partition-config signoff/$(PSF_LEVEL).toml

# EQUIVALENCE OF THE PLACED TOP
EQ_IN = $(TOP_BUILD)/place/placed_noscan.v $(RTL_FILES) $(EQ_JOB) tools/tools.mk
$(TOP_BUILD)/equivalence.stamp: $(TOP_BUILD)/place/stamp FORCE
	$(call run_stage,equivalence,$@,$(EQ_IN),\
	  ( $(call eq_run,$(TOP_BUILD)/equivalence,$(TOP_BUILD)/place/placed_noscan.v,$(TOP_BUILD)/synth/stages,$(RTL_FILES)) ) \
	  || { tail -20 $(TOP_BUILD)/equivalence/*.log; exit 1; })
equivalence: $(TOP_BUILD)/equivalence.stamp

# FLOORPLAN CHECK
check_floorplan = env FLOW_DIR=flow LEVEL=$(1) DEF=$(2) LEFS="$(LEFS) $(3)" SETTINGS=flow/$(1)/settings.tcl \
  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
check-floorplan: $(PSF_BUILD)/place/stamp $(TOP_BUILD)/place/stamp
	@$(call check_floorplan,$(PSF_LEVEL),$(PSF_BUILD)/place/placed.def,) > $(PSF_BUILD)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error)|rules failed' $(PSF_BUILD)/check_floorplan.txt; exit $$status
	@$(call check_floorplan,$(TOP_LEVEL),$(TOP_BUILD)/place/placed.def,$(TOP_LEFS)) > $(TOP_BUILD)/check_floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error)|rules failed' $(TOP_BUILD)/check_floorplan.txt; exit $$status

# The check must fail on a placed top with a turned SRAM and a pin on the
# wrong edge, and, where the level has a pin plan, on a pin out of its range.
check-floorplan-test: $(TOP_BUILD)/place/stamp
	@env LEFS="$(LEFS) $(TOP_LEFS)" DEF=$(TOP_BUILD)/place/placed.def BAD_DEF=$(TOP_BUILD)/check_floorplan_bad.def \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan_bad.tcl > $(TOP_BUILD)/check_floorplan_bad.log 2>&1
	@if $(call check_floorplan,$(TOP_LEVEL),$(TOP_BUILD)/check_floorplan_bad.def,$(TOP_LEFS)) \
	    > $(TOP_BUILD)/check_floorplan_bad.txt 2>&1; then \
	  echo "check-floorplan-test: the check passed a bad floorplan"; exit 1; fi
	@grep -q '^FAIL  path SRAM pairs face' $(TOP_BUILD)/check_floorplan_bad.txt && \
	  grep -q '^FAIL  pins on their edges' $(TOP_BUILD)/check_floorplan_bad.txt && \
	  $(if $(filter ucid8 ucid8b,$(VARIANT)),grep -q "^FAIL  pins in the plan's .*s_llr_tdata\[5\] at 11" $(TOP_BUILD)/check_floorplan_bad.txt && )\
	  grep '^FAIL' $(TOP_BUILD)/check_floorplan_bad.txt && echo "check-floorplan-test: caught every fault"

# EARLY SIGN-OFF
# Constraints and taps of both levels on their placed layouts.
early: $(PSF_BUILD)/place/stamp $(TOP_BUILD)/place/stamp
	signoff run -j $(THREADS) signoff/$(PSF_LEVEL).toml --early $(PSF_BUILD)/place/placed.def
	signoff run -j $(THREADS) signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/place/placed.def

# CI
# The top through global placement on the committed partition views, its
# equivalence to the RTL, early sign-off of both levels and the floorplan
# check with its own test.
flow-ci: place equivalence early check-floorplan check-floorplan-test

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(FLOW_GOAL)
