# FUNCTIONAL ECO
# Included by flow/flow.mk for a variant that names ECO_NAME and ECO_BASE,
# after flow/patch.mk has made its patched sources. The ECO stage takes the
# base's routed top database, adds the cones that the patch changed and
# writes the variant's eco.odb, from which the common final stage, GDS and
# hand-off views follow.

ECO_BASE_BUILD := $(BUILD)/$(ECO_BASE)

# CONES
# The registers that the patch adds or changes, their fan-in cones in the
# patched synthesis and the gates of the base's layout that they reuse.
ECO_DIR := $(TOP_BUILD)/eco
ECO_START_DB := $(ECO_BASE_BUILD)/eco/eco.odb
ECO_START_NETLIST := $(ECO_BASE_BUILD)/final/final.v
ECO_SETTINGS := flow/$(TOP_LEVEL)/settings.tcl
eco_setting = $(shell sed -n 's/^set $(1) //p' $(ECO_SETTINGS))

# The patched synthesis names some unchanged registers after another kind
# of flop than release 1.1's did, so they take the layout's names first,
# and sign-off's equivalence pairs every register by name.
ECO_CONES_IN = $(TOP_BUILD)/synth/synth.v $(ECO_START_NETLIST) scripts/eco_register_names.py scripts/eco_cones.py \
  $(ECO_SETTINGS) $(TOP_LEFS)
$(ECO_DIR)/cones.stamp: $(TOP_BUILD)/synth/stamp base-final FORCE
	$(call run_stage,$(ECO_NAME)-cones,$@,$(ECO_CONES_IN),\
	  $(PYTHON) scripts/eco_register_names.py --layout $(ECO_START_NETLIST) --synth $(TOP_BUILD)/synth/synth.v \
	    --out $(ECO_DIR)/synth.v > $(ECO_DIR)/names.log && \
	  $(PYTHON) scripts/eco_cones.py --old $(ECO_START_NETLIST) --new $(ECO_DIR)/synth.v \
	    --lefs $(CELL_LEFS) $(SRAM_LEF) $(TOP_LEFS) --changed $(subst {,,$(subst },,$(call eco_setting,eco_changed_registers))) \
	    --prefix $(ECO_NAME) --out $(ECO_DIR)/cones.tcl --summary $(ECO_DIR)/cones.txt)

# The base's layout comes first, from its own variant.
.PHONY: base-final
base-final:
	$(MAKE) VARIANT=$(ECO_BASE) final

# EDIT
ECO_EDIT_IN = $(ECO_START_DB) $(ECO_DIR)/cones.tcl $(TOP_SDC) flow/common/setup.tcl $(PNR_HOOKS) \
  $(TOP_SETTINGS) flow/$(TOP_LEVEL)/eco_edit.tcl
$(ECO_DIR)/edit.stamp: $(ECO_DIR)/cones.stamp FORCE
	$(call run_stage,$(ECO_NAME)-edit,$@,$(ECO_EDIT_IN),\
	  $(call pnr_env,$(TOP_LEVEL),,$(ECO_START_DB),$(ECO_DIR),$(TOP_LIBS),$(TOP_LEFS),$(TOP_LIBS_FF)) \
	  ECO_CONES=$(ECO_DIR)/cones.tcl $(call pnr_run,flow/$(TOP_LEVEL)/eco_edit.tcl,$(ECO_DIR)/edit.log) \
	  || { tail -20 $(ECO_DIR)/edit.log; exit 1; })
$(ECO_NAME)-edit: $(ECO_DIR)/edit.stamp
.PHONY: $(ECO_NAME)-edit

# ROUTE
# Only the touched nets are routed, in a scratch session that holds every
# other net's wiring (flow/$(TOP_LEVEL)/eco_route.tcl).
ECO_ROUTE_IN = $(ECO_DIR)/eco_placed.def $(ECO_DIR)/eco_nets.txt $(TOP_SETTINGS) flow/$(TOP_LEVEL)/eco_route.tcl
# A try that finds pins shut in by held wiring, or leaves violations
# beside it, names the cells and held nets involved, and the next try
# routes those nets and the held nets over those cells too
# (scripts/eco_route_tries.py).
eco_route_try = env FLOW_DIR=flow LEVEL=$(TOP_LEVEL) RESULTS=$(ECO_DIR) LEFS="$(LEFS) $(TOP_LEFS)" \
  ECO_DEF=$(ECO_DIR)/eco_placed.def ECO_NETS=$(ECO_DIR)/eco_nets.txt ECO_BLOCKED=$(ECO_DIR)/eco_blocked.txt \
  ECO_RELEASED=$(ECO_DIR)/eco_released.txt ECO_WINDOWS=$(ECO_DIR)/eco_windows.txt \
  $(call pnr_command,flow/$(TOP_LEVEL)/eco_route.tcl)
$(ECO_DIR)/route.stamp: $(ECO_DIR)/edit.stamp FORCE
	$(call run_stage,$(ECO_NAME)-route,$@,$(ECO_ROUTE_IN) scripts/eco_route_tries.py,\
	  $(PYTHON) scripts/eco_route_tries.py --dir $(ECO_DIR) -- $(eco_route_try))

# SPLICE AND DATABASE
ECO_DB_IN = $(ECO_DIR)/eco_placed.def $(ECO_DIR)/eco_scratch.def $(ECO_DIR)/eco_routed_nets.txt scripts/eco_splice.py \
  flow/$(TOP_LEVEL)/eco_db.tcl
$(ECO_DIR)/stamp: $(ECO_DIR)/route.stamp FORCE
	$(call run_stage,$(ECO_NAME)-db,$@,$(ECO_DB_IN),\
	  $(PYTHON) scripts/eco_splice.py --edited $(ECO_DIR)/eco_placed.def --scratch $(ECO_DIR)/eco_scratch.def \
	    --nets $(ECO_DIR)/eco_routed_nets.txt --out $(ECO_DIR)/eco_routed.def > $(ECO_DIR)/splice.log && \
	  env RESULTS=$(ECO_DIR) LEFS="$(LEFS) $(TOP_LEFS)" ECO_DEF=$(ECO_DIR)/eco_routed.def \
	    $(call pnr_run,flow/$(TOP_LEVEL)/eco_db.tcl,$(ECO_DIR)/db.log) \
	  || { tail -20 $(ECO_DIR)/splice.log $(ECO_DIR)/db.log; exit 1; })
eco: $(ECO_DIR)/stamp
.PHONY: eco

# CHECKS OF THE ECO'D LAYOUT
# Beside the base's own checks, the floorplan and pin plan and every SRAM's
# clock advance are checked again on the final layout.
ECO_OWN_CHECKS := own-floorplan own-sram-clock

# EQUIVALENCE OF THE PATCHED SYNTHESIS
# The patched netlist against the patched RTL, as CI proves it.
.PHONY: synth-equivalence
SYNTH_EQ_IN = $(TOP_BUILD)/synth/synth.v $(RTL_FILES) $(EQ_JOB) tools/tools.mk
$(TOP_BUILD)/synth_equivalence.stamp: $(TOP_BUILD)/synth/stamp FORCE
	$(call run_stage,synth-equivalence,$@,$(SYNTH_EQ_IN),\
	  ( $(call eq_run,$(TOP_BUILD)/synth_equivalence,$(TOP_BUILD)/synth/synth.v,$(TOP_BUILD)/synth/stages,$(RTL_FILES),kept) ) \
	  || { tail -n 20 $(TOP_BUILD)/synth_equivalence/run.log; exit 1; })
synth-equivalence: $(TOP_BUILD)/synth_equivalence.stamp
