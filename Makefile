DESIGN = luffa_omb
OUT = build/$(DESIGN)
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include tools/tools.mk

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
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

NETLIST = $(OUT)/1_synth.v
# the functional constraints with scan_en left free, so that its tree is built and timed
SDC_FILE = constraints/flow.sdc
FUNC_SDC_FILE = constraints/func.sdc
RTL = $(sort $(wildcard rtl/*.sv rtl/macros/*.v))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

export DESIGN THREADS PLATFORM_DIR LEF_FILES LIB_FILES NETLIST SDC_FILE FUNC_SDC_FILE
export OUT_DIR = $(OUT)

# A stage runs when the content of its inputs or its command changes; its stamp holds the hash.
STAMP = $(PYTHON) flow/stamp.py --quiet '$(LOG_QUIET)'
SETTINGS = --text "$(LEF_FILES) $(LIB_FILES) $(SDC_FILE) $(FUNC_SDC_FILE)"
STAGE_INPUTS = flow/setup.tcl flow/stamp.py $(CONSTRAINTS)

define stage
	@$(STAMP) $(OUT)/stamps/$(1) $(SETTINGS) --log $(OUT)/logs/$(1).log \
	  --inputs $(2) flow/$(1).tcl $(STAGE_INPUTS) --outputs $(3) -- $(or $(4),$(PNR_COMMAND)) flow/$(1).tcl
endef

.PHONY: all synth floorplan pdn scan gpl stitch dpl place picture ci-flow early check-floorplan \
  test-check-floorplan equiv-synth equiv-place clean-flow model function test-model ci

all: picture

synth:
	@$(STAMP) $(OUT)/stamps/synth --text "$(THREADS)" --log $(OUT)/logs/synth.log \
	  --inputs $(RTL) $(CONSTRAINTS) tools/synth.tcl --outputs $(NETLIST) -- $(SYNTH_COMMAND)

floorplan: synth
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

ci-flow: gpl

early: dpl
	$(EARLY_COMMAND) $(OUT)/7_place.def

check-floorplan: dpl
	$(PYTHON) scripts/check_floorplan.py --def $(OUT)/7_place.def --floorplan-def $(OUT)/2_floorplan.def \
	  --lef $(LEF_FILES)

test-check-floorplan: dpl
	$(PYTHON) tests/test_check_floorplan.py $(OUT)/7_place.def $(OUT)/2_floorplan.def $(LEF_FILES)

equiv-synth: synth
	$(EQUIV_SYNTH_COMMAND)

equiv-place: dpl
	$(EQUIV_PLACE_COMMAND)

clean-flow:
	rm -rf $(OUT)/stamps $(OUT)/logs $(OUT)/reports $(OUT)/[2-7]_*.odb $(OUT)/[2-7]_*.def

# protocol models, outside CI (Murphi models through rumur)
model:
	$(MAKE) -C model model mutants BUILD=$(abspath $(OUT))/models

# testbench, coverage and mutants on the RTL, through the sign-off command
FUNCTION_CHECKS ?= lock,design,bench
function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out build/signoff/function -j $(THREADS)

test-model:
	$(PYTHON) -m pytest -q tests/test_omb_ref.py

# what CI runs on every landing
ci: function test-model dpl equiv-place check-floorplan test-check-floorplan early
