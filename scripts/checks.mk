# Included anywhere in the Makefile, this file must not take the default goal, so the goal
# in force before it is put back at its end.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# the netlist of the last stage that the flow builds, and that stage
CHECKS_NETLIST ?= $(OUT)/7_place.v
CHECKS_STAGE ?= dpl
CHECKS_WORK ?= $(OUT)/checks

# the specification's largest SLVT share, in percent of the standard cells
SLVT_MAX_PERCENT = 32

# simulation models of the kit's cells (RVT only) and of the macros
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
NETLIST_SIM = --models $(CELL_MODELS) $(sort $(wildcard rtl/macros/*.v)) --simulator '$(SIM_NETLIST_COMMAND)'

# Options of each check, such as --break, which runs it on a damaged copy of the netlist
# (see each script's --help), and the design whose cells vt-mix counts.
SCAN_SHIFT_OPTIONS ?=
RESET_SIM_OPTIONS ?=
ISOLATION_SIM_OPTIONS ?=
VT_MIX_DESIGN ?= $(CHECKS_NETLIST)

.PHONY: scan-shift reset-sim isolation-sim vt-mix own-checks

scan-shift: $(CHECKS_STAGE)
	$(PYTHON) scripts/scan_shift.py $(CHECKS_NETLIST) --chains $(OUT)/scan_chains.txt $(NETLIST_SIM) \
	  --work $(CHECKS_WORK)/scan_shift $(SCAN_SHIFT_OPTIONS)

reset-sim: $(CHECKS_STAGE)
	$(PYTHON) scripts/reset_sim.py $(CHECKS_NETLIST) $(NETLIST_SIM) --work $(CHECKS_WORK)/reset \
	  $(RESET_SIM_OPTIONS)

isolation-sim: $(CHECKS_STAGE)
	$(PYTHON) scripts/isolation_sim.py $(CHECKS_NETLIST) $(NETLIST_SIM) --work $(CHECKS_WORK)/isolation \
	  $(ISOLATION_SIM_OPTIONS)

vt-mix: $(CHECKS_STAGE)
	$(PYTHON) scripts/vt_mix.py $(VT_MIX_DESIGN) --max-slvt $(SLVT_MAX_PERCENT)

# every check runs even when an earlier one fails
own-checks: $(CHECKS_STAGE)
	@status=0; \
	for check in scan-shift reset-sim isolation-sim vt-mix; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECKS_STAGE= || status=1; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
