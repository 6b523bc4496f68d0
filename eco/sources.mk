#==============================================================================
# sources.mk  Patched copies of the frozen sources
#==============================================================================

# The RTL, model and bench of a design that changes the released upe8 are
# the released ones with its patches applied in order, in a copy inside the
# design's build folder: ECO 1 (upe8_eco1) has its own patch, and revision B
# (upe8b) has ECO 1's and its own on top. The copy is made again whenever a
# patch or a released source changes.
ECO_PATCHES     := upe8_eco1 upe8b upe8b1
PATCHES.upe8_eco1 := upe8_eco1
PATCHES.upe8b     := upe8_eco1 upe8b
PATCHES.upe8b1    := upe8_eco1 upe8b upe8b1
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
