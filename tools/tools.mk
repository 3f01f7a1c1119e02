# synthesis
SYNTH = gatesyn
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl netlist=$(NETLIST) threads=$(THREADS)
# the RTL of the ECO, with the same settings, from the patched copy
ECO_SYNTH_COMMAND = $(SYNTH) tools/synth.tcl netlist=$(ECO_NETLIST) threads=$(ECO_SYNTH_THREADS) "sources='$(ECO_SOURCES)'"

# equivalence, of the synthesized and of the placed and stitched netlist
EQUIV_SYNTH_COMMAND = $(PYTHON) tools/eqcheck.py --netlist $(NETLIST) --stages $(OUT)/1_synth/stages \
  --work $(OUT)/eqcheck_synth
EQUIV_PLACE_COMMAND = $(PYTHON) tools/eqcheck.py --scan --netlist $(OUT)/7_place.v \
  --libraries $(OUT)/1_synth/libraries.txt --stages $(OUT)/1_synth/stages --work $(OUT)/eqcheck_place
# the ECO's netlist against the RTL of the ECO, with the hints of its synthesis
EQUIV_ECO_COMMAND = $(PYTHON) tools/eqcheck.py --scan --netlist $(ECO_OUT)/8_route.v \
  --libraries $(ECO_OUT)/1_synth/libraries.txt --stages $(ECO_OUT)/1_synth/stages \
  --sources $(ECO_SOURCES) --work $(ECO_OUT)/eqcheck_eco --threads $(THREADS)

# equivalence of the hierarchical hand-off netlist and the flat routed one, register by register
# eqcheck refuses a path through a link, so it runs in the build folder's real path.
EQUIV_VIEWS_COMMAND = mkdir -p $(OUT)/eqcheck_views && cd "$$(realpath $(OUT))" && \
  eqcheck views/$(DESIGN).v views/$(DESIGN)_hier.v --top $(DESIGN) --paired --clock clk --clock clk_aon \
  $(addprefix --lib ,$(LIB_FILES)) --threads $(THREADS) --wall 1800 \
  --report eqcheck_views/report.json --log eqcheck_views/eqcheck.log

# place and route; the floorplan, which reads the netlist and constraints first, runs under
# --no-guess, so that a constraint that matches nothing or anything dropped or guessed stops it
PNR = laypnr
PNR_COMMAND = $(PNR) -exit
PNR_STRICT_COMMAND = $(PNR) --no-guess -exit

# pictures
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen openroad -exit

# sign-off
SIGNOFF = signoff
EARLY_COMMAND = $(SIGNOFF) run signoff/$(DESIGN).toml --early

# progress lines of the tools that the stage logs keep but the console skips
LOG_QUIET = ^(\[INFO|read |generated-by|\s+[0-9]+ \|)

# extraction options of the layout tool: for the timer, with faults of the layout as warnings,
# and for a SPEF that keeps a layout with faults
export EXTRACT_TIMING_OPTIONS = -for_timing
export EXTRACT_SPEF_OPTIONS = -allow_connection_faults

# procedures that hold the layout tool's own commands, sourced by flow/setup.tcl
export LAYOUT_HOOKS = tools/layout_hooks.tcl
