.. ----------------------------------------------------------------------------
.. ir_vss.rst    Static IR drop on VSS, trace and fix
.. ----------------------------------------------------------------------------

===================================
Run record: static IR drop on VSS
===================================

1. Worst point of release 1.1
=============================

The release 1.1 layout (run 22, commit b117d2a) passed sign-off with a
static drop of 1.57 % on VSS and 1.48 % on VDD, against 1.21 % and 1.46 % in
release 1.0. The sign-off run's ``ir/VSS.log`` reads as follows.

.. code-block:: text

   Net              : VSS
   Total power      : 6.33e-02 W
   Worstcase IR drop: 1.10e-02 V
   Percentage drop  : 1.57 %

The worst node is on the M1 and M2 VSS rail at y = 3.24 um, which rows 3
and 4 share, at x = 77.60 um. That is the east end of the rows in the pin
channel between banks 0 and 1, at the south edge. The rows there run from
67.932 to 77.868 um. The cells on that node are repeaters of the
pass-through bus, as these lines of ``ir/VSS.voltage.csv`` show.

.. code-block:: text

   load_slew11704,VSS,M1,77.5980,3.2400,0.010973
   rebuffer137,VSS,M1,77.3820,3.2400,0.010958
   rebuffer242,VSS,M1,77.1660,3.2400,0.010933

The east half of the channel foot (x from 72.66 to 77.9 um, the lowest ten
rows) holds 76 cells, 75 of them bus repeaters (``rebuffer*``,
``u_bus_pipeline.*`` and ``load_slew*``, mostly INVx2 to INVx11 and BUFx2 to
BUFx3). They draw 247 uA at the sign-off workload's power, 2 to 5 uA each.

The current leaves that node along the path in the table below. Currents
are those of ``ir/VSS.current.csv``.

======================================================  ========  ==============
Segment                                                 Current   Node voltage
======================================================  ========  ==============
M1 and M2 rail, y 3.24, from x 77.60 to 72.66 um        70 uA     10.97 mV
                                                        drawn     at the end
V2 to V4 stack at (72.66, 3.24)                         108 uA    5.12 mV
                                                                  at its foot
M5 strap, x 72.66, down to the M6 strap at y 2.673      262 uA
V5 at (72.66, 2.673)                                    310 uA
M6 strap, y 2.673, west to the M7 strap at x 68.96      227 uA
M7 strap, x 68.96, up to the M8 supply pin at y 6.16    289 uA    0 (pin)
======================================================  ========  ==============

So 5.85 mV of the 10.97 mV, more than half, is dropped along 5.2 um of bare
rail, and the rest in the stack and the straps above it.

2. Cause
========

The M5 straps repeat every 5.4 um with VDD and VSS 2.7 um apart, and the
grid build removes every strap that falls in a macro halo. A pin channel
leaves 9.94 um of rows, so a net keeps one or two straps there, depending on
where the pattern falls. The two channels of the south row fall at
different phases, because they lie 73.44 um apart, which is not a multiple of
2.7 um. The straps that remain are given below. The same straps run through
the channels of the north row.

=================  ==================  ==============  ==============  ===============
Channel            Rows (um)           VDD straps      VSS straps      Longest bare
                                       (x, um)         (x, um)         rail, VDD / VSS
=================  ==================  ==============  ==============  ===============
Banks 0 and 1      67.932 to 77.868    69.96, 75.36    72.66           2.51 / 5.21 um
Banks 2 and 3      141.372 to 151.308  145.56, 150.96  142.86, 148.26  4.19 / 3.05 um
=================  ==================  ==============  ==============  ===============

The VSS straps at 67.26 and 78.06 um of the first channel lie in the halos of
banks 0 and 1, the second only 0.18 um past the row end. The router's own
repair added one short strap at x = 76.62 um, which feeds the two lowest
VSS rails (y = 2.16 and 2.70 um) and no other.

Grid and macro settings are the same in releases 1.0 and 1.1, so the
bare rails were there in release 1.0 too. What changed is which rails the
bus repeaters load. Release 1.0 was rebuilt to compare (an export of commit
99277ca, ``make THREADS=4 final``, then ``signoff run
signoff/bufflehead_rsz.toml --only ir``), and gave 1.21 % and 1.46 % again.
The table gives the current east of the strap at 72.66 um on each VSS rail of
the channel foot, and the highest rail voltage there, in both releases.

=========  ====================  ====================
Rail y     Release 1.0           Release 1.1
(um)       (uA, mV)              (uA, mV)
=========  ====================  ====================
2.16       48.7, 3.74            31.2, 4.71
2.70       74.5, 3.75            36.0, 3.79
3.24       18.3, 4.37            70.1, 10.97
3.78       52.9, 6.14            63.0, 8.46
4.32       22.9, 4.54            49.9, 7.60
=========  ====================  ====================

In release 1.0 most of this current sat on the two rails that the short
strap feeds. In release 1.1 the repeaters were placed anew, and most of
them landed on rails 3.24 to 4.32, which are fed from 72.66 um alone. Release 1.0's own VSS worst point (8.44 mV at x = 68.42,
y = 59.40 um, a clock buffer) is the west end of the same channel beside
bank 4, so the cause was the same there.

VDD has the mirror case. Its worst point in both releases is the west end
of the channel between banks 2 and 3 (x = 141.4 to 141.6, y = 2.43 um), where
its rails run 4.19 um past the strap at 145.56 um under bus repeaters
(rebuffer349, rebuffer374 and others). Those repeaters drew 198 uA in
release 1.0 and 165 uA in release 1.1 in the west half of that foot, so VDD
moved only from 1.46 to 1.48 %.

3. Fix
======

The cause is in the grid, so the fix is made there, before the base layout
is built. Three ways were weighed.

* Moving the M5 offset. The two channels differ in phase by 0.54 um, so no
  offset gives both nets two straps within 2.7 um of every channel end. The
  best case leaves 3.9 um of bare rail, and every M5 strap of the block
  moves, with the routing around them.
* Spreading the bus repeaters with a partial blockage at the channel foot.
  The bare rail would stay for whatever cells are placed there next.
* A strap at each rail end that runs more than half a pitch (2.7 um) past
  the last strap of its net. The router's grid build has this as an option.

The third was taken. The power stage's hook gives the option to the grid
build (commits 5cb1bd1 and 08dea63, and Tools of the resize engine, section
4.13). It adds eight M5 straps, each from y = 2.1 to 92.6 um through the
channels of both macro rows, at the x positions below.

=====  ========================================================
Net    Straps added (x, um)
=====  ========================================================
VSS    68.604, 77.196, 119.916, 150.636, 172.236
VDD    46.476, 99.276, 142.044
=====  ========================================================

No rail end in a channel is then more than 0.7 um from a strap of its net.
Outside the channels the grid is unchanged.

4. Results
==========

The layout with the fix was built on commit 08dea63 with ``make THREADS=4
final`` (its final DEF equals that of the working tree that was measured),
and checked with ``signoff run signoff/bufflehead_rsz.toml --only ir,grid``
(grid 7 of 7 and ir 2 of 2 passed), ``signoff run
signoff/bufflehead_rsz.toml --only routing,slack,electrical`` (5, 45 and 13
items passed) and ``make check-route`` (PASS). The figures are compared
below. Sign-off slack of the two releases is that of their release runs
(runs 17 and 22), and the flow's slack is its final report.

=================================  ================  ================  ================
Figure                             Release 1.0       Release 1.1       Rail-end straps
                                   (99277ca)         (b117d2a)         (08dea63)
=================================  ================  ================  ================
VSS worst drop                     8.44 mV, 1.21 %   11.0 mV, 1.57 %   4.93 mV, 0.70 %
VSS worst point (x, y um)          68.4, 59.4        77.6, 3.24        80.9, 130.68
VDD worst drop                     10.2 mV, 1.46 %   10.4 mV, 1.48 %   7.33 mV, 1.05 %
VDD worst point (x, y um)          141.4, 2.43       141.6, 2.43       77.8, 2.43
Supply pins over 7 mV, VSS / VDD   60 / 129          192 / 121         0 / 35
Sign-off workload power            72.3 mW           63.3 mW           63.7 mW
Sign-off setup / hold              +11.5 / +8.5 ps   +20.1 / +9.5 ps   +18.7 / +8.3 ps
Flow setup, func, SS               +10.9 ps          +20.5 ps          +26.3 ps
Flow hold, FF                      +9.1 ps           +10.0 ps          +10.0 ps
Signal wire length                 n/r               658,099 um        662,330 um
Routed nets, router violations     84,768, 0         84,625, 0         84,730, 0
Edges over adjusted capacity       6                 2                 5
=================================  ================  ================  ================

The former worst VSS node at (77.6, 3.24) now reads 1.7 mV, and the former
worst VDD node at (141.6, 2.43) 4.6 mV. The new VSS worst point lies on the
top row at the north edge, beside a clock buffer. The new VDD worst point
is the east end of the channel between banks 0 and 1, where VDD runs 2.5 um
past its last strap, under the 2.7 um at which a strap is added. The five
global routing edges over their adjusted capacity lie at the M4 pins of
bank 2, and all have free tracks. Sign-off slack came out 1.4 ps lower in
setup and 1.2 ps lower in hold than in release 1.1, both at the same
corners, while the flow's own setup report rose by 5.8 ps. The straps take
M5 tracks in the channels, so placement and repair differ throughout the
block. No run with another placement seed was made to size that spread.

5. Not checked
==============

No whole sign-off run was made on the fixed layout. DRC, LVS and the power
check were not run on it, so the spacing of the new straps and their via
stacks is judged only by the router's checker. The fix rests on an option
of the router's own. A flow without it builds the old grid with no error,
and only the ir check would show the drop again. The release 1.0 layout was
rebuilt from an export of its commit rather than a clean checkout with
``make signoff``. The fix was not built on the base layout with spare cells,
whose new stage comes after the grid.
