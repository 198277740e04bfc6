.. ----------------------------------------------------------------------------
.. area_budget.rst    Standard-cell area budget of the release 1.2 base
.. ----------------------------------------------------------------------------

===============================================
Run record: area budget of the release 1.2 base
===============================================

1. Input and method
===================

The layout is the release 1.2 base, run 25, rebuilt from the committed
scripts (digest equal to the committed one). Its final DEF and netlist were
read with the ASAP7 cell LEFs and the two SRAM LEFs of the platform:

.. code-block:: text

   python3 scripts/area_budget.py build/flow/final.def build/flow/final.v \
       --output build/flow/reports/area_budget.rpt

The script needs ``FLOW_HOME`` for the LEFs and reads ``flow/settings.tcl``
for the spare plan. It took 8 s. It sorts every placed instance into one
kind by its master or by the name that the flow step gave it, and stops
with a non-zero exit if an instance fits no kind, a master has no LEF size,
or the layout and netlist hold different cells. The delay cells and hold
buffers are then traced through the netlist to their cause.

The figures of the specification come out exactly, with its own
definitions: every placed cell except taps, fillers and macros is a
standard cell, a delay cell is any ``HB*xp67`` master, a clock buffer is a
``clkbuf_`` cell and a spare cell is a ``spare_c`` cell.

.. code-block:: text

   standard-cell area                    12,392.7 um2
   placed standard cells                   78,651
   delay cells (HB masters)                 5,282
   clock tree buffers (clkbuf_)               882
   spare cells (spare_c)                      952
   clock tree buffers traced from clk and pclk      882
     of them not named clkbuf_                        0
   cells named by hold repair and the hold ECO    5,038

The 882 ``clkbuf_`` cells are exactly the buffers found by tracing the
clock nets from ``clk`` and ``pclk`` to the clock gates and clock pins. The
952 spare cells are 56 clusters of 17 cells, tie cells and the flop
included. The 5,038 cells named by hold repair and the hold ECO equal the
hold column of run 25 in the table of layout runs.

These definitions differ from the kinds of this budget in three places.
Taps are a kind of their own but stay out of the total, as in the
specification. They add 4,828 cells and 140.8 um2, which would give 83,479
cells and 12,533.4 um2. The delay cells by master include 420 port buffers
that hold repair resized to ``HB`` masters, and leave out 176 buffers that
hold repair inserted with ``BUF`` masters, which count here as repair
buffers and join the delay cells in the cause table of section 4. The scan
enable tree (701 buffers) is a kind of its own, and the 111 cells that setup
repair rebuilt at global routing (``remap*``) count as logic.

2. Budget by kind
=================

The table gives the placed standard cells by kind. Flops and logic take
91% of the area, and the cells that the layout adds for timing, clock and
test take the rest.

=============================  ========  ==========  ======
Kind                           Cells     Area (um2)  Share
=============================  ========  ==========  ======
Logic                          49,280    5,364.1     43.3%
Flops                          16,071    5,893.4     47.6%
Clock gates                    128       75.4        0.6%
Clock tree buffers             882       145.2       1.2%
Repair buffers                 5,355     391.7       3.2%
Scan enable tree               701       75.4        0.6%
Delay cells                    5,282     349.6       2.8%
Spare cells                    952       98.0        0.8%
Total                          78,651    12,392.7    100%
Taps, apart                    4,828     140.8
Fillers, apart                 347,418   9,739.4
Macros, apart                  10        8,730.1
=============================  ========  ==========  ======

The flops are 16,052 scan flops, 11 lockup latches and the 8 flops of the
reset synchronizers. Logic holds 47,926 cells of the units, 1,243
synthesized cells at the top level (mostly inverters on the outputs of the
bus and tensor registers) and the 111 rebuilt cells. The repair buffers are 4,045 from design and timing
repair (294.3 um2, 2,919 of them inverters), 1,134 port buffers (83.0 um2)
and the 176 hold buffers (14.3 um2). The delay cells are 3,757 ``HB1``,
586 ``HB2``, 554 ``HB3`` and 385 ``HB4`` cells.

3. Budget by unit
=================

A cell belongs to the unit that its instance name starts with. A cell that
the layout added without a unit in its name (tree, repair, port, hold and
scan enable buffers and the rebuilt logic) belongs to the unit of the cells
it serves. These are its loads, followed on through other such cells, and
one unit must hold more than half of them, otherwise the cell is shared. A
cell whose loads are all ports or top-level logic takes the unit of its
driver. The 19 spare clusters placed for a unit or a unit's clock gate
belong to that unit, and each of the 37 grid clusters to the unit with the
most cells within 10 um of its centre. The table gives the areas in um2.

===================  ======  ========  =======  =======  =====  =====  ======  =======  =====  =====
Unit                 Cells   Area      Logic    Flops    Gates  Tree   Repair  Scan en  Delay  Spare
===================  ======  ========  =======  =======  =====  =====  ======  =======  =====  =====
u_horizontal_filter  18,382  3,144.0   1,528.8  1,442.0  9.9    31.0   52.5    15.0     43.8   21.0
u_color_matrix       12,498  1,809.8   1,129.4  585.5    3.6    11.8   33.3    8.5      27.3   10.5
u_tensor_output      9,107   1,529.1   529.5    895.3    9.8    25.3   33.2    15.4     11.9   8.7
u_vertical_filter    9,614   1,336.8   914.1    352.6    2.0    7.5    32.0    3.1      8.1    17.5
u_sequencer          7,234   1,105.0   512.8    524.0    10.5   11.9   13.0    6.2      16.1   10.5
u_pixel_input        3,619   720.5     116.7    512.9    4.7    10.8   15.1    3.3      50.1   7.0
u_bus_pipeline       3,964   605.0     30.2     381.1    1.4    5.4    103.6   5.2      78.2   0.0
u_line_buffer        3,297   586.4     48.4     420.3    21.4   16.1   13.1    5.0      60.4   1.7
u_tensor_convert     3,499   535.2     223.8    282.9    3.1    5.1    2.6     3.2      7.6    7.0
u_bank_crossbar      2,029   295.9     154.7    107.4    0.6    2.5    24.1    0.5      4.5    1.7
u_descriptor_queue   1,343   216.0     31.0     138.2    2.8    2.8    6.6     1.1      28.3   5.2
u_apb_registers      1,092   195.9     59.1     122.1    2.1    4.6    4.1     2.1      1.7    0.0
u_descriptor_port    850     173.9     19.2     124.7    3.5    3.5    4.3     1.7      10.0   7.0
top level            1,957   118.8     66.4     0.0      0.0    1.2    51.3    0.0      0.0    0.0
shared               137     14.5      0.0      0.0      0.0    5.5    2.6     5.1      1.3    0.0
u_reset_control      29      5.8       0.2      4.6      0.0    0.2    0.3     0.0      0.5    0.0
Total                78,651  12,392.7  5,364.1  5,893.4  75.4   145.2  391.7   75.4     349.6  98.0
===================  ======  ========  =======  =======  =====  =====  ======  =======  =====  =====

The bus pipeline carries the most delay cells and repair buffers for its
size. Its entry needs hold delay on every bit, and 1,066 repair buffers
(83.9 um2) serve it, at least 957 of them on the 512 wires from stage 1 at
the west edge to the output registers at the east edge, about 260 um away. The top-level row is mostly the
bus output's inverters and port buffers, whose drivers are top-level cells.
The shared cells are the trunks of the clock tree and the scan enable tree.

4. Delay cells by cause
=======================

Each delay cell and hold buffer was traced forward through buffers, delay
cells and inverters to its load pins, and back the same way to its driver.
Inverters are passed as well, because a synthesized inverter stands between
many chains and their register or SRAM pin. The causes are tested in the
order of the table's note, and the table gives each cause with the number
of load pins that its cells serve (ends).

=========================  ======  =======  ==========  =====
Cause                      Delay   Hold     Area (um2)  Ends
                           cells   buffers
=========================  ======  =======  ==========  =====
Scan shift                 2,559   45       153.1       2,303
Bus entry                  1,021   67       82.0        513
Functional, SRAM inputs    938     62       73.5        1,084
Other ports                323     0        26.8        389
Functional, registers      347     2        20.5        327
Descriptor port            90      0        7.7         68
Reset                      4       0        0.3         7
Total                      5,282   176      363.9
=========================  ======  =======  ==========  =====

Reset comes first (``rst_n``, ``presetn`` or a reset synchronizer flop at
either end), then the ports by the driving input (``wbk_in_*``, ``desc_*``,
any other), then a load on an output other than ``scan_out``, then scan
shift (an SI pin or ``scan_out`` fed from a scan flop or lockup latch), then
SRAM inputs, and registers for the rest. Other ports are 318 cells on
``pix_tdata``, one on ``pix_tlast`` and four between ``scan_in`` and the
first flop of a chain. No delay cell or hold buffer stands on a path to
``scan_out``.

5. Largest items, causes and fixes
==================================

Every return below is an estimate from this layout's counts. None was
built or timed.

=========================  =============  ====================================================  ===========
Item                       Now            Fix at the cause                                      Estimated
                           (cells, um2)                                                         return (um2)
=========================  =============  ====================================================  ===========
Scan shift hold            2,604, 153.1   stitch each stripe's flops grouped by clock gate      106 to 139
SRAM input hold            1,000, 73.5    launch SRAM inputs on the falling edge of the clock   up to 73
Bus entry hold             1,088, 82.0    minimum input delay of the bus from the sending       up to 52
                                          register, about 48 ps at FF
Other port hold            413, 34.5      minimum input delay as for the bus                    about 31
Bus pipeline repair        1,066, 83.9    bus entry and exit pins on one edge                   up to 84
Other repair buffers       2,979, 210.4   not traced to a timing cause                          none given
=========================  =============  ====================================================  ===========

Scan shift is the largest hold item. The script grouped the 16,087 links of the
32 chains by the clock of their two ends:

.. code-block:: text

   link                           links    with   cells   area um2
   same leaf buffer               7,125      11      11        0.7
   same gate, other leaf            912      22      22        1.3
   other gate                     8,050   2,221   2,571      151.1

   gate changes along the chains                  8,050
   the same, flops of a chain grouped by gate       660

A link between flops of one clock gate almost never needs delay, and a link
between two gates needs 0.32 cells on average. The chains are ordered by
placement alone, column by column in each stripe, so they change gate on
half their links. Ordered with each stripe's flops grouped by gate, which
the scan stitch already knows before the tree is built, the chains would
change gate 660 times. At the present rate that leaves about 12 um2, and at
the rate of the links that now need cells (1.16 cells each) about 45 um2,
so the return is 106 to 139 um2. Links between gates would grow longer,
which was not measured. The scan outputs carry no hold cells, so their pin
positions return nothing on this layout.

At the SRAM inputs the macro timing models ask for 50 ps of hold on every
input at every corner. The registers that drive these pins are already
clocked after the macros, eight or nine cells from the clock port against
seven for the macros (counted in the netlist), and most paths hold one
inverter, so hold repair filled the rest with one or two cells on almost every pin. Launching the
write data, address and enables on the falling edge gives half a period of
hold margin on paths with no logic, at the cost of half a period of setup
and of an edge change in the scan chains. Every SRAM input cell would go.
The hold figure of the SRAM that is finally built would change this item
as much, either way.

The bus entry needs about 48 ps of data delay per bit at FF, measured on
the 1.6 GHz grade's trial (Run record: 1.6 GHz speed grade, section 1).
This layout meets it with one to four cells per bit (104, 252, 148 and 9
bits), and the paths from the pins to bus stage 1 hold 97.0 um2 with the
port buffers. The cause is the interface's minimum input delay of 0 ps
against the derate, uncertainty and hold time (Run record: hold cells,
clock tree and the hold ECO, section 7). A minimum input delay of about
48 ps at FF, from the sending register's own clock-to-output and wire,
would leave each bit its port buffer (513 at 0.087 um2) and return up to
52 um2. The one delay cell per bit of the 1.6 GHz grade (513 ``HB4`` cells,
33 more from the hold ECO) would halve the count but return only about
5 um2, because an ``HB4`` is nearly as large as two ``HB1`` cells. The
other port hold of the table, on the pixel, descriptor and scan inputs,
has the same cause and fix.

The bus pins enter on the west edge and leave on the east edge, so each of
the 512 bits crosses the die between the stages, and design and timing
repair split these wires with at least 957 of the unit's 1,066 repair
buffers. With the entry and exit pins on one edge most of them would go,
but the pin positions of release 1.2 are fixed for the integration, so
this return needs a change of the pin plan. The other 2,979 repair buffers are the largest item that
this budget does not trace to its cause. Of all 4,045, 1,485 drive ten or
more loads and 891 are driven straight from a flop, which points to
high-fanout register outputs. Scan
itself costs about 1,170 um2 in the flops, 0.073 um2 for each of the 16,052
between ``SDFHx1`` and ``DFFHQNx1``, which the 32 chains of the targets
require.

Together the four hold fixes would return about 260 to 295 um2, or 2.1 to
2.4% of the standard-cell area, within the present pins.

6. Checks and open points
=========================

The script failed as it must on two altered copies of the final DEF, one
with an instance renamed to a name of no kind (``1 instances of no kind,
first mystery_rebuffer1``) and one with a master that no LEF holds (``no
LEF size for HB9xp67_ASAP7_75t_R``). Its tests on a made-up layout pass on
a good case and fail on a master without a size, an instance of no kind and
a layout that differs from its netlist.

The hold cells of runs 29 to 39 in the table of layout runs are counted by
``scripts/layout_figures.py``, which gives 5,045 for run 25. Its pattern
also matches the seven nets that the hold ECO names (``eco_hold_net_*``),
so the cells alone are 5,038.

No timing was run. The scan order, the falling-edge launch and the bus
input delay were not tried, and the 48 ps need of the bus entry is the 1.6
GHz grade's and was not measured on this layout. The unit of a grid spare
cluster depends on the 10 um reach that was chosen.
