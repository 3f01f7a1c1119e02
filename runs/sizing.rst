Window depth from the first synthesis
=====================================

The window depth W sets the size of the issue, completion and age matrices,
and with them most of the register count. The specification plans about
50,000 standard cells and accepts W from 32 to 64. W is the value in that
range whose first synthesis comes nearest to 50,000 cells.

Settings
--------

Each sweep read one copy of the RTL and the functional constraints at the slow
corner. LVT, RVT and SLVT cells were mixed, and the SRAM macros were black
boxes with their timing views. The synthesis settings were those of the flow:
registers kept by name and polarity, flip-flops that have a scan twin only,
the always-on and switched modules kept as modules with their own ports, leaf
clock gates on register banks of 4 to 32 bits that share an enable, and medium
effort. Cell counts leave out the ten macros.

Results
-------

The units were still being reworked, so the sweep was run on two copies of the
RTL, taken a few minutes apart. The table gives the later one.

===  ===============  ==========  ===========  ===============  =====  ===============
W    standard cells   flip-flops  clock gates  cell area (um2)  SLVT   estimated slack
===  ===============  ==========  ===========  ===============  =====  ===============
32   33,034           10,744      583          5,426            2.2%   +4 ps
48   41,934           13,393      614          6,852            2.0%   +1 ps
52   44,555           14,151      622          7,252            1.8%   +4 ps
56   47,701           14,957      629          7,694            1.7%   +1 ps
57   48,480           15,166      632          7,811            2.0%   +2 ps
58   50,572           15,378      634          8,038            2.6%   +15 ps
59   51,431           15,593      637          8,152            3.2%   +9 ps
60   51,389           15,811      638          8,217            2.6%   +1 ps
64   55,766           16,714      645          8,803            3.1%   +25 ps
===  ===============  ==========  ===========  ===============  =====  ===============

The slack is the synthesis estimate of placed wires and a built clock tree at
1,176 ps, before any repair. The flip-flop count grows smoothly with W, but the
cell count of single runs scatters by up to 3% around its trend, as W = 59 and
60 show.

The earlier copy of the RTL gave the same answer: 47,710 cells at W = 56,
53,459 at W = 57 (a run that spent area and SLVT cells on paths met with 2 ps
to spare) and 50,752 at W = 58. Between the two copies the count at W = 48
fell from 46,001 to 41,934, and a build of the first complete RTL had given
50,755 there.

Without leaf clock gates every register with an enable keeps a multiplexer in
its data path. At W = 58 on the earlier copy that gave 65,535 standard cells,
29% more. Each flip-flop also brings an inverter, because the scan-capable
flip-flops have only an inverted output and the registers keep their polarity.

Choice
------

W = 58 gives the count nearest 50,000 on both copies of the RTL (50,572 and
50,752, about 1.5% over). W = 57 comes next (48,480, 3% under).

The choice must be checked again when the RTL is frozen, with the same
settings, since the count at a given W has moved by 17% while the units were
written.

Not checked
-----------

The counts are from synthesis alone. Buffers, hold repair and the scan
flip-flops of the layout come on top, and timing rests on an estimate with the
typical-only SRAM views.
