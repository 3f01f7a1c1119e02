Sign-off run F4
===============

The whole sign-off run on the layout of run R4, started by ``make signoff
THREADS=8 SIGNOFF_OPTIONS=--record`` in a clean checkout of commit 9fce551,
which rebuilt every stage from synthesis to the GDS and the hand-off views
first. The checkout stood beside the project's folder, so the lock check
compared it with the lock. The working copy at commit 39197ee rebuilt the
same routed DEF (SHA-256 b1f12914). The run took 3 hours 36 minutes from the
start of synthesis to the verdict, on 8 threads:

::

   SIGNOFF FAIL luffa_omb (not signed off): 24 passed; failed: clocks, sdc,
   constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Every check that finished passed. The four that failed could not finish:

=============  =======  ===========================================================
check          result   figure or note
=============  =======  ===========================================================
slack          pass     54 of 54 items; worst setup +57.6 ps (func and sw_off, SS),
                        worst hold +6.7 ps (FF)
electrical     pass     19 of 19
routing        pass     6 of 6; no short, open or rule violation
drc            pass     3 of 3, on 89 of the die's 442 windows
lvs            pass     7 of 7; SRAMs as black boxes, metal traced to the pins
ir             pass     VDD_SW 1.21%, VSS 1.26%, VDD_AON 0.46% (limit 2.4%)
power          pass     4 of 4; SRAM power from 2.5 mW each, an estimate
grid, macros   pass     9 of 9 and 11 of 11
equiv, rtl     pass     6 of 6 each, with scan_en and scan_mode at 0
structure      pass     7 of 7, with the listed constant outputs and unread inputs
crossings      pass     8 of 8
design, bench  pass     14 of 14 and 16 of 16
gatesim        pass     24 of 24, synthesized and final netlists
coverage       pass     3 of 3
mutants        pass     29 of 30 and 19 of 20 caught, 2 and 2 found equivalent
size           pass     2 of 2
placement      pass     4 of 4
corners,       pass     14 of 14 and 3 of 3
parasitics
lock           pass     2 of 2
goals          pass     2 of 2
sdc,           error    the audit session of each mode ran out of its 180
constrained,            minutes (patience 3)
exceptions,
clocks
record         N/A      12 figures written to ``runs/signoff.csv``, the first
antenna        N/A      the kit has no antenna rules
frozen,        N/A      nothing of the kind is configured: no frozen table, no
levels,                 hardened block, no planted fault, no rebuilt view
faults,
rebuilt
=============  =======  ===========================================================

Constraint audits
-----------------

The four failed checks rest on one audit session a mode at SS. In the whole
run it traces each of the 1,472 ports alone, for setup and for hold, before
and after the exceptions, where the early run traces the bits of a bus
together. A trace took 3 to 10 s on this design. A probe on the same
database put most of it in clock reconvergence pessimism removal: with that
turned off, one trace took 0.3 s. When the 180 minutes ran out, the sessions
had traced these ports:

=======  ==================  =================
mode     before exceptions   after exceptions
=======  ==================  =================
func     1,447               752
shift    1,444               838
sw_off   742                 309
=======  ==================  =================

So a mode needs about six hours, and a whole run about seven, which no
session here can hold. The four checks stand in ``signoff/pending`` as tool
rows. In their place, the early run of the sign-off command on R4's routed
DEF (ideal clocks, no parasitics, the bits of a bus traced together) passes
sdc 30 of 30, constrained 26 of 26 and exceptions 3 of 3, and ``make
clock-report`` on R4 passes (``route4.rst``).

The counts above are rows, not ports. sw_off's 705 clamped outputs have no
path and write no row, so its first census was complete, and by the inputs
reached it was within 6% of func (*Constraint audit: the cost of one port
trace*). Run A1 later finished the four audits on the same layout with
patience 6, and all four passed (*Run A1: the constraint audits on the routed
layout*).

Worst paths
-----------

=====  ======  =====================================  ====================================  ========
check  corner  from                                   to                                    slack ps
=====  ======  =====================================  ====================================  ========
setup  SS      ``mesh_rsp_credit`` (port)             ``u_core/u_resp.owed[7]``             +57.6
setup  SS      ``u_core/u_window.pick_queue[0]``      ``u_core/u_resp.head_ready[17]``      +72.8
setup  SS      ``axi_awready`` (port)                 ``u_core/u_issue.write_ok``           +82.0
hold   FF      ``pwr_good`` (port)                    ``u_aon/u_sync_pwr.first_stage[0]``   +6.7
hold   FF      ``u_core/u_resp.slot_stream[34][10]``  ``u_core/u_resp.slot_stream[58][1]``  +9.8
hold   FF      ``u_core/u_retire.r_data[121]``        ``u_core/u_retire.r_data[79]``        +9.9
=====  ======  =====================================  ====================================  ========

The paths are from the sign-off command's reports of mode ``func``. The
worst setup path is a port budget: ``mesh_rsp_credit`` arrives 530 ps into
the cycle, and its register's clock now arrives earlier than before the
clock trim, against the same budget.

Mutant survivors
----------------

Two mutants survive, and neither can be told apart at the ports:

- 19 holds ``GATE_EN`` at 1 in the core clock's enable, so the core clock stops
  when idle even with gating turned off. Stopping the clock changes nothing at
  the ports, which the interface requires.
- 99 loads the first ingress stage's address on every edge instead of only on
  a valid flit. That stage's fields are read only in the cycle after a valid
  flit, when both load the same value.

Own checks
----------

``make signoff`` ran the own checks of commit 9fce551 after the command, and
every one passed. Its exit status is 1, from the sign-off command's verdict.

=====================  ==========================================================
check                  result
=====================  ==========================================================
scan shift             pass: 10 chains, 15,886 flip-flops
reset simulation       pass: 10 control outputs known after reset
isolation simulation   pass: 736 switched outputs forced unknown, none unclamped
Vt mix                 pass: SLVT 3.3% of 64,885 cells
clock report           pass: clk skew 47.3 ps at SS and 25.1 ps at FF
idle power             pass: 2.8% (0.593 mW against 21.078 mW; estimate)
floorplan              pass, on the placed DEF
power intent           pass: 728 clamps on their sources, 0 errors
=====================  ==========================================================

The power intent check warns that 8 outputs of ``u_core`` have no clamp in
the UPF. They are the scan chain outputs, whose clamps the scan stitch adds
and the UPF does not list. The later commits 1567805 and 6b0efa9 extended two
of these checks, and both pass on the same layout: the isolation simulation
now also loses the switched state at each power-down and runs a supply fault
(618 isolated samples), and the floorplan check reads the routed DEF (58.6%
utilization, every cell in the region of its supply).
