# Included after scripts/checks.mk, whose expect_failure it takes. It must not take the default
# goal.
VIEWS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# the timing models as the layout tool writes them, and after the trim
MODEL_RAW = $(OUT)/views_raw
MODEL_TRIMMED = $(VIEWS)

MODEL_CHECK_STAGE ?= views-timing
MODEL_CHECK_WORK ?= $(OUT)/model_check
MODEL_CHECK_MODELS ?= $(VIEWS)
MODEL_CHECK_CORNERS ?= ss ff
MODEL_FLAT_WORK = $(OUT)/model_check/flat

# Each port's setup and hold slack through the model must lie within 5 ps of flat timing: under
# the 8 ps of hold uncertainty and the block's own hold margin at FF, and over the 1.6 ps by
# which the model's clock-to-output figures differ at most.
MODEL_CHECK_THRESHOLD = 5
# the trim leaves optimism below this in the model, ps
MODEL_TRIM_TOLERANCE = 0.5

# OpenSTA, which times the sign-off's flat layout and the top that reads the model
MODEL_TIMER = sta -no_splash -threads 4 -exit

.PHONY: model-trim model-check test-model-check

# Port slacks of the flat routed block at one corner (cached, about 3 minutes) and of the
# wrapper around one model (seconds). Shell variables: corner, model, table.
define model_tables
	libs="$(LIB_FILES)"; [ $$corner = ff ] && libs="$(FAST_LIB_FILES)"; \
	$(STAMP) $(MODEL_FLAT_WORK)/stamps/flat_$$corner --quiet '^Warning' --text "$$libs" \
	  --log $(MODEL_FLAT_WORK)/flat_$$corner.log \
	  --inputs $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEW_CONSTRAINTS)/*.sdc scripts/model_check.tcl \
	  --outputs $(MODEL_FLAT_WORK)/flat_$$corner.tsv -- \
	  MODEL_CHECK_DESIGN=flat MODEL_CHECK_LIBS=\"$$libs\" MODEL_CHECK_NETLIST=$(VIEWS)/$(DESIGN).v \
	  MODEL_CHECK_TOP=$(DESIGN) MODEL_CHECK_SPEF=$(VIEWS)/$(DESIGN).spef \
	  MODEL_CHECK_SDC=$(VIEW_CONSTRAINTS)/func.sdc MODEL_CHECK_OUT=$(MODEL_FLAT_WORK)/flat_$$corner.tsv \
	  $(MODEL_TIMER) scripts/model_check.tcl || exit 1; \
	MODEL_CHECK_DESIGN=model MODEL_CHECK_LIBS="$$libs $$model" MODEL_CHECK_NETLIST=$(MODEL_CHECK_WORK)/wrapper.v \
	  MODEL_CHECK_TOP=$(DESIGN)_model MODEL_CHECK_SDC=$(VIEW_CONSTRAINTS)/func.sdc MODEL_CHECK_OUT=$$table \
	  $(MODEL_TIMER) scripts/model_check.tcl > $$table.log 2>&1 || \
	  { grep -v '^Warning' $$table.log | tail -n 20; exit 1; }; \
	grep '^model check' $$table.log;
endef

define model_wrapper
	@mkdir -p $(MODEL_CHECK_WORK)
	@$(PYTHON) scripts/model_check.py wrapper --netlist $(VIEWS)/$(DESIGN).v --top $(DESIGN) \
	  --out $(MODEL_CHECK_WORK)/wrapper.v
endef

# The layout tool's model leaves out paths through a cell's arc from one output to another,
# such as the full adders' CON to SN on the AXI ready counters, so its checks there promise
# more than the layout holds. The trim raises each such figure to flat timing, edge by edge.
model-trim:
	$(model_wrapper)
	@for corner in $(VIEW_CORNERS); do \
	  model=$(MODEL_RAW)/$(DESIGN)_$$corner.lib; table=$(MODEL_CHECK_WORK)/raw_$$corner.tsv; \
	  $(model_tables) \
	  $(PYTHON) scripts/model_check.py trim --flat $(MODEL_FLAT_WORK)/flat_$$corner.tsv --model $$table \
	    --liberty $$model --corner $$corner --tolerance $(MODEL_TRIM_TOLERANCE) \
	    --out $(MODEL_TRIMMED)/$(DESIGN)_$$corner.lib || exit 1; \
	done

# each corner's model in a wrapper against the flat routed block, port by port
model-check: $(MODEL_CHECK_STAGE)
	$(model_wrapper)
	@status=0; \
	for corner in $(MODEL_CHECK_CORNERS); do \
	  model=$(MODEL_CHECK_MODELS)/$(DESIGN)_$$corner.lib; table=$(MODEL_CHECK_WORK)/model_$$corner.tsv; \
	  $(model_tables) \
	  $(PYTHON) scripts/model_check.py compare --flat $(MODEL_FLAT_WORK)/flat_$$corner.tsv --model $$table \
	    --liberty $$model --corner $$corner --threshold $(MODEL_CHECK_THRESHOLD) \
	    --table $(MODEL_CHECK_WORK)/differences_$$corner.tsv || status=1; \
	done; \
	exit $$status

# the FF model in place of the SS one, and the layout tool's model before the trim
test-model-check: $(MODEL_CHECK_STAGE)
	@mkdir -p $(MODEL_CHECK_WORK)/corner
	@cp $(MODEL_CHECK_MODELS)/$(DESIGN)_ff.lib $(MODEL_CHECK_WORK)/corner/$(DESIGN)_ss.lib
	$(call expect_failure,model_other_corner,model-check MODEL_CHECK_STAGE= MODEL_CHECK_CORNERS=ss \
	  MODEL_CHECK_MODELS=$(MODEL_CHECK_WORK)/corner MODEL_CHECK_WORK=$(MODEL_CHECK_WORK)/corner,output setup: .* ports differ by over)
	$(call expect_failure,model_untrimmed,model-check MODEL_CHECK_STAGE= MODEL_CHECK_CORNERS=ss \
	  MODEL_CHECK_MODELS=$(MODEL_RAW) MODEL_CHECK_WORK=$(MODEL_CHECK_WORK)/untrimmed,input setup: .* ports differ by over)

# Clock tree arcs of each corner's model against a session like the model's, without derates,
# and against the clock report, which also times the clock ports' driving cell.
CLOCK_ARCS_STAGE ?= views-timing
CLOCK_ARCS_WORK ?= $(OUT)/clock_arcs
CLOCK_ARCS_TABLES ?= $(CLOCK_ARCS_WORK)/tables
CLOCK_ARCS_MODELS ?= $(VIEWS)
CLOCK_ARCS_CORNERS ?= $(VIEW_CORNERS)
# the constraints whose driving cell the views leave out
CLOCK_ARCS_DRIVE = constraints/ports.sdc
# largest difference of the model's arcs from the session's, ps
CLOCK_ARCS_TOLERANCE = 0.5

.PHONY: clock-arcs test-clock-arcs

clock-arcs: $(CLOCK_ARCS_STAGE)
	@$(STAMP) $(CLOCK_ARCS_TABLES)/stamps/report --quiet '$(LOG_QUIET)|^\[WARNING' \
	  --text "$(SETTINGS) $(FAST_LIB_FILES)" --log $(CLOCK_ARCS_TABLES)/report.log \
	  --inputs $(CLOCK_DATABASE) flow/clock_report.tcl flow/setup.tcl $(LAYOUT_HOOKS) $(CONSTRAINTS) \
	  --outputs $(CLOCK_ARCS_TABLES)/report.tsv -- \
	  CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_ARRIVALS=$(CLOCK_ARCS_TABLES)/report.tsv CLOCK_DAMAGE= \
	  $(PNR_COMMAND) flow/clock_report.tcl
	@for corner in $(CLOCK_ARCS_CORNERS); do \
	  $(STAMP) $(CLOCK_ARCS_TABLES)/stamps/probe_$$corner --quiet '$(LOG_QUIET)|^\[WARNING' \
	    --text "$(SETTINGS) $(FAST_LIB_FILES)" --log $(CLOCK_ARCS_TABLES)/probe_$$corner.log \
	    --inputs $(CLOCK_DATABASE) $(VIEWS)/$(DESIGN).spef $(VIEW_CONSTRAINTS)/*.sdc $(CLOCK_ARCS_DRIVE) \
	    scripts/clock_arcs.tcl flow/setup.tcl $(LAYOUT_HOOKS) --outputs $(CLOCK_ARCS_TABLES)/probe_$$corner.tsv -- \
	    CLOCK_ARCS_CORNER=$$corner CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_ARCS_SPEF=$(VIEWS)/$(DESIGN).spef \
	    CLOCK_ARCS_SDC=$(VIEW_CONSTRAINTS)/func.sdc CLOCK_ARCS_DRIVE=$(CLOCK_ARCS_DRIVE) \
	    CLOCK_ARCS_OUT=$(CLOCK_ARCS_TABLES)/probe_$$corner.tsv $(PNR_COMMAND) scripts/clock_arcs.tcl || exit 1; \
	done
	@mkdir -p $(CLOCK_ARCS_WORK)
	@$(PYTHON) scripts/clock_arcs.py --report $(CLOCK_ARCS_TABLES)/report.tsv --tables $(CLOCK_ARCS_TABLES) \
	  --models $(CLOCK_ARCS_MODELS) --design $(DESIGN) --corners $(CLOCK_ARCS_CORNERS) \
	  --tolerance $(CLOCK_ARCS_TOLERANCE) --out $(CLOCK_ARCS_WORK)/clock_arcs.txt

# The SS model's max arc at clk takes its second value, at 5 ps of transition, in place of the
# first. The sessions' tables of the run above are used again.
test-clock-arcs: $(CLOCK_ARCS_STAGE)
	@mkdir -p $(CLOCK_ARCS_WORK)/shifted
	@sed '/^ *pin("clk") {/,/^ *pin(/{/max_clock_tree_path/,/values/s/values("[0-9.]*,\([0-9.]*\)/values("\1,\1/}' \
	  $(CLOCK_ARCS_MODELS)/$(DESIGN)_ss.lib > $(CLOCK_ARCS_WORK)/shifted/$(DESIGN)_ss.lib
	@! cmp -s $(CLOCK_ARCS_MODELS)/$(DESIGN)_ss.lib $(CLOCK_ARCS_WORK)/shifted/$(DESIGN)_ss.lib
	$(call expect_failure,clock_arcs_shifted,clock-arcs CLOCK_ARCS_STAGE= CLOCK_ARCS_CORNERS=ss \
	  CLOCK_ARCS_MODELS=$(CLOCK_ARCS_WORK)/shifted CLOCK_ARCS_TABLES=$(CLOCK_ARCS_TABLES) \
	  CLOCK_ARCS_WORK=$(CLOCK_ARCS_WORK)/shifted,clk ss max: model .* ps from the session)

.DEFAULT_GOAL := $(VIEWS_DEFAULT_GOAL)
