DESIGN = luffa_omb
OUT = build/$(DESIGN)
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/power.mk
include scripts/pictures.mk

# slow corner in three threshold voltages, macros last
VTS = RVT LVT SLVT
LIB_FILES = $(foreach vt,$(VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# fast corner, for hold from the clock tree on; the SRAMs have one view for both
FAST_LIB_FILES = $(foreach vt,$(VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(REGFILE_LEF)

# the register file's view with its pin column cleared
REGFILE_LEF = $(OUT)/lef/fakeregfile_128x64.lef

NETLIST = $(OUT)/1_synth.v
# the functional constraints with scan_en left free, so that its tree is built and timed
SDC_FILE = constraints/flow.sdc
FUNC_SDC_FILE = constraints/func.sdc
RTL = $(sort $(wildcard rtl/*.sv rtl/macros/*.v))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

export DESIGN THREADS PLATFORM_DIR LEF_FILES LIB_FILES FAST_LIB_FILES NETLIST SDC_FILE FUNC_SDC_FILE
export OUT_DIR = $(OUT)

# A stage runs when the content of its inputs or its command changes; its stamp holds the hash.
# The fifth argument of a stage adds settings that only it reads.
STAMP = $(PYTHON) flow/stamp.py --quiet '$(LOG_QUIET)'
SETTINGS = $(LEF_FILES) $(LIB_FILES) $(SDC_FILE) $(FUNC_SDC_FILE)
STAGE_INPUTS = flow/setup.tcl flow/stamp.py $(LAYOUT_HOOKS) $(CONSTRAINTS) $(REGFILE_LEF)

define stage
	@$(STAMP) $(OUT)/stamps/$(1) --text "$(SETTINGS)$(if $(5), $(5))" --log $(OUT)/logs/$(1).log \
	  --inputs $(2) flow/$(1).tcl $(STAGE_INPUTS) --outputs $(3) -- $(or $(4),$(PNR_COMMAND)) flow/$(1).tcl
endef

.PHONY: signoff warning-time all synth floorplan pdn scan gpl stitch dpl place picture cts trim grt route route-picture gds \
  views views-layout views-timing views-netlist check-views-sdc test-check-views-sdc sdc-check-flat-on-hier check-upf test-check-upf check-abstract test-check-abstract \
  ci-flow early check-floorplan trace-cost \
  test-check-floorplan equiv-synth equiv-place clean-flow model function test-model ci

all: picture

synth:
	@$(STAMP) $(OUT)/stamps/synth --text "$(THREADS)" --log $(OUT)/logs/synth.log \
	  --inputs $(RTL) $(CONSTRAINTS) tools/synth.tcl --outputs $(NETLIST) -- $(SYNTH_COMMAND)

# The kit's register file puts its M4 supply stripes 24 nm from its M4 pins, so no via onto a
# pin is legal. The flow and sign-off take a copy whose stripes and M4 obstruction start 0.24 um
# in from the pin edge, room for the via's M4 at its minimum area and 72 nm to wide metal.
$(REGFILE_LEF): flow/macro_lef.py $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	@mkdir -p $(dir $@)
	$(PYTHON) flow/macro_lef.py --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --macro fakeregfile_128x64 \
	  --keep-out 0.24 --out $@

floorplan: synth $(REGFILE_LEF)
	$(call stage,floorplan,$(NETLIST),$(OUT)/2_floorplan.odb $(OUT)/2_floorplan.def,$(PNR_STRICT_COMMAND))

pdn: floorplan
	$(call stage,pdn,$(OUT)/2_floorplan.odb,$(OUT)/3_pdn.odb)

scan: pdn
	$(call stage,scan_swap,$(OUT)/3_pdn.odb,$(OUT)/4_scan.odb)

gpl: scan
	$(call stage,place_global,$(OUT)/4_scan.odb,$(OUT)/5_place_global.odb)

stitch: gpl
	$(call stage,scan_stitch,$(OUT)/5_place_global.odb,$(OUT)/6_scan_stitch.odb)

dpl: stitch
	$(call stage,place_detail,$(OUT)/6_scan_stitch.odb,$(OUT)/7_place.odb $(OUT)/7_place.def $(OUT)/7_place.v)

place: dpl

picture: dpl
	@$(STAMP) $(OUT)/stamps/picture --log $(OUT)/logs/picture.log \
	  --inputs $(OUT)/7_place.def flow/picture.tcl --outputs $(OUT)/place.png -- \
	  PICTURE_DEF=$(OUT)/7_place.def PICTURE=$(OUT)/place.png $(PICTURE_COMMAND) flow/picture.tcl

# clock tree, routing and GDS, outside CI
cts: dpl
	$(call stage,cts,$(OUT)/7_place.odb,$(OUT)/8_1_cts.odb,,$(FAST_LIB_FILES))

trim: cts
	$(call stage,clock_trim,$(OUT)/8_1_cts.odb,$(OUT)/8_1_trim.odb,,$(FAST_LIB_FILES))

grt: trim
	$(call stage,route_global,$(OUT)/8_1_trim.odb,$(OUT)/8_2_grt.odb,,$(FAST_LIB_FILES))

route: grt
	$(call stage,route_detail,$(OUT)/8_2_grt.odb,$(OUT)/8_route.odb $(OUT)/8_route.def $(OUT)/8_route.v,,\
	  $(FAST_LIB_FILES))

route-picture: route
	@$(STAMP) $(OUT)/stamps/route_picture --log $(OUT)/logs/route_picture.log \
	  --inputs $(OUT)/8_route.def flow/picture.tcl --outputs $(OUT)/route.png -- \
	  PICTURE_DEF=$(OUT)/8_route.def PICTURE=$(OUT)/route.png PICTURE_WIRES=1 $(PICTURE_COMMAND) flow/picture.tcl

# KLayout's Python module streams the GDS
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
gds: route
	@$(STAMP) $(OUT)/stamps/gds --log $(OUT)/logs/gds.log \
	  --inputs $(OUT)/8_route.def flow/gds.py $(GDS_CELLS) --outputs $(OUT)/$(DESIGN).gds -- \
	  $(GDS_PYTHON) flow/gds.py --def $(OUT)/8_route.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(LEF_FILES) --gds $(GDS_CELLS) --black-box 'fake*' --out $(OUT)/$(DESIGN).gds

# hand-off views from the routed database, outside CI
VIEWS = $(OUT)/views
ABSTRACT = $(VIEWS)/$(DESIGN).lef
MODES = func sw_off shift
VIEW_CORNERS = ss ff
VIEW_CONSTRAINTS = $(OUT)/views_constraints

views: gds views-layout views-timing views-netlist
	@cp -p $(OUT)/$(DESIGN).gds $(VIEWS)/
	@mkdir -p $(VIEWS)/upf
	@cp -p upf/*.upf $(VIEWS)/upf/
	@ls -l $(VIEWS) $(VIEWS)/upf

views-layout: route
	$(call stage,views,$(OUT)/8_route.odb,$(ABSTRACT) $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).v \
	  $(VIEWS)/supplies.txt $(MODES:%=$(VIEWS)/$(DESIGN)_%.sdc))
	@$(ABSTRACT_CHECK) $(ABSTRACT)

# The timing models read a run-time copy of the functional constraints without input drivers,
# so that no arc carries the clock port's driving cell. The layout tool writes them into
# MODEL_RAW, and the trim (scripts/views.mk) writes the hand-off models from them.
views-timing: views-layout
	@mkdir -p $(VIEW_CONSTRAINTS)
	@cp $(CONSTRAINTS) $(VIEW_CONSTRAINTS)/
	@grep -v '^ *set_driving_cell' constraints/ports.sdc > $(VIEW_CONSTRAINTS)/ports.sdc
	@! grep -n set_driving_cell $(VIEW_CONSTRAINTS)/*.sdc
	@for corner in $(VIEW_CORNERS); do \
	  $(STAMP) $(OUT)/stamps/views_$$corner --text "$(SETTINGS) $(FAST_LIB_FILES)" --log $(OUT)/logs/views_$$corner.log \
	    --inputs $(OUT)/8_route.odb $(VIEWS)/$(DESIGN).spef flow/views_timing.tcl $(LAYOUT_HOOKS) \
	    $(VIEW_CONSTRAINTS)/*.sdc --outputs $(MODEL_RAW)/$(DESIGN)_$$corner.lib -- \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_CONSTRAINTS)/func.sdc VIEW_LIB=$(MODEL_RAW)/$(DESIGN)_$$corner.lib \
	    $(PNR_COMMAND) flow/views_timing.tcl || exit 1; \
	done
	@$(MAKE) --no-print-directory model-trim

# The hierarchical netlist puts every switched cell into u_core, with the ports of the
# synthesized omb_core first, and keeps the always-on instances that the power intent names.
# Always-on cells that the layout added at the top, such as clock, scan and hold buffers, stay
# there, in PD_AON, since their nets run between u_core, u_aon and the ports.
HIER_GROUPS = u_aon=omb_aon u_aon/u_seq=omb_pwr_seq 'u_aon/u_clamp_*=omb_iso_clamp_*'
HIER_PORTS = 'omb_pwr_seq:iso_en=u_iso_gate.g_bit[0].u_and/Y' \
  'omb_iso_clamp_*:in[*]=g_bit[*].u_and/A' 'omb_iso_clamp_*:out[*]=g_bit[*].u_and/Y'
# the switched scan chains leave u_core by ports named for the clamps that take them
HIER_OUTER_PORTS = 'omb_core:scan_out[*]=scan_out_clamp_*/A'

views-netlist: views-layout
	@$(STAMP) $(OUT)/stamps/views_hier --text "$(LEF_FILES) $(HIER_GROUPS) $(HIER_PORTS) $(HIER_OUTER_PORTS)" \
	  --log $(OUT)/logs/views_hier.log \
	  --inputs $(VIEWS)/$(DESIGN).v $(VIEWS)/supplies.txt $(VIEWS)/$(DESIGN).spef $(NETLIST) \
	  scripts/hier_netlist.py --outputs $(VIEWS)/$(DESIGN)_hier.v $(VIEWS)/$(DESIGN)_hier.spef -- \
	  $(PYTHON) scripts/hier_netlist.py --netlist $(VIEWS)/$(DESIGN).v --supplies $(VIEWS)/supplies.txt \
	  --lef $(LEF_FILES) --rtl-ports $(NETLIST) --group $(HIER_GROUPS) --port $(HIER_PORTS) \
	  --outer-port $(HIER_OUTER_PORTS) \
	  --out $(VIEWS)/$(DESIGN)_hier.v --spef $(VIEWS)/$(DESIGN).spef --spef-out $(VIEWS)/$(DESIGN)_hier.spef \
	  --sdc $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc=$(VIEWS)/$(DESIGN)_hier_$(mode).sdc)
	$(EQUIV_VIEWS_COMMAND)
	@$(MAKE) --no-print-directory check-upf UPF_CHECK_STAGE=
	@$(MAKE) --no-print-directory check-views-sdc SDC_CHECK_STAGE=

# Each hand-off SDC file read with the netlist that it serves. A timer only warns on a name that
# matches nothing, so any warning from the first file on fails the check. The libraries' own
# warnings come before it.
SDC_CHECK_STAGE ?= views-netlist
SDC_CHECK_WORK ?= $(OUT)/sdc_check
sdc_check = @mkdir -p $(SDC_CHECK_WORK) && \
  SDC_CHECK_NETLIST=$(2) SDC_CHECK_FILES="$(foreach mode,$(MODES),$(mode) $(3)$(mode).sdc)" \
  $(PNR_COMMAND) flow/sdc_check.tcl > $(SDC_CHECK_WORK)/$(1).log 2>&1 && \
  ! sed -n '/^reading /,$$p' $(SDC_CHECK_WORK)/$(1).log | grep -i -E 'warning|error' && \
  grep '^sdc check' $(SDC_CHECK_WORK)/$(1).log \
  || { echo "sdc check: $(notdir $(2)) with $(3)*.sdc failed"; exit 1; }

check-views-sdc: $(SDC_CHECK_STAGE)
	$(call sdc_check,flat,$(VIEWS)/$(DESIGN).v,$(VIEWS)/$(DESIGN)_)
	$(call sdc_check,hier,$(VIEWS)/$(DESIGN)_hier.v,$(VIEWS)/$(DESIGN)_hier_)

# the flat netlist's files with the hierarchical netlist
test-check-views-sdc: $(SDC_CHECK_STAGE)
	$(call expect_failure,sdc_flat_names_on_hier,sdc-check-flat-on-hier SDC_CHECK_STAGE=,u_seq.u_iso_gate)

sdc-check-flat-on-hier:
	$(call sdc_check,flat_on_hier,$(VIEWS)/$(DESIGN)_hier.v,$(VIEWS)/$(DESIGN)_)

# every name of the power intent in the hierarchical netlist, each clamp on its source
UPF_FILES = upf/$(DESIGN).upf
UPF_CHECK_STAGE ?= views-netlist
UPF_CHECK_WORK ?= $(OUT)/upf_check
UPF_NETLIST ?= $(VIEWS)/$(DESIGN)_hier.v

check-upf: $(UPF_CHECK_STAGE)
	@mkdir -p $(UPF_CHECK_WORK)
	@UPF_NETLIST=$(UPF_NETLIST) UPF_FILES="$(UPF_FILES)" $(PNR_COMMAND) flow/upf_check.tcl \
	  > $(UPF_CHECK_WORK)/upf_check.log 2>&1 || { grep -E '^(Error|Warning)' $(UPF_CHECK_WORK)/upf_check.log \
	  || tail -n 20 $(UPF_CHECK_WORK)/upf_check.log; exit 1; }
	@grep -E '^(power intent|isolation cells|Warning|upf check)' $(UPF_CHECK_WORK)/upf_check.log

test-check-upf: $(UPF_CHECK_STAGE)
	$(call expect_failure,upf_renamed_clamp,check-upf UPF_CHECK_STAGE= UPF_CHECK_WORK=$(UPF_CHECK_WORK)/renamed \
	  UPF_FILES="$(UPF_FILES) tests/cases/upf_renamed_clamp.upf",names clamp u_aon/u_clamp_resp/g_bit)
	$(call expect_failure,upf_swapped_source,check-upf UPF_CHECK_STAGE= UPF_CHECK_WORK=$(UPF_CHECK_WORK)/swapped \
	  UPF_FILES="$(UPF_FILES) tests/cases/upf_swapped_source.upf",does not take u_core/mesh_rsp_data)
	@mkdir -p $(UPF_CHECK_WORK)/unnamed
	@sed -f tests/cases/upf_unnamed_clamp.sed $(VIEWS)/$(DESIGN)_hier.v > $(UPF_CHECK_WORK)/unnamed/netlist.v
	$(call expect_failure,upf_unnamed_clamp,check-upf UPF_CHECK_STAGE= UPF_CHECK_WORK=$(UPF_CHECK_WORK)/unnamed \
	  UPF_NETLIST=$(UPF_CHECK_WORK)/unnamed/netlist.v,isolation cell spare_clamp_3 takes a switched output)

# the abstract: supply pins on M8 and M9, which stay unobstructed, M1 to M7 obstructed, and
# every signal pin on the edge of its interface
ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py

check-abstract:
	@$(ABSTRACT_CHECK) $(ABSTRACT)

test-check-abstract:
	@mkdir -p $(CHECKS_WORK)/tests
	@sed -f tests/cases/abstract_pin_side.sed $(ABSTRACT) > $(CHECKS_WORK)/tests/abstract_pin_side.lef
	@for case in tests/cases/abstract_one_supply.lef:'no POWER pin VDD_AON' \
	  $(CHECKS_WORK)/tests/abstract_pin_side.lef:'axi_req_valid (wanted on the east edge'; do \
	  file=$${case%%:*}; message=$${case#*:}; \
	  if $(ABSTRACT_CHECK) $$file > $(CHECKS_WORK)/tests/abstract.log; then \
	    echo "abstract check: passed on $$file"; exit 1; fi; \
	  grep -F "$$message" $(CHECKS_WORK)/tests/abstract.log || \
	    { echo "abstract check: $$file failed without '$$message'"; exit 1; }; \
	done

# The whole sign-off, outside CI: every stage to GDS and the hand-off views, then the sign-off
# command and the own checks on the routed layout. Each part runs even when one before it
# failed, and the target fails if any did. The isolation simulation lets the supply collapse at
# the specified warning time after pwr_good falls, with traffic in flight.
routed_checks = CHECKS_NETLIST=$(1)/8_route.v CHECKS_STAGE= CLOCK_STAGE= \
  POWER_NETLIST=$(1)/8_route.v POWER_DEF=$(1)/8_route.def POWER_STAGE= \
  FLOORPLAN_DEF=$(1)/8_route.def FLOORPLAN_STAGE= MODEL_CHECK_STAGE=
ROUTED_CHECKS = $(call routed_checks,$(OUT))
SIGNOFF_OPTIONS ?=
SIGNOFF_ISOLATION_OPTIONS ?= --collapse --warning-ns 5
signoff: views
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	for check in own-checks clock-report idle-power check-floorplan check-upf model-check; do \
	  $(MAKE) --no-print-directory $$check $(ROUTED_CHECKS) ISOLATION_SIM_OPTIONS='$(SIGNOFF_ISOLATION_OPTIONS)' \
	    || { echo "$$check: failed"; status=1; }; \
	done; \
	exit $$status

# the clamp delay behind the warning time, on the routed database
WARNING_DATABASE ?= $(OUT)/8_route.odb
warning-time:
	@mkdir -p $(OUT)/reports
	WARNING_DATABASE=$(WARNING_DATABASE) OUT_DIR=$(OUT) $(PNR_COMMAND) flow/warning_time.tcl \
	  > $(OUT)/reports/warning_time.txt 2>&1 || { tail -n 20 $(OUT)/reports/warning_time.txt; exit 1; }
	@grep -E '^(start|outputs reached|arrival|earliest|latest)' $(OUT)/reports/warning_time.txt

# Cost of one port trace of the constraint audit, in a timing session of its own on the layout and
# parasitics of a sign-off run: make trace-cost TRACE_MODE=sw_off TRACE_CLOCK_DERATE=unity
TRACE_SIGNOFF ?= build/signoff/$(DESIGN)
TRACE_MODE ?= func
TRACE_CRPR ?= both
TRACE_EXCEPTIONS ?= applied
TRACE_CLOCK_DERATE ?= derated
TRACE_HISTOGRAM ?= 0
TRACE_PORTS ?= mesh_req_data[5] mesh_req_addr[3] mesh_rsp_data[7] axi_rdata[9] axi_wdata[3] ahb_hwdata[2] \
  ahb_hrdata[2] pwr_req scan_in[0] scan_out[0]
TRACE_WORK ?= $(OUT)/trace_cost
trace-cost:
	@mkdir -p $(TRACE_WORK)
	TRACE_MODE=$(TRACE_MODE) TRACE_CRPR=$(TRACE_CRPR) TRACE_PORTS='$(TRACE_PORTS)' TRACE_LIBS='$(LIB_FILES)' \
	  TRACE_EXCEPTIONS=$(TRACE_EXCEPTIONS) TRACE_CLOCK_DERATE=$(TRACE_CLOCK_DERATE) TRACE_HISTOGRAM=$(TRACE_HISTOGRAM) \
	  TRACE_ODB=$(TRACE_SIGNOFF)/layout/final.odb TRACE_SPEF=$(TRACE_SIGNOFF)/parasitics/SS.spef \
	  TRACE_OUT=$(TRACE_WORK)/$(TRACE_MODE).tsv openroad -no_splash -no_init -threads 1 -exit scripts/trace_cost.tcl \
	  > $(TRACE_WORK)/$(TRACE_MODE).log 2>&1
	@cat $(TRACE_WORK)/$(TRACE_MODE).tsv

ci-flow: gpl

early: dpl
	$(EARLY_COMMAND) $(OUT)/7_place.def

FLOORPLAN_DEF ?= $(OUT)/7_place.def
FLOORPLAN_STAGE ?= dpl
check-floorplan: $(FLOORPLAN_STAGE)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --floorplan-def $(OUT)/2_floorplan.def \
	  --lef $(LEF_FILES)

test-check-floorplan: dpl
	$(PYTHON) tests/test_check_floorplan.py $(OUT)/7_place.def $(OUT)/2_floorplan.def $(LEF_FILES)

equiv-synth: synth
	$(EQUIV_SYNTH_COMMAND)

equiv-place: dpl
	$(EQUIV_PLACE_COMMAND)

clean-flow:
	rm -rf $(OUT)/stamps $(OUT)/logs $(OUT)/reports $(OUT)/[2-8]_*.odb $(OUT)/[2-8]_*.def $(OUT)/8_*.guide \
	  $(OUT)/$(DESIGN).gds

# protocol models, outside CI (Murphi models through rumur)
model:
	$(MAKE) -C model model mutants BUILD=$(abspath $(OUT))/models

# testbench, coverage and mutants on the RTL, through the sign-off command
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out build/signoff/function -j $(THREADS)

test-model:
	$(PYTHON) -m pytest -q tests/test_omb_ref.py

# what CI runs on every landing
ci: function gating-check test-gating-check test-model dpl equiv-place check-floorplan test-check-floorplan \
  own-checks early
