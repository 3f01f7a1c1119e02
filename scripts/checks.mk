# Included anywhere in the Makefile, this file must not take the default goal, so the goal
# in force before it is put back at its end.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# the netlist of the last stage that the flow builds, its database and that stage
CHECKS_NETLIST ?= $(OUT)/7_place.v
CHECKS_DATABASE ?= $(CHECKS_NETLIST:.v=.odb)
CHECKS_STAGE ?= dpl
CHECKS_WORK ?= $(OUT)/checks

# the specification's largest SLVT share, in percent of the standard cells
SLVT_MAX_PERCENT = 32

# the specification's clock tree limits at SS and FF, in ps
CLOCK_SKEW_MAX = 60 40
CLOCK_INSERTION_MAX = 450 300
ROOT_CLOCK_GATE = u_core/u_clock_gate.u_cell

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

# The clock report reads the routed database. Routing exits with an error while router
# violations remain, though it writes the database, so CLOCK_STAGE= takes that database as it
# is. CLOCK_DAMAGE=aon-buffer moves one always-on buffer of clk into the switched rows first.
CLOCK_STAGE ?= route
CLOCK_DATABASE ?= $(OUT)/8_route.odb
CLOCK_DAMAGE ?=
CLOCK_REPORT_OPTIONS ?=

.PHONY: scan-shift reset-sim isolation-sim vt-mix own-checks clock-report test-clock-report test-isolation-sim \
  gating-check test-gating-check

scan-shift: $(CHECKS_STAGE)
	$(PYTHON) scripts/scan_shift.py $(CHECKS_NETLIST) --chains $(OUT)/scan_chains.txt $(NETLIST_SIM) \
	  --work $(CHECKS_WORK)/scan_shift $(SCAN_SHIFT_OPTIONS)

reset-sim: $(CHECKS_STAGE)
	$(PYTHON) scripts/reset_sim.py $(CHECKS_NETLIST) $(NETLIST_SIM) --work $(CHECKS_WORK)/reset \
	  $(RESET_SIM_OPTIONS)

# A cell counts as switched when its power pin is on VDD_SW in the database.
# ISOLATION_SIM_OPTIONS=--collapse runs traffic and lets VDD_SW collapse 5 ns (--warning-ns) after
# pwr_good falls, instead of keeping it up until pwr_ack rises.
isolation-sim: $(CHECKS_STAGE)
	@mkdir -p $(CHECKS_WORK)/isolation
	SUPPLY_DATABASE=$(CHECKS_DATABASE) SUPPLY_LIST=$(CHECKS_WORK)/isolation/supplies.txt \
	  $(PNR_COMMAND) flow/supplies.tcl
	$(PYTHON) scripts/isolation_sim.py $(CHECKS_NETLIST) --supplies $(CHECKS_WORK)/isolation/supplies.txt \
	  $(NETLIST_SIM) --work $(CHECKS_WORK)/isolation $(ISOLATION_SIM_OPTIONS)

clock-report: $(CLOCK_STAGE)
	@mkdir -p $(CHECKS_WORK)/clock
	@rm -f $(CHECKS_WORK)/clock/tree.txt
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_ARRIVALS=$(CHECKS_WORK)/clock/tree.txt CLOCK_DAMAGE=$(CLOCK_DAMAGE) \
	  $(PNR_COMMAND) flow/clock_report.tcl > $(CHECKS_WORK)/clock/clock_report.log 2>&1 || \
	  { tail -n 20 $(CHECKS_WORK)/clock/clock_report.log; exit 1; }
	@grep -E '^(damaged|clock report)' $(CHECKS_WORK)/clock/clock_report.log
	$(PYTHON) scripts/clock_report.py $(CHECKS_WORK)/clock/tree.txt --max-skew $(CLOCK_SKEW_MAX) \
	  --max-insertion $(CLOCK_INSERTION_MAX) --root-gate $(ROOT_CLOCK_GATE) $(CLOCK_REPORT_OPTIONS)

vt-mix: $(CHECKS_STAGE)
	$(PYTHON) scripts/vt_mix.py $(VT_MIX_DESIGN) --max-slvt $(SLVT_MAX_PERCENT)

# The core clock at the SRAM banks, through a probe bound to the macro type: with GATE_EN cleared
# it must run at every edge, and with it set it must stop when the core is idle. The sign-off
# bench may not reach inside the design, so this runs beside it, on the RTL.
GATING_WORK ?= $(CHECKS_WORK)/gating
GATING_RTL ?=
gating-check:
	@mkdir -p $(GATING_WORK)
	@$(SIM_BENCH_COMMAND) -f tb/bench.f $(GATING_RTL) tests/clock_probe.sv +test=clock_gate +period_ns=1.176 \
	  > $(GATING_WORK)/bench.log 2>&1 || { tail -n 5 $(GATING_WORK)/bench.log; exit 1; }
	@grep -q '^BENCH PASS' $(GATING_WORK)/bench.log || { tail -n 5 $(GATING_WORK)/bench.log; exit 1; }
	@grep -E '^(clock_gate|BENCH)' $(GATING_WORK)/bench.log

# mutant 19 of the sign-off command's draw holds the gate's enable as if GATE_EN were set
test-gating-check:
	@mkdir -p $(GATING_WORK)/mutant
	@sed 's/|| !gate_en ||/|| 0 ||/' rtl/omb_idle.sv > $(GATING_WORK)/mutant/omb_idle.sv
	@! cmp -s rtl/omb_idle.sv $(GATING_WORK)/mutant/omb_idle.sv
	$(call expect_failure,gating_forced,gating-check GATING_WORK=$(GATING_WORK)/mutant \
	  GATING_RTL=$(GATING_WORK)/mutant/omb_idle.sv,of 8 bank clocks rose)

# every check runs even when an earlier one fails
own-checks: $(CHECKS_STAGE)
	@status=0; \
	for check in scan-shift reset-sim isolation-sim vt-mix; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECKS_STAGE= || status=1; \
	done; \
	exit $$status

# Each check must fail on a damaged input, with the line that tells why.
define expect_failure
	@mkdir -p $(CHECKS_WORK)/tests
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) > $(CHECKS_WORK)/tests/$(1).log 2>&1; \
	then echo "$(1): passed on a damaged input, see $(CHECKS_WORK)/tests/$(1).log"; exit 1; fi
	@grep -q -e '$(3)' $(CHECKS_WORK)/tests/$(1).log || \
	  { echo "$(1): failed without '$(3)', see $(CHECKS_WORK)/tests/$(1).log"; exit 1; }
	@echo "$(1): failed as it must"; grep -m 2 -e '$(3)' $(CHECKS_WORK)/tests/$(1).log
endef

test-clock-report: $(CLOCK_STAGE)
	$(call expect_failure,clock_moved_buffer,clock-report CLOCK_STAGE= CLOCK_DAMAGE=aon-buffer \
	  CHECKS_WORK=$(CHECKS_WORK)/damaged,is not in the always-on region)
	$(call expect_failure,clock_tight_limits,clock-report CLOCK_STAGE= CLOCK_SKEW_MAX="5 5" \
	  CHECKS_WORK=$(CHECKS_WORK)/tight,skew .* ps over 5 ps)

test-isolation-sim: $(CHECKS_STAGE)
	$(call expect_failure,isolation_moved_buffer,isolation-sim CHECKS_STAGE= ISOLATION_SIM_OPTIONS=--break-supply \
	  CHECKS_WORK=$(CHECKS_WORK)/damaged,[0-9] unknown signals)
	$(call expect_failure,isolation_state_kept,isolation-sim CHECKS_STAGE= ISOLATION_SIM_OPTIONS=--break-state \
	  CHECKS_WORK=$(CHECKS_WORK)/state_kept,switched state kept at power-down)
	$(call expect_failure,isolation_fault_unseen,isolation-sim CHECKS_STAGE= ISOLATION_SIM_OPTIONS=--break-fault \
	  CHECKS_WORK=$(CHECKS_WORK)/fault_unseen,pwr_ack not 1 within 9 clk_aon cycles)
	$(call expect_failure,isolation_short_warning,isolation-sim CHECKS_STAGE= \
	  ISOLATION_SIM_OPTIONS='--collapse --warning-ns 1' CHECKS_WORK=$(CHECKS_WORK)/short_warning,mesh_req_credit unknown at)

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
