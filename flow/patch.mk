# PATCHED SOURCES
# Included by flow/flow.mk for a variant that names PATCH_NAME. The patch
# eco/$(PATCH_NAME)/$(PATCH_NAME).patch changes RTL, model and bench
# together. It is applied to a copy of the committed sources in the build
# folder, and the copy is synthesized with the base's settings, so that the
# older releases still build from the committed files.

PATCH_FILE := eco/$(PATCH_NAME)/$(PATCH_NAME).patch
PATCH_SRC_IN = $(PATCH_FILE) $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/$(PATCH_CASES)/*))
$(PATCH_SRC)/stamp: FORCE
	$(call run_stage,$(PATCH_NAME)-src,$@,$(PATCH_SRC_IN),\
	  rm -rf $(PATCH_SRC).new && mkdir -p $(PATCH_SRC).new/tests && \
	  cp -r rtl model tb $(PATCH_SRC).new/ && cp -r tests/cases $(PATCH_SRC).new/tests/ && \
	  patch -s -p1 -d $(PATCH_SRC).new < $(PATCH_FILE) && \
	  rm -rf $(PATCH_SRC)/rtl $(PATCH_SRC)/model $(PATCH_SRC)/tb $(PATCH_SRC)/tests && \
	  mkdir -p $(PATCH_SRC) && mv $(PATCH_SRC).new/* $(PATCH_SRC)/ && rmdir $(PATCH_SRC).new)
$(PATCH_NAME)-src: $(PATCH_SRC)/stamp
.PHONY: $(PATCH_NAME)-src

# The patched copy is synthesized by the common rule, and the bench and the
# checks that simulate the RTL read it too.
$(TOP_BUILD)/synth/stamp: $(PATCH_SRC)/stamp
bench coverage mutants own-reset own-sram own-idle: $(PATCH_SRC)/stamp
