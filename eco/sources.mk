#==============================================================================
# sources.mk  Patched copies of the frozen sources
#==============================================================================

# The RTL, model and bench of revision C of upe8 (upe8c) are those of upe8
# with the patches of its function applied in order, in a copy inside its
# build folder: ECO 1, revision B, revision B1 and its own REVISION value.
# The copy is made again whenever a patch or a source changes.
ECO_PATCHES     := upe8c
PATCHES.upe8c   := upe8_eco1 upe8b upe8b1 upe8c
ECO_FROZEN_TREE := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

define eco_copy
$(BUILD)/$(1)/src/.patched: $(foreach patch,$(PATCHES.$(1)),eco/$(patch).patch) $(ECO_FROZEN_TREE)
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src/rtl $(BUILD)/$(1)/src/model $(BUILD)/$(1)/src/tb
	cp rtl/*.sv $(BUILD)/$(1)/src/rtl/
	cp model/*.sv $(BUILD)/$(1)/src/model/
	cp tb/*.sv $(BUILD)/$(1)/src/tb/
	for patch in $(PATCHES.$(1)); do \
	  patch -p1 --no-backup-if-mismatch -d $(BUILD)/$(1)/src < eco/$$$$patch.patch || exit 1; \
	done
	touch $$@

$(BUILD)/$(1)/src/%.sv: $(BUILD)/$(1)/src/.patched
	@test -f $$@

.PHONY: $(1)-sources
$(1)-sources: $(BUILD)/$(1)/src/.patched
endef

$(foreach eco,$(ECO_PATCHES),$(eval $(call eco_copy,$(eco))))
