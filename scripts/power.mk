# Included anywhere in the Makefile together with scripts/checks.mk, whose cell models and
# simulator options it takes. It must not take the default goal.
POWER_DEFAULT_GOAL := $(.DEFAULT_GOAL)

POWER_STAGE ?= dpl
POWER_NETLIST ?= $(OUT)/7_place.v
POWER_DEF ?= $(OUT)/7_place.def
POWER_WORK ?= $(OUT)/idle_power
POWER_COMMAND ?= openroad -no_splash -exit

# Parasitics of a routed layout, as the layout tool extracts them from the routed database. The
# hand-off views hold that SPEF for the build's own routed DEF. A placed layout has none, and the
# power run estimates them from placement.
POWER_SPEF ?= $(if $(filter $(OUT)/8_route.def,$(POWER_DEF)),$(VIEWS)/$(DESIGN).spef)

# the specification's largest idle share, in percent of the standard-cell power at full load
IDLE_POWER_MAX_PERCENT = 15

# typical corner, which is the one that power is measured at
POWER_LIBERTY = $(foreach vt,$(VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Options such as --break, which clears GATE_EN before the idle window, and --limit (see
# --help of the script).
IDLE_POWER_OPTIONS ?=

.PHONY: idle-power

idle-power: export POWER_LIB_FILES = $(POWER_LIBERTY)
idle-power: $(POWER_STAGE)
	$(PYTHON) scripts/idle_power.py $(POWER_NETLIST) --def $(POWER_DEF) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  $(NETLIST_SIM) \
	  --power-command '$(POWER_COMMAND)' --work $(POWER_WORK) --limit $(IDLE_POWER_MAX_PERCENT) \
	  $(IDLE_POWER_OPTIONS)

.DEFAULT_GOAL := $(POWER_DEFAULT_GOAL)
