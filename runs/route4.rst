Run R4, the clock tree trimmed on trial routes
==============================================

Run R3 missed the clock report's skew limit by 1.5 ps: 61.5 ps at SS against
60 ps. Its latest registers, up to 366.8 ps, all hung below one BUFx12f leaf
of the gated tree that also carries the completion banks' SRAM clock buffers.
Below it, a BUFx8 driving four large clock gates took 54.6 ps for its stage,
where a typical BUFx8 of the tree takes about 40 ps, and three more BUFx8 with
one clock gate each took 38 ps. A second pass of the tree builder's rebalance
changed nothing there. The tree builder balances on placement estimates, and
those put the branches of the tree within 23.8 ps of each other.

R4 adds the stage ``clock_trim`` between the tree and global routing. It
routes the placed tree, extracts it, reads the arrival of ``clk`` at the
registers at SS as the clock report does, and sizes up to BUFx12f each BUFx8
of the tree whose registers arrive on average more than 18 ps after the mean
of all registers. A second trial route then only measures, and the routes
are dropped before global routing. Everything else is R3: the frozen RTL, the
placement and the repair steps. The flow is that of commit 9fce551 on 8
threads, rebuilt by ``make signoff`` from a clean checkout. Commit 39197ee
rebuilt the same routed DEF (SHA-256 b1f12914). The picture is ``route4/route.png``, from ``make route-picture``
scaled to 460 pixels wide.

Trim
----

===============================  ========  ========  ========  ===========
trial route                      min ps    mean ps   max ps    spread ps
===============================  ========  ========  ========  ===========
1, the tree as built             305.2     332.8     371.9     66.8
2, after sizing 25 buffers       305.0     330.4     352.5     47.5
===============================  ========  ========  ========  ===========

The trial figures take the arrival at the first register of each leaf net,
from the log of the ``clock_trim`` stage. A second round of sizing was tried
and left out: on its trial routes the spread went to 50.3 ps, since the
larger buffers load the nets above them, and the clock report then read 46.0
ps, against 47.3 ps with one round.

Timing
------

==========================  =======  =====  =======  =======  ==========  ==========
stage                       setup    setup  hold     hold     router      cell area
                            SS WNS   TNS    SS WNS   FF WNS   violations  um2
==========================  =======  =====  =======  =======  ==========  ==========
clock tree, repaired        +10.5    0      +25.2    +10.0    n/a
global route, repaired      +21.3    0      +34.2    +10.8    n/a
detailed route, extracted   +43.1    0      +22.0    +7.2     0           23,851
==========================  =======  =====  =======  =======  ==========  ==========

Timing is the flow's own, in ps. The clock tree row equals R3's, since the
trim comes after it. Setup after routing is 12.8 ps less than R3's: the
worst path now runs from the input ``mesh_rsp_credit`` to a register of the
response unit, whose clock arrives earlier than before while the port budget
still counts from the registers' mean. Ten gcell edges ended above the
capacity held back for detailed routing (R3: two), and detailed routing left
no violation.

Clock report
------------

===========  ======  ==================  =========  =========  ==========  =========
clock        corner  sinks               min ps     mean ps    max ps      skew ps
===========  ======  ==================  =========  =========  ==========  =========
``clk``      SS      15,867 registers    304.8      329.5      352.1       47.3
``clk``      SS      12 SRAM pins        321.0      331.9      340.4       19.4
``clk``      SS      380 always-on       315.6      329.0      344.2       28.7
``clk``      FF      15,867 registers    182.0      192.4      207.1       25.1
``clk``      FF      12 SRAM pins        186.3      196.2      210.3       24.1
``clk_aon``  SS      19 registers        76.9       77.5       77.8        1.0
``clk_aon``  FF      19 registers        41.2       41.9       42.3        1.1
===========  ======  ==================  =========  =========  ==========  =========

Every limit and structure rule of the clock report passes, and its row leaves
``signoff/pending``. The earliest registers are now those of the ingress
receive registers, which are clocked ahead of the core's root clock gate and
sit 25 ps before the mean; the trim does not slow a branch down.
