# SYNTHESIS, PLACE AND ROUTE, SIMULATION, EQUIVALENCE
THREADS := 7

SYNTH    ?= gatesyn
PNR      ?= laypnr
OPENROAD ?= openroad
KLAYOUT  ?= klayout
SIM      ?= poppy
EQCHECK  ?= eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Vt flavours, the first giving the units of time and load.
VT_TAGS := RVT LVT SLVT
lib_files = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call lib_files,SS)
LIBS_TT := $(call lib_files,TT)
LIBS_FF := $(call lib_files,FF)
SRAM_LIB := $(LIB_DIR)/fakeram7_64x256.lib
SRAM_LEF := $(LEF_DIR)/fakeram7_64x256.lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of synthesis: the platform's congested ones, scan and
# gate cells (placed by hand or swapped in later), flops without a scan twin
# and every SLVT flop.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* \
            DFFHQN*_ASAP7_75t_SL

SYNTH_EFFORT ?= medium

# synth_run TOP,OUT_DIR,SDC,FILE_LIST,BLACKBOXES,KEEP,EXTRA_LIBS,EXTRA_LEFS
synth_run = env THREADS=$(THREADS) \
  SYNTH_LIBS="$(LIBS_SS) $(7) $(SRAM_LIB)" SYNTH_DONT_USE="$(DONT_USE)" \
  TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(8)" \
  SYNTH_BLACKBOX="$(5)" SYNTH_KEEP="$(6)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DEFINES="$(RTL_DEFINES)" \
  $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# The router's own commands and options, which the flow scripts call.
PNR_HOOKS := tools/pnr_hooks.tcl

# pnr_run SCRIPT,LOG
pnr_command = $(PNR) -threads $(THREADS) -exit -no_init $(1)
pnr_run = $(call pnr_command,$(1)) > $(2) 2>&1

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with its inputs one level below. The scan
# outputs leave the reference, and scan_en is held at 0. The synthesis
# stages name the partition without defining it, so each stage gets the
# black box's ports from the reference, or eqcheck reads no stage.
EQ_JOB := tools/eqcheck/ucid.yaml

# eq_run DIR,NETLIST,STAGES,RTL_FILES[,SCAN_KEPT]
# A netlist from synthesis still has the RTL's scan outputs, tied low, and
# the reference keeps them when SCAN_KEPT is given.
eq_run = rm -rf $(1) && mkdir -p $(1)/in && \
  $(SYNTH) ref --top $(TOP_CELL) --blackbox $(PSF_CELL) --threads $(THREADS) $(foreach name,$(RTL_DEFINES),-D $(name)) \
    $(foreach lib,$(LIBS_SS) $(SRAM_LIB),--lib $(lib)) $(if $(5),,--remove-port scan_out) \
    --findings $(1)/in/ref.found -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 && \
  cp $(2) $(1)/in/net.v && cp -r $(3) $(1)/in/stages && \
  for stage in $(1)/in/stages/*.v; do cat $(1)/in/ref.v.boxes >> $$stage; done && \
  sed 's|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $(SRAM_LIB),'$(lib)'))|' \
    $(EQ_JOB) | sed 's|@TOP@|$(TOP_CELL)|' > $(1)/job.yaml && \
  cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1
comma := ,
space := $(subst ,, )
