# FUNCTIONAL ECO
# Included by flow/flow.mk for a variant that names ECO_NAME and ECO_BASE.
# The patch eco/$(ECO_NAME)/$(ECO_NAME).patch changes RTL, model and bench
# together. It is applied to a copy of the committed sources in the build
# folder, and the copy is synthesized with the base's settings. The ECO
# stage then takes the base's routed top database, adds the cones that the
# patch changed and writes the variant's eco.odb, from which the common
# final stage, GDS and hand-off views follow.

ECO_PATCH := eco/$(ECO_NAME)/$(ECO_NAME).patch
ECO_BASE_BUILD := $(BUILD)/$(ECO_BASE)
ECO_COPIED := rtl model tb tests/cases designs

# PATCHED SOURCES
ECO_SRC_IN = $(ECO_PATCH) $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/$(ECO_BASE)/* designs/*.json))
$(ECO_SRC)/stamp: FORCE
	$(call run_stage,$(ECO_NAME)-src,$@,$(ECO_SRC_IN),\
	  rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/tests && \
	  cp -r rtl model tb designs $(ECO_SRC).new/ && cp -r tests/cases $(ECO_SRC).new/tests/ && \
	  patch -s -p1 -d $(ECO_SRC).new < $(ECO_PATCH) && \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/designs && \
	  mkdir -p $(ECO_SRC) && mv $(ECO_SRC).new/* $(ECO_SRC)/ && rmdir $(ECO_SRC).new)
$(ECO_NAME)-src: $(ECO_SRC)/stamp
.PHONY: $(ECO_NAME)-src

# The patched copy is synthesized by the common rule.
$(TOP_BUILD)/synth/stamp: $(ECO_SRC)/stamp
