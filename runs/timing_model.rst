Timing model against the block
==============================

Chip integration times each bridge through the Liberty model of its corner
(``luffa_omb_ss.lib``, ``luffa_omb_ff.lib``). This record compares both
models with flat timing of the routed layout R4 (routed DEF SHA-256 b1f12914)
at the port budgets, finds three faults in how the models were written, and
gives the figures before and after the fix.

Comparison
----------

``make model-check`` (``scripts/views.mk``, ``scripts/model_check.tcl`` and
``scripts/model_check.py``) times two designs at each corner in OpenSTA, the
timer of the sign-off's flat layout and of the top that reads the model. The
first is the routed block: the hand-off netlist and SPEF with the corner's
libraries. The second is a wrapper with the block's ports whose only instance
is the model. Both read the views' copy of the functional constraints, which
has no ``set_driving_cell``, so clocks, uncertainty, derates, loads and
budgets are the same.

After one timing update each design gives the worst setup and hold slack at
every port, by edge, from the timer's slack at the port's pin. At an input
that is the slack of the worst path from the port, at an output the slack at
the port. The flat block's ports are not traced one by one, since a trace
costs 3 to 10 s there. Only an input whose slack reads against a required
time of 0 is traced once, to see whether it reaches a check at all. Four do
not: ``ahb_htrans[0]`` and ``axi_rlast`` are unread, and ``scan_en`` and
``scan_mode`` are held at 0.

The flat block's budgets count from the register nearest the mean clock
arrival, and the timer takes its late arrival for setup and its early one for
hold, at outputs too. In the wrapper the budgets count from the model's clock
pin, where the clock arrives at 0, because the timer does not apply the clock
tree delays that a model states. The comparison therefore adds the flat
reference register's arrivals to the wrapper's slacks. The stated tree delays
are printed but not judged. At SS they run from 263.0 to 323.1 ps at ``clk``,
which are the earliest and latest register arrivals without derates, against
267.8 ps (early) and 315.9 ps (late) at the reference register.

A port fails when its worst setup or hold slack through the model differs
from flat timing by more than 5 ps, or when only one of the two designs times
it. 5 ps is under the hold uncertainty of 8 ps and under the block's own hold
margin at FF (+6.7 ps in F4), so a larger error could hide a hold miss at the
top. It is over the 1.6 ps by which the clock-to-output figures differ at
most.

Faults and fixes
----------------

The clock-to-output figures agreed from the start. All three faults lie at
inputs.

``rst_n`` is budgeted on ``clk`` and also feeds the first stage of the reset
synchronizer on ``clk_aon``. The constraints bound that crossing by
``set_max_delay -ignore_clock_latency 1176`` without a hold check, which a
Liberty cell can't hold, and the layout tool warns that its model leaves out
exceptions with ``-to``. So the model checked ``rst_n`` against ``clk_aon``,
whose edges come within 8 ps of those of ``clk``, and the wrapper read
-888.0 ps of setup where the block has +176.4 ps. The views session now
disables the check arcs of each synchronizer first stage that only ports of
the other clock reach. ``pwr_good`` and ``pwr_req`` feed first stages of their
own clock and keep their checks, and a first stage that takes ports of both
clocks stops the session.

The layout tool times the inputs of a gate that one signal drives as switching
together, where OpenSTA times each input alone. On the wide nets of ``rst_n``,
``axi_awready`` and ``mesh_rsp_credit`` that moved the model by up to 8.7 ps.
The views session now times each input alone through the layout hook
``time_inputs_alone``. Its own flat slack at these ports then equals
OpenSTA's within 1.2 ps, which is the gap between the reference registers
that the two timers pick.

The full adders of the AXI ready counters time SN from their own CON output.
The model leaves out such arcs from one output of a cell to another, so the
falling setup of ``axi_arready`` and ``axi_awready`` missed the paths through
them. For ``axi_arready`` at SS the model's falling setup figure was 138.9 ps
where flat timing needs 147.9 ps. The writer has no option for this, so the
models are now trimmed: ``make model-trim`` times the layout tool's model in
the wrapper and raises each check or clock-to-output table that promises more
than the block by over 0.5 ps, by that amount, edge by edge, over the whole
table.

::

   model trim ss: input setup of axi_awready, fall, +8.56 ps
   model trim ss: input setup of axi_arready, fall, +9.09 ps
   model trim ff: input setup of axi_wready, rise, +1.44 ps
   model trim ff: input setup of axi_awready, fall, +3.51 ps
   model trim ff: input setup of axi_arready, fall, +3.34 ps

The driving cell on the clock port was not a fault here. A model written from
the committed constraints, which keep ``set_driving_cell`` on every input,
came out identical to one written without it, so this version of the layout
tool leaves input drivers out of its models. The views still read the copy
without them. The derates are counted once: the model's clock-to-output
tables are written without them and the top's 5% restores them
(``mesh_req_credit``, 788.3 ps through the wrapper against 787.7 ps flat),
while its checks carry them and the top's cell derates leave checks alone.
CRPR gives no credit between a reference register and a capture register in
either design, and both read the one SPEF that ASAP7's single rule set gives.

Results
-------

Largest difference of the model's slack from flat timing, in ps, with the
ports that have it. A positive difference is a model that promises more than
the block holds. "Before" is the pair of hand-off models that ``make views``
wrote from R4 before this change (SHA-256 6d12227b at SS, a207882d at FF),
"written" is the layout tool's model with the two session fixes, and "trimmed"
is the hand-off model now.

SS (0.63 V, 100 C):

================  ============================  ======================  ========================
kind              before                        written                 trimmed
================  ============================  ======================  ========================
input setup       -1,064.3 ``rst_n``            +9.1 ``axi_arready``    -0.3 ``ahb_haddr[1]``
                                                                        and ``ahb_haddr[7]``
input hold        -8.7 ``axi_awready``          +0.2 ``axi_bid[3]``     +0.2 ``axi_bid[3]``
output setup      -1.6 ``mesh_rsp_data[40]``    -1.6, the same          -1.6, the same
output hold       -0.4 ``axi_wlast`` and 7      -0.4, the same          -0.4, the same
                  more
ports over 5 ps   4: ``rst_n``,                 2: ``axi_arready``,     0
                  ``axi_arready``,              ``axi_awready``
                  ``axi_awready``,
                  ``mesh_rsp_credit``
================  ============================  ======================  ========================

FF:

================  ============================  ======================  ========================
kind              before                        written                 trimmed
================  ============================  ======================  ========================
input setup       -1,149.6 ``rst_n``            +2.3 ``axi_arready``    -0.3 ``ahb_haddr[7]``
input hold        -3.6 ``axi_awready``          +0.2 ``rst_n``          +0.2 ``rst_n``
output setup      -0.8 ``mesh_rsp_data[117]``   -0.8, the same          -0.8, the same
                  and ``mesh_rsp_data[120]``
output hold       -0.2 ``ahb_hrdata[11]`` and   -0.2, the same          -0.2, the same
                  28 more
ports over 5 ps   1: ``rst_n``                  0                       0
================  ============================  ======================  ========================

Each kind compares 704 inputs or 742 outputs. A further 20 outputs are
constant and untimed in both designs. The check's lines for the trimmed models:

::

   model check ss: PASS
     input setup      704       -0.3     103.8     104.2  ahb_haddr[1] ahb_haddr[7]
     output setup     742       -1.6     196.5     198.1  mesh_rsp_data[40]
   model check ff: PASS

``make test-model-check`` keeps two failing cases: the FF model in place of
the SS one (742 outputs over 5 ps, ``mesh_rsp_data[202]`` by +387.9 ps) and
the layout tool's model before the trim (``axi_arready`` by +9.1 ps).

Commands
--------

The runs used the working copy of commit 2cab2fd with the changes of this
record, on 4 threads, with ``scripts/views.mk`` included beside the Makefile.
The hand-off models in ``build/luffa_omb/views`` were only read. The new
models were written into a folder of their own by ``flow/views_timing.tcl``
through ``PNR_COMMAND`` (``VIEW_CORNER``, ``VIEW_SDC`` set to the views'
``func.sdc`` and ``VIEW_LIB`` to that folder), and then::

   make model-check MODEL_CHECK_STAGE= MODEL_CHECK_WORK=build/model_check/current
   make model-trim MODEL_RAW=FOLDER MODEL_TRIMMED=FOLDER/trimmed
   make model-check MODEL_CHECK_STAGE= MODEL_CHECK_MODELS=FOLDER/trimmed
   make test-model-check MODEL_CHECK_STAGE= MODEL_RAW=FOLDER MODEL_CHECK_MODELS=FOLDER/trimmed

The flat block takes 229 s at SS and 185 s at FF and is kept between runs, the
wrapper about 12 s a corner.

With the recipe committed, ``make views`` then rebuilt R4 (the layout hook
reran every stage, and the routed DEF and GDS came out byte for byte the same)
and wrote the trimmed hand-off models, and ``make model-check`` and ``make
test-model-check`` gave the figures above in ``build/luffa_omb/views``.

Not checked
-----------

- Only mode ``func`` has a model, so ``sw_off`` and ``shift`` were not
  compared.
- Flat timing reads the views' SPEF, not the sign-off command's own
  extraction.
- The designs were compared at one point of the model's tables: inputs at zero
  slew and outputs at the constraints' 10 fF. The trim shifts each raised
  table by its difference at that point, which is not checked at other slews.
- The crossing bound of ``rst_n`` into its synchronizer (+268 ps of slack at
  SS in the views session) is not in the model, so the top does not check it.
- The model's stated clock tree delays were not judged, and no top was
  balanced to them.
- The layout stages still time a gate's inputs together. There the hold of
  ``rst_n`` and ``axi_awready`` and the setup of ``mesh_rsp_credit`` read up
  to 8.7 ps below sign-off's, which is pessimistic.
- The session's stop on a first stage that takes ports of both clocks was not
  exercised, since no such stage exists.
- The sign-off command was not run on the new models, since it does not read
  them.
