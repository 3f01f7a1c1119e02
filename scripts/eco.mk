# Release 1.1, the supply-fault change, as an ECO on the routed layout of release 1.0. The RTL and
# testbench of release 1.0 stay as they are; the patches in eco/ apply to a copy in ECO_SRC.
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO_OUT = build/$(DESIGN)_eco
ECO_SRC = $(ECO_OUT)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/$(DESIGN)_eco.toml

.PHONY: eco-src eco-function eco-synth eco base-check equiv-eco eco-gds eco-views warning-time eco-pictures eco-overview-picture eco-cells-picture

# the routed DEF of release 1.0, which the ECO must start from
BASE_DEF_SHA256 = b1f1291479c607d1f762dadd1c7ba0fd652006b68222747823ff6178abe4ba70

base-check: route
	@echo "$(BASE_DEF_SHA256)  $(OUT)/8_route.def" | sha256sum --check --quiet
	@echo "base: $(OUT)/8_route.def is release 1.0's routed DEF"

# The layout patch on release 1.0's routed database. Its database takes the routed stage's names
# in ECO_OUT, beside the base's floorplan and the extended chain report, so that the GDS, views and checks of the
# flow run on it with OUT=$(ECO_OUT).
ECO_PATCH = eco/release_1_1.tcl
eco: base-check
	@$(STAMP) $(ECO_OUT)/stamps/eco --text "$(SETTINGS) $(FAST_LIB_FILES)" --log $(ECO_OUT)/logs/eco.log \
	  --inputs $(OUT)/8_route.odb $(OUT)/8_route.def $(OUT)/scan_chains.txt flow/eco.tcl $(ECO_PATCH) $(STAGE_INPUTS) \
	  --outputs $(ECO_OUT)/8_route.odb $(ECO_OUT)/8_route.def $(ECO_OUT)/8_route.v $(ECO_OUT)/scan_chains.txt -- \
	  OUT_DIR=$(ECO_OUT) ECO_BASE=$(OUT)/8_route ECO_OUT=$(ECO_OUT) ECO_PATCH=$(ECO_PATCH) $(PNR_COMMAND) flow/eco.tcl
	@cp -p $(OUT)/2_floorplan.def $(ECO_OUT)/
	@mkdir -p $(ECO_OUT)/lef && cp -p $(REGFILE_LEF) $(ECO_OUT)/lef/

eco-src:
	@$(STAMP) $(ECO_OUT)/stamps/src --log $(ECO_OUT)/logs/src.log \
	  --inputs $(RTL) $(sort $(wildcard tb/*)) design.json $(ECO_PATCHES) scripts/eco_src.py \
	  --outputs $(ECO_SRC)/design.json $(ECO_SRC)/sources.txt -- $(PYTHON) scripts/eco_src.py --patches $(ECO_PATCHES) --out $(ECO_SRC)

# synthesis as for release 1.0, whose release run synthesized on 8 threads
ECO_SYNTH_THREADS = 8

# the copy's RTL files, listed when the copy is made
ECO_NETLIST = $(ECO_OUT)/1_synth.v
ECO_SOURCES = $$(cat $(ECO_SRC)/sources.txt)

eco-synth: eco-src
	@$(STAMP) $(ECO_OUT)/stamps/synth --text "$(ECO_SYNTH_THREADS)" --log $(ECO_OUT)/logs/synth.log \
	  --inputs $(ECO_SRC)/design.json $(ECO_SOURCES) $(CONSTRAINTS) tools/synth.tcl --outputs $(ECO_NETLIST) -- \
	  $(ECO_SYNTH_COMMAND)

# GDS, views and checks of the flow, on the ECO's database; the routed stage of ECO_OUT is the
# ECO's, so it is not remade
ECO_MAKE = $(MAKE) --no-print-directory -o route OUT=$(ECO_OUT) NETLIST=$(ECO_NETLIST)

eco-gds: eco eco-synth
	@$(ECO_MAKE) gds

eco-views: eco eco-synth
	@$(ECO_MAKE) views

# The whole sign-off of release 1.1, outside CI: release 1.0's layout, the ECO, its GDS and
# views, then the sign-off command and the own checks on the ECO's layout. Each part runs even
# when one before it failed, and the target fails if any did.
# the supply collapses at the specified warning time after pwr_good falls, with traffic in flight
ECO_ISOLATION_OPTIONS ?= --collapse --warning-ns 5
signoff: eco-views
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --out build/signoff/$(DESIGN)_eco -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	for check in own-checks clock-report idle-power check-floorplan check-upf model-check; do \
	  $(ECO_MAKE) $$check $(call routed_checks,$(ECO_OUT)) ISOLATION_SIM_OPTIONS='$(ECO_ISOLATION_OPTIONS)' \
	    || { echo "$$check: failed"; status=1; }; \
	done; \
	exit $$status

# the clamp delay behind the warning time, on the ECO's routed database (or another, by
# WARNING_DATABASE)
WARNING_DATABASE ?= $(ECO_OUT)/8_route.odb
warning-time:
	@mkdir -p $(ECO_OUT)/reports
	WARNING_DATABASE=$(WARNING_DATABASE) OUT_DIR=$(ECO_OUT) $(PNR_COMMAND) flow/warning_time.tcl \
	  > $(ECO_OUT)/reports/warning_time.txt 2>&1 || { tail -n 20 $(ECO_OUT)/reports/warning_time.txt; exit 1; }
	@grep -E '^(start|outputs reached|arrival|earliest|latest)' $(ECO_OUT)/reports/warning_time.txt

equiv-eco: eco eco-synth
	$(EQUIV_ECO_COMMAND)

# testbench, coverage and mutants on the RTL of the ECO, through the sign-off command
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/eco_function -j $(THREADS)

# pictures of the ECO's routed layout, written to the run folder and committed
.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
