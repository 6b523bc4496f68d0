#==============================================================================
# sources.mk  Patched copies of the frozen sources
#==============================================================================

# An ECO's RTL, model and bench are the frozen ones with its patch applied,
# in a copy inside the ECO's build folder. The copy is made again whenever
# the patch or a frozen source changes.
ECO_PATCHES     := upe8_eco1
ECO_FROZEN_TREE := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

define eco_copy
$(BUILD)/$(1)/src/.patched: eco/$(1).patch $(ECO_FROZEN_TREE)
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src/rtl $(BUILD)/$(1)/src/model $(BUILD)/$(1)/src/tb
	cp rtl/*.sv $(BUILD)/$(1)/src/rtl/
	cp model/*.sv $(BUILD)/$(1)/src/model/
	cp tb/*.sv $(BUILD)/$(1)/src/tb/
	patch -p1 --no-backup-if-mismatch -d $(BUILD)/$(1)/src < eco/$(1).patch
	touch $$@

$(BUILD)/$(1)/src/%.sv: $(BUILD)/$(1)/src/.patched
	@test -f $$@

.PHONY: $(1)-sources
$(1)-sources: $(BUILD)/$(1)/src/.patched
endef

$(foreach eco,$(ECO_PATCHES),$(eval $(call eco_copy,$(eco))))
