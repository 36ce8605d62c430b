# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
ifeq ($(origin LIBS_SS),undefined)
include tools/tools.mk
endif

PYTHON      ?= python3
TCLSH       ?= tclsh
BUILD       ?= build
OWN_THREADS ?= 3

# BLOCK
# The block is the one flow/flow.mk chose by VARIANT. Release 1.0 keeps the
# folder and design file it had before the derivative.
ifndef TOP_CELL
$(error scripts/own.mk takes its block from flow/flow.mk, which must be included first)
endif
ifeq ($(VARIANT),ucid)
OWN_DIR    ?= $(BUILD)/own
OWN_DESIGN ?= design.json
else
OWN_DIR    ?= $(BUILD)/$(TOP_LEVEL)_own
OWN_DESIGN ?= designs/$(TOP_LEVEL).json
endif
# A patched variant's checks read its patched copy of the RTL and bench.
OWN_BENCH  ?= $(if $(PATCH_NAME),$(PATCH_SRC)/tb/ucid_tb.sv,tb/ucid_tb.sv)
OWN_TOP_CELL = $(TOP_CELL)
OWN_PSF_CELL = $(PSF_CELL)
OWN_DEFINES  = $(RTL_DEFINES)

include tools/checks.mk

own_sim_options = --sim "$(OWN_SIM)" --sim-library "$(OWN_SIM_LIBRARY)" --sim-top "$(OWN_SIM_TOP)"
own_cell_options = --top-cell $(OWN_TOP_CELL) --psf-cell $(OWN_PSF_CELL)

# INPUTS
# The final netlists, layouts and parasitics once the flow has written them,
# the placed ones before. Each can be set on the command line.
final_or = $(firstword $(wildcard $(BUILD)/$(1)/final/final.$(2)) $(3))
OWN_TOP_NETLIST ?= $(call final_or,$(TOP_LEVEL),v,$(BUILD)/$(TOP_LEVEL)/place/placed.v)
OWN_PSF_NETLIST ?= $(call final_or,$(PSF_LEVEL),v,$(BUILD)/$(PSF_LEVEL)/place/placed.v)
OWN_TOP_DEF     ?= $(call final_or,$(TOP_LEVEL),def,$(BUILD)/$(TOP_LEVEL)/place/placed.def)
OWN_PSF_DEF     ?= $(call final_or,$(PSF_LEVEL),def,$(BUILD)/$(PSF_LEVEL)/place/placed.def)
OWN_TOP_SPEF    ?= $(call final_or,$(TOP_LEVEL),spef,$(OWN_DIR)/parasitics/$(TOP_LEVEL).spef)
OWN_PSF_SPEF    ?= $(call final_or,$(PSF_LEVEL),spef,$(OWN_DIR)/parasitics/$(PSF_LEVEL).spef)
OWN_PSF_LEF     ?= $(PSF_VIEWS).lef
OWN_PSF_PATH    ?= u_polar.u_psf
OWN_SDC         ?= $(TOP_SDC)
OWN_ESTIMATED    = $(or $(strip $(if $(findstring $(OWN_DIR)/,$(OWN_TOP_SPEF)),$(TOP_LEVEL)) \
                     $(if $(findstring $(OWN_DIR)/,$(OWN_PSF_SPEF)),$(PSF_LEVEL))),0)

OWN_CELLS     = $(OWN_DIR)/cells.v
OWN_RTL       = $(RTL_FILES) macros/fakeram7_64x256.sv

.PHONY: own own-fails own-sram-clock own-sram-clock-fails own-floorplan own-scan own-reset own-flat own-slvt own-idle own-psf-share own-psf-exceptions own-sram \
        own-sram-fails own-scan-fails own-reset-fails own-flat-fails own-slvt-fails own-idle-fails \
        own-psf-share-fails own-psf-exceptions-fails own-idle-power-fails own-added-cells own-added-cells-fails \
        own-port-arrival own-port-arrival-fails

own: own-scan own-reset own-flat own-slvt own-idle own-psf-share own-psf-exceptions own-sram
own-fails: own-scan-fails own-reset-fails own-flat-fails own-slvt-fails own-idle-fails own-idle-power-fails \
           own-psf-share-fails own-psf-exceptions-fails own-sram-fails own-sram-clock-fails \
           own-added-cells-fails own-port-arrival-fails

# The bad cases test the checks, not a block, and are written for release
# 1.0's cells whatever VARIANT says.
OWN_FAILS = own-scan-fails own-reset-fails own-flat-fails own-slvt-fails own-idle-fails own-idle-power-fails \
            own-psf-share-fails own-psf-exceptions-fails own-sram-fails own-sram-clock-fails
$(OWN_FAILS): OWN_TOP_CELL = ucid_top
$(OWN_FAILS): OWN_PSF_CELL = ucid_psf
$(OWN_FAILS): OWN_DEFINES =
$(OWN_FAILS): OWN_DESIGN = design.json
$(OWN_FAILS): OWN_PSF_LEF = views/ucid_psf.lef

# CELL MODELS AND ESTIMATED PARASITICS
$(OWN_CELLS): scripts/own_cells.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/own_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

$(OWN_DIR)/parasitics/$(TOP_LEVEL).spef: $(OWN_TOP_DEF) scripts/own_parasitics.tcl
	@mkdir -p $(@D)
	@env LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(OWN_PSF_LEF)" LIBS="$(LIBS_SS) $(SRAM_LIB)" \
	  DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$@ \
	  $(OWN_OPENROAD) scripts/own_parasitics.tcl > $(@D)/$(TOP_LEVEL).log 2>&1 || { tail -5 $(@D)/$(TOP_LEVEL).log; exit 1; }

$(OWN_DIR)/parasitics/$(PSF_LEVEL).spef: $(OWN_PSF_DEF) scripts/own_parasitics.tcl
	@mkdir -p $(@D)
	@env LEFS="$(TECH_LEF) $(CELL_LEFS)" LIBS="$(LIBS_SS)" \
	  DEF=$< PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$@ \
	  $(OWN_OPENROAD) scripts/own_parasitics.tcl > $(@D)/$(PSF_LEVEL).log 2>&1 || { tail -5 $(@D)/$(PSF_LEVEL).log; exit 1; }

# fails_when NAME,COMMAND,REASON
# A bad case passes only when its check fails and prints the reason.
define fails_when
	@$(strip $(2)) > $(OWN_DIR)/$(1)-fails.log 2>&1; status=$$?; cat $(OWN_DIR)/$(1)-fails.log; \
	if [ $$status -eq 0 ]; then echo "$(1)-fails: FAIL, the check passed a bad case"; exit 1; fi; \
	if ! grep -qE '$(strip $(3))' $(OWN_DIR)/$(1)-fails.log; then \
	  echo "$(1)-fails: FAIL, the check failed for another reason"; exit 1; fi; \
	echo "$(1)-fails: PASS, the check failed on the bad case"
endef

# SCAN SHIFT
own-scan: $(OWN_CELLS)
	@$(PYTHON) scripts/own_scan.py --top $(OWN_TOP_NETLIST) --partition $(OWN_PSF_NETLIST) $(own_cell_options) \
	  --files macros/fakeram7_64x256.sv --cells $(OWN_CELLS) $(own_sim_options) --out $(OWN_DIR)/scan

own-scan-fails: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-scan,$(PYTHON) scripts/own_scan.py --top tests/own/scan/ucid_top.v $(own_cell_options) \
	  --cells $(OWN_CELLS) $(own_sim_options) --out $(OWN_DIR)/scan_fails,FAIL.*chains 1)

# RESET FROM X
own-reset: $(OWN_CELLS)
	@env OWN_SIM="$(OWN_SIM) $(subst {file},$(OWN_CELLS),$(OWN_SIM_LIBRARY))" OWN_SIM_TOP="$(OWN_SIM_TOP)" \
	  OWN_SIM_DEFINE="$(OWN_SIM_DEFINE)" OWN_DEFINES="$(OWN_DEFINES)" scripts/own_reset.sh $(OWN_DIR)/reset $(OWN_RTL)

own-reset-fails: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-reset,env OWN_SIM="$(OWN_SIM)" OWN_SIM_TOP="$(OWN_SIM_TOP)" \
	  scripts/own_reset.sh $(OWN_DIR)/reset_fails \
	  tests/own/reset/ucid_top.sv,unknown: s_desc_tready)

# FLAT TIMING
own_flat = env OWN_STA="$(OWN_STA)" OWN_LIBS_SS="$(LIBS_SS) $(SRAM_LIB)" OWN_LIBS_FF="$(LIBS_FF) $(SRAM_LIB)" \
  OWN_TOP_NETLIST=$(strip $(1)) OWN_PSF_NETLIST=$(strip $(2)) OWN_TOP_SPEF=$(strip $(3)) \
  OWN_PSF_SPEF=$(strip $(4)) OWN_SDC=$(strip $(5)) OWN_PSF_PATH=$(OWN_PSF_PATH) OWN_ESTIMATED="$(strip $(6))" \
  OWN_TOP_CELL=$(OWN_TOP_CELL) scripts/own_flat.sh $(strip $(7))

own-flat: $(OWN_TOP_SPEF) $(OWN_PSF_SPEF)
	@$(call own_flat,$(OWN_TOP_NETLIST),$(OWN_PSF_NETLIST),$(OWN_TOP_SPEF),$(OWN_PSF_SPEF),$(OWN_SDC),$(OWN_ESTIMATED),$(OWN_DIR)/flat)

own-flat-fails:
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-flat,$(call own_flat,tests/own/flat/ucid_top.v,tests/own/flat/ucid_psf.v,\
	  tests/own/flat/ucid_top.spef,tests/own/flat/ucid_psf.spef,tests/own/flat/ucid_func.sdc,0,$(OWN_DIR)/flat_fails),\
	  FAIL. worst setup -)

# SLVT SHARE
# The limit comes from the die's leakage budget in the requirements.
OWN_SLVT_LIMIT_PCT ?= 32

own-slvt:
	@$(PYTHON) scripts/own_slvt.py --limit-pct $(OWN_SLVT_LIMIT_PCT) $(OWN_TOP_NETLIST) $(OWN_PSF_NETLIST)

own-slvt-fails:
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-slvt,$(PYTHON) scripts/own_slvt.py --limit-pct $(OWN_SLVT_LIMIT_PCT) \
	  tests/own/slvt/ucid_top.v,FAIL. SLVT)

# PARTITION SHARE
own_psf_share = $(PYTHON) scripts/own_psf_share.py --top-def $(strip $(1)) --psf-def $(strip $(2)) \
  --top-netlist $(strip $(3)) --psf-netlist $(strip $(4)) $(own_cell_options) --lefs $(TECH_LEF) $(CELL_LEFS)

own-psf-share:
	@$(call own_psf_share,$(OWN_TOP_DEF),$(OWN_PSF_DEF),$(OWN_TOP_NETLIST),$(OWN_PSF_NETLIST))

own-psf-share-fails:
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-psf-share,$(call own_psf_share,tests/own/psf_share/ucid_top.def,\
	  tests/own/psf_share/ucid_psf.def,tests/own/flat/ucid_top.v,tests/own/flat/ucid_psf.v),\
	  cannot measure)

# PARTITION EXCEPTIONS
own-psf-exceptions:
	@$(TCLSH) scripts/own_psf_exceptions.tcl -cell $(OWN_PSF_CELL) $(OWN_PSF_LEF) $(wildcard constraints/*.sdc)

own-psf-exceptions-fails:
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-psf-exceptions,$(TCLSH) scripts/own_psf_exceptions.tcl -cell $(OWN_PSF_CELL) $(OWN_PSF_LEF) \
	  tests/own/exceptions/ucid_func.sdc tests/own/exceptions/ucid_psf_func.sdc,names unit_result)

# IDLE RATIO AND POWER
# The limit comes from the requirements: idle standard-cell power at most
# 15% of full load at TT. Release 1.3 must also recover power, so its
# standard cells may take at most 18.9 mW under load and no more than
# release 1.2's 1.45442 mW when idle (power_idle.log of own-idle in release
# 1.2's release run at d9f3294). The older levels have no power limit.
OWN_IDLE_LIMIT_PCT ?= 15
ifeq ($(VARIANT),ucid8b)
OWN_FULL_LOAD_MAX_MW ?= 18.9
OWN_IDLE_MAX_MW      ?= 1.45442
endif
own_idle = $(PYTHON) scripts/own_idle.py $(own_sim_options) --sim-activity "$(OWN_SIM_ACTIVITY)" \
  --sim-activity-from "$(OWN_SIM_ACTIVITY_FROM)" --sim-until "$(OWN_SIM_UNTIL)" \
  --sim-reached "$(OWN_SIM_REACHED)" --sim-define "$(OWN_SIM_DEFINE)" --defines "$(OWN_DEFINES)" \
  --sta "$(OWN_STA)" --cells $(OWN_CELLS) $(own_cell_options) \
  --rtl $(strip $(7)) --models $(strip $(8)) --bench $(strip $(9)) --sdc $(strip $(10)) \
  --libs "$(LIBS_TT) $(SRAM_LIB)" --psf-path $(OWN_PSF_PATH) \
  --limit-pct $(OWN_IDLE_LIMIT_PCT) --full-load-max-mw "$(OWN_FULL_LOAD_MAX_MW)" --idle-max-mw "$(OWN_IDLE_MAX_MW)" \
  --top-netlist $(strip $(1)) --psf-netlist $(strip $(2)) \
  --top-spef $(strip $(3)) --psf-spef $(strip $(4)) --estimated "$(strip $(5))" --out $(strip $(6))

own-idle: $(OWN_CELLS) $(OWN_TOP_SPEF) $(OWN_PSF_SPEF)
	@$(call own_idle,$(OWN_TOP_NETLIST),$(OWN_PSF_NETLIST),$(OWN_TOP_SPEF),$(OWN_PSF_SPEF),$(OWN_ESTIMATED),\
	  $(OWN_DIR)/idle,$(RTL_FILES),macros/fakeram7_64x256.sv,$(OWN_BENCH),$(OWN_SDC))

# The bad case is a small block that toggles more when idle than under load.
own-idle-fails: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-idle,$(call own_idle,tests/own/flat/ucid_top.v,tests/own/flat/ucid_psf.v,\
	  tests/own/flat/ucid_top.spef,tests/own/flat/ucid_psf.spef,0,$(OWN_DIR)/idle_fails,\
	  tests/own/flat/ucid_top.v tests/own/flat/ucid_psf.v,,tests/own/idle/ucid_tb.sv,tests/own/idle/ucid_func.sdc),\
	  FAIL. idle [0-9.]+% of full load)

# The same block against power limits below its own figures (0.0026 mW
# under load, 0.0069 mW idle), with the ratio limit above its 270% so that
# only the power limits can fail it.
own-idle-power-fails: OWN_IDLE_LIMIT_PCT = 300
own-idle-power-fails: OWN_FULL_LOAD_MAX_MW = 0.002
own-idle-power-fails: OWN_IDLE_MAX_MW = 0.005
own-idle-power-fails: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-idle-power,$(call own_idle,tests/own/flat/ucid_top.v,tests/own/flat/ucid_psf.v,\
	  tests/own/flat/ucid_top.spef,tests/own/flat/ucid_psf.spef,0,$(OWN_DIR)/idle_power_fails,\
	  tests/own/flat/ucid_top.v tests/own/flat/ucid_psf.v,,tests/own/idle/ucid_tb.sv,tests/own/idle/ucid_func.sdc),\
	  FAIL. full load standard-cell power)
	@grep -q 'FAIL, idle standard-cell power' $(OWN_DIR)/own-idle-power-fails.log || \
	  { echo "own-idle-power-fails: FAIL, the idle power limit let the bad case pass"; exit 1; }
	@! grep -q 'FAIL, idle [0-9.]*% of full load' $(OWN_DIR)/own-idle-power-fails.log || \
	  { echo "own-idle-power-fails: FAIL, the idle ratio failed too"; exit 1; }

# POWER BOUND
# An analysis beside own-idle, not a check: the full-load power after
# what-if changes of the top's cells with timing ignored
# (scripts/power_bound.tcl), on the inputs and busy-window activity that
# own-idle left. Run own-idle first.
OWN_IDLE_INPUTS = $(OWN_DIR)/idle/inputs
power-bound:
	@test -f $(OWN_DIR)/idle/busy_pins.saif || { echo "power-bound: run own-idle first"; exit 1; }
	env LIBS="$(LIBS_TT) $(SRAM_LIB)" TOP_CELL=$(TOP_CELL) TOP_NETLIST=$(OWN_IDLE_INPUTS)/top_netlist.v \
	  PSF_NETLIST=$(OWN_IDLE_INPUTS)/psf_netlist.v PSF_PATH=$(OWN_PSF_PATH) SDC=$(OWN_SDC) \
	  TOP_SPEF=$(OWN_IDLE_INPUTS)/top_spef.spef PSF_SPEF=$(OWN_IDLE_INPUTS)/psf_spef.spef \
	  SAIF=$(OWN_DIR)/idle/busy_pins.saif SCOPE=ucid_tb/dut \
	  $(OWN_STA) scripts/power_bound.tcl > $(OWN_DIR)/power_bound.log 2>&1 \
	  || { tail -5 $(OWN_DIR)/power_bound.log; exit 1; }
	grep '^BOUND\|^power-bound' $(OWN_DIR)/power_bound.log > $(OWN_DIR)/power_bound.txt
	@cat $(OWN_DIR)/power_bound.txt
.PHONY: power-bound

# PARTITION PIN SLACK, VIEW AGAINST FLAT
# An analysis, not a check: the setup slack at SS at each input pin of the
# partition, from its Liberty view as the top's flow times it and flat,
# compared by the pin's slew (scripts/partition_pin_slack.tcl and
# scripts/partition_pin_error.py). The threshold recovery's margin at the
# pins comes from it.
pin_slack = env LIBS="$(LIBS_SS) $(SRAM_LIB) $(if $(filter view,$(1)),$(PSF_VIEWS)_ss.lib)" \
  TOP_CELL=$(TOP_CELL) TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) SDC=$(OWN_SDC) \
  PSF_PATH=$(OWN_PSF_PATH) PSF_NETLIST=$(OWN_PSF_NETLIST) PSF_SPEF=$(OWN_PSF_SPEF) MODE=$(1) \
  OUT=$(OWN_DIR)/partition_pins/$(1).txt $(OWN_STA) scripts/partition_pin_slack.tcl \
  > $(OWN_DIR)/partition_pins/$(1).log 2>&1 || { tail -5 $(OWN_DIR)/partition_pins/$(1).log; exit 1; }
partition-pin-error: $(OWN_TOP_SPEF) $(OWN_PSF_SPEF)
	@mkdir -p $(OWN_DIR)/partition_pins
	@{ $(call pin_slack,view); } & view=$$!; status=0; \
	  { $(call pin_slack,flat); } || status=1; wait $$view || status=1; exit $$status
	@grep -h '^partition-pin-slack' $(OWN_DIR)/partition_pins/view.log $(OWN_DIR)/partition_pins/flat.log
	@$(PYTHON) scripts/partition_pin_error.py --view $(OWN_DIR)/partition_pins/view.txt \
	  --flat $(OWN_DIR)/partition_pins/flat.txt > $(OWN_DIR)/partition_pins/error.txt \
	  || { cat $(OWN_DIR)/partition_pins/error.txt; exit 1; }
	@cat $(OWN_DIR)/partition_pins/error.txt
.PHONY: partition-pin-error

# SRAM ENABLE RULE
# Every bench run on the RTL, with a probe bound to each SRAM macro. The bad
# case is the RTL with path 3's read enable held on, a mutant that sign-off's
# port-only bench cannot see.
own_sram = env OWN_SIM="$(OWN_SIM)" OWN_SIM_TOP="$(OWN_SIM_TOP)" OWN_SIM_LIBRARY="$(OWN_SIM_LIBRARY)" \
  OWN_SIM_DEFINE="$(OWN_SIM_DEFINE)" OWN_DEFINES="$(OWN_DEFINES)" OWN_DESIGN=$(OWN_DESIGN) OWN_BENCH=$(OWN_BENCH) \
  scripts/own_sram.sh $(strip $(1)) $(OWN_CELLS) $(strip $(2))

own-sram: $(OWN_CELLS)
	@$(call own_sram,$(OWN_DIR)/sram,$(OWN_RTL))

own-sram-fails: $(OWN_CELLS)
	@rm -rf $(OWN_DIR)/sram_fails && mkdir -p $(OWN_DIR)/sram_fails
	@cp -r rtl $(OWN_DIR)/sram_fails/ && patch -s -d $(OWN_DIR)/sram_fails -p1 < tests/own/sram/ucid_polar.patch
	$(call fails_when,own-sram,$(call own_sram,$(OWN_DIR)/sram_fails/runs,\
	  $(OWN_DIR)/sram_fails/rtl/*.sv macros/fakeram7_64x256.sv),\
	  path macros enabled together)

# SRAM CLOCK ADVANCE
# Every macro of the final layout leads its registers by at least the
# flow's minimum at FF (design review R9 and D1), from the final stage's
# report.
OWN_SRAM_MIN_PS ?= 40
own_sram_clock = $(PYTHON) scripts/own_sram_clock.py --report $(strip $(1)) --netlist $(strip $(2)) --min-ps $(OWN_SRAM_MIN_PS)

own-sram-clock:
	@$(call own_sram_clock,$(TOP_BUILD)/final/final_sram_clock.rpt,$(OWN_TOP_NETLIST))

own-sram-clock-fails:
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-sram-clock,$(call own_sram_clock,tests/own/sram_clock/final_sram_clock.rpt,\
	  tests/own/sram_clock/ucid8_top.v),FAIL. .*39.2 ps)

# FLOORPLAN AND PIN PLAN OF THE FINAL LAYOUT
# The placed layout's checks run again on the final DEF, fill left out.
own-floorplan:
	@mkdir -p $(OWN_DIR)
	@$(call check_floorplan,$(TOP_LEVEL),$(OWN_TOP_DEF),$(TOP_LEFS)) > $(OWN_DIR)/floorplan.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error)|rules failed' $(OWN_DIR)/floorplan.txt; exit $$status

# ADDED CELLS
# Cells that the layout adds after synthesis, by kind and by what they serve,
# from every stage database of both levels. With ADDED_CELLS_FROM set to
# another build folder and ADDED_CELLS_OUT to a folder of its own, a build
# that must not be written can be counted.
ADDED_CELLS_FROM ?= $(BUILD)
ADDED_CELLS_OUT  ?= $(BUILD)
# A functional ECO's top is counted on its base's stages and then its own.
added_cells_eco = $(if $(ECO_NAME),--eco-base $(ECO_BASE) --eco-name $(ECO_NAME))
added_cells = $(PYTHON) scripts/added_cells.py --build $(ADDED_CELLS_FROM) --level $(strip $(1)) \
  --work $(strip $(2)) --pnr "$(PNR)" --threads $(OWN_THREADS)

.PHONY: added-cells
added-cells:
	@for level in $(PSF_LEVEL) $(TOP_LEVEL); do \
	  eco=; [ $$level = $(TOP_LEVEL) ] && eco="$(added_cells_eco)"; \
	  mkdir -p $(ADDED_CELLS_OUT)/$$level/added_cells && \
	  $(call added_cells,$$level,$(ADDED_CELLS_OUT)/$$level/added_cells) $$eco \
	    > $(ADDED_CELLS_OUT)/$$level/added_cells.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(ADDED_CELLS_OUT)/$$level/added_cells.txt || tail -5 $(ADDED_CELLS_OUT)/$$level/added_cells.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ADDED CELLS AGAINST TARGETS
# Release 1.3's targets for its top: hold and delay cells, those of them on
# SRAM read data and on scan-in paths, and no SRAM clock cell on the
# core_clk root net. The older levels have no targets, and the check fails
# on them. OWN_ADDED_COUNT can name a saved count to judge instead.
ifeq ($(VARIANT),ucid8b)
OWN_HOLD_MAX      ?= 3000
OWN_SRAM_HOLD_MAX ?= 400
OWN_SCAN_HOLD_MAX ?= 800
endif
OWN_ADDED_COUNT ?=
own_added_cells = $(PYTHON) scripts/own_added_cells.py --count $(strip $(1)) --hold-max "$(OWN_HOLD_MAX)" \
  --sram-hold-max "$(OWN_SRAM_HOLD_MAX)" --scan-hold-max "$(OWN_SCAN_HOLD_MAX)"

own-added-cells:
ifeq ($(OWN_ADDED_COUNT),)
	@mkdir -p $(OWN_DIR)/added_cells
	@$(call added_cells,$(TOP_LEVEL),$(OWN_DIR)/added_cells) $(added_cells_eco) > $(OWN_DIR)/added_cells.txt 2>&1 \
	  || tail -5 $(OWN_DIR)/added_cells.txt
	@$(call own_added_cells,$(OWN_DIR)/added_cells.txt)
else
	@$(call own_added_cells,$(OWN_ADDED_COUNT))
endif

# The bad case is release 1.2's count from its release run, judged by
# release 1.3's targets whatever VARIANT says.
own-added-cells-fails: OWN_HOLD_MAX = 3000
own-added-cells-fails: OWN_SRAM_HOLD_MAX = 400
own-added-cells-fails: OWN_SCAN_HOLD_MAX = 800
own-added-cells-fails:
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-added-cells,$(call own_added_cells,tests/own/added_cells/ucid8_dtx_off.txt),\
	  FAIL. hold and delay cells on SRAM read data 4155)

# PORT REGISTER ARRIVAL
# The SoC's port budgets count from the mean core_clk arrival at the port
# registers, so a new layout of the top must keep it within 5 ps of release
# 1.2's at SS and at FF. Release 1.2's means come from scripts/clock_figures.tcl
# on the final DEF and SPEF of its release run at d9f3294, one corner a
# session as clock-figures runs it.
OWN_PORT_ARRIVAL_SS_PS     ?= 409.2
OWN_PORT_ARRIVAL_FF_PS     ?= 253.8
OWN_PORT_ARRIVAL_WITHIN_PS ?= 5
OWN_CLOCK_DIR ?= $(CLOCK_DIR)
own_port_arrival = $(PYTHON) scripts/own_port_arrival.py --ss $(strip $(1))/clock_ss.log --ff $(strip $(1))/clock_ff.log \
  --ss-ps $(OWN_PORT_ARRIVAL_SS_PS) --ff-ps $(OWN_PORT_ARRIVAL_FF_PS) --within-ps $(OWN_PORT_ARRIVAL_WITHIN_PS)

own-port-arrival:
	@$(call own_port_arrival,$(OWN_CLOCK_DIR))

# The bad case's figures are release 1.2's with the SS mean 6 ps late.
own-port-arrival-fails:
	@mkdir -p $(OWN_DIR)
	$(call fails_when,own-port-arrival,$(call own_port_arrival,tests/own/port_arrival),\
	  FAIL. ss mean core_clk arrival 415.2 ps)
