#==============================================================================
# firmware.mk  Clock switch header for firmware
#==============================================================================

HANDOFF_DIR ?= $(RESULTS)/handoff

.PHONY: firmware-sequence

firmware-sequence: $(HANDOFF_DIR)/upe_clock_switch.h

$(HANDOFF_DIR)/upe_clock_switch.h: doc/clock_switch.json scripts/clock_switch.py
	@mkdir -p $(@D)
	python3 scripts/clock_switch.py doc/clock_switch.json --header $@
