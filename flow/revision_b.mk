# REVISION B
# Included by flow/flow.mk for VARIANT=ucid8b: the hold cell trim between
# the routed repair and the final stage.

TOP_TRIM_IN = $(TOP_BUILD)/eco/eco.odb $(TOP_SDC) flow/common/setup.tcl $(PNR_HOOKS) \
  $(TOP_SETTINGS) flow/ucid8b/trim.tcl flow/ucid8b/recover.tcl
$(TOP_BUILD)/trim/stamp: $(TOP_BUILD)/eco/stamp FORCE
	$(call run_stage,trim,$@,$(TOP_TRIM_IN),\
	  $(call pnr_env,$(TOP_LEVEL),,$(TOP_BUILD)/eco/eco.odb,$(@D),$(TOP_LIBS),$(TOP_LEFS),$(TOP_LIBS_FF)) \
	  $(call pnr_run,flow/ucid8b/trim.tcl,$(@D)/trim.log) \
	  || { tail -20 $(@D)/trim.log; exit 1; })
.PHONY: trim
trim: $(TOP_BUILD)/trim/stamp
