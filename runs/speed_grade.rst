.. ----------------------------------------------------------------------------
.. speed_grade.rst    Run record: the 1.6 GHz speed grade
.. ----------------------------------------------------------------------------

================================
Run record: 1.6 GHz speed grade
================================

1. Trial
========

Run 29 placed the release 1.2 RTL, the base's RTL with the patch of release
1.2, with the release flow at 625 ps (commit 52d775d, ``make GRADE=1600
final``, eight threads). Synthesis took the grade's constraints, and scan,
clock gates, derates and uncertainty were in. The flow's own timing read
+6.8 ps of setup at SS and +10.1 ps of hold at FF. The sign-off command,
run with ``--only slack,clocks,electrical,sdc``, read +8.9 ps of setup and
+9.7 ps of hold in the functional mode, and passed ``clocks`` and ``sdc``.
Two items failed, both on ``rst_n``.

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   fail removal/shift/FF: -0.014436 ns (at least 0), rst_n to
        u_reset_control.u_core_sync.sync_reset_n$_DFF_PN0_/RESETN

Setup repair had removed 1,422 buffers at detailed placement, the input
buffer of ``rst_n`` among them, so the port drove five pins directly and the
shift-mode removal path lost the buffer's delay.

The endpoints were grouped by class with ``make path-classes``, setup at SS
below 60 ps and hold at FF below 25 ps, each corner in a session of its own.
The worst setup path of each class is given below, in ps.

======================  =========  ======  ==========  ==========  ======  =====
Class                   Endpoints  Worst   Launch      Logic       Delay   Most
                                           clock       (cells)     cells   delay
                                                                           cells
======================  =========  ======  ==========  ==========  ======  =====
Gate enables            2          +44.1   port        23.6 (1)    0       0
Bus entry               513        -0.2    port        0 (0)       206.8   4
Bus exit                89         +34.1   284.2       117.0 (2)   0       0
Pixel input             57         +20.3   280.3       399.9 (13)  32.1    5
Descriptor port         5          +23.0   port        141.4 (6)   147.3   3
SRAM read, crossbar     229        +30.8   280.7       458.8 (17)  0       0
Multiplier and matrix   700        +16.5   277.6       490.0 (17)  0       1
Conversion              68         +13.0   port        208.0 (9)   31.3    2
Sequencer               107        +34.2   284.4       459.9 (19)  0       0
======================  =========  ======  ==========  ==========  ======  =====

Hold at FF was +10.1 ps or more in every class, at the hold repair's margin,
mostly on scan inputs. Of the 513 bus entry bits, 170 were below 25 ps at
FF, and the bits carried up to four delay cells in series, which hold repair
had added at the tree, at global routing and in the hold ECO. The worst bit
is shown below, with its FF hold report after it.

.. code-block:: text

                         283.3  283.3   clock network delay (propagated)
                         342.0  625.3 v input external delay
        1    0.5   10.6    1.9  627.1 v wbk_in_data[7] (in)
        1    0.7   18.2   32.3  659.4 v input6607/Y (HB1xp67_ASAP7_75t_R)
        1    0.6   16.7   34.0  693.4 v hold19889/Y (HB1xp67_ASAP7_75t_R)
        1    0.7   28.3   79.4  772.8 v hold12164/Y (HB3xp67_ASAP7_75t_R)
        1    0.8   24.9   61.1  833.9 v hold12165/Y (HB2xp67_ASAP7_75t_R)
                         247.5  872.5   clock network delay (propagated)
                                -0.2   slack (VIOLATED)

    149.1  149.1   clock network delay (propagated)       FF, reference
    185.9  185.9   clock network delay (propagated)       FF, register
     28.8   slack (MET)

At FF the register is clocked 36.8 ps after the reference register that the
input bound counts from, with the derates of both clock paths in, so each
bit needs that delay, the uncertainty and the hold time before its register.
Hold repair met it with several cells on most bits.

2. Runs to the grade's layout
=============================

Each run below changed the layout scripts of the grade alone. The 1.475 GHz
base was rebuilt three times after changes of shared scripts, and in both
release runs, and gave the digest of release 1.2 every time. The slacks are
the flow's own, at SS and FF.

====  ===========================================================  ======  ======  =========
Run   Change                                                        Setup   Hold    Bus bits
                                                                                    with two
                                                                                    delay cells
====  ===========================================================  ======  ======  =========
29    trial, release flow at 625 ps                                +6.8    +10.1   most, up to
                                                                                    four
30    pins from the release 1.2 table, port buffers kept, one     +9.0    +10.1   most
      delay cell per bus bit at the register
31    the bit's delay cell and register net kept from repair      +17.0   +10.2   most
32    every net of the bit kept, hold ECO may release one         +24.6   +10.0   49
33    RVT port buffer on every bus bit, cell sized by the         +0.8    +10.0   107
      estimated deficit
34    the largest cell on every bit                               +1.5    +10.0   146
35    cell at the pin ahead of the port buffer, valid bit         +2.5    +10.0   33
      keeps its fast buffer
36    root buffers of clk and pclk moved to their pins            +14.1   +10.0   21
37    root buffer of clk alone moved to its pin                   +18.8   +10.0   n/r
====  ===========================================================  ======  ======  =========

Run 30 named the new cells by the names given to ``insert_buffer``, which
appends a suffix, so nothing was kept, and later repair added cells on every
bit. Run 31 kept the register's net, and hold repair then put its cells
between the pin and the port buffer. Run 32 kept every net from the pin to
the register and stopped in the hold ECO, which may not add a cell on a
kept net, so the ECO now releases the net of each endpoint that it mends. Of the bits below
the ECO's 10 ps margin, none was below 6.6 ps.

The estimate at the tree was 10 to 15 ps from the routed hold of the same
bits in either direction, so in run 33 the smaller cells that it chose left
more bits under the margin, and the grade now takes the largest cell on every
bit. The RVT port buffer of run 33 also slowed ``wbk_in_valid`` on its way to
the stage 1 gate, whose enable then missed setup by 7.4 ps, and run 35 keeps
the fast buffer on that bit. In run 35 the delay cell stands at the pin and
the port buffer drives the register with a sharp edge, which lowers the
register's hold time. The cell count of the bus entry is 513 ``HB4xp67``
cells, and 33 bits take a second cell from the hold ECO.

Runs 36 and 37 moved the root buffer of the tree to the clock pin after the
tree was built, where the tree builder had left it 22 um away with 12 ps of
trunk wire ahead of every register. Setup rose to +14.1 and +18.8 ps, but
the sign-off command then read a hold miss in the shift mode on the path from
``control_pause`` in the ``pclk`` domain to the first stage of its
synchronizer in the ``clk`` domain, -34.7 ps at FF in run 36 and -42.4 ps in
run 37. The two clocks are in phase at their pins in that mode and the
``pclk`` tree is 140 ps shorter at FF, so the path needs about 150 ps of
delay. The flow's hold ECO gives each endpoint one delay cell, at most an
``HB4xp67`` of about 48 ps, and in run 35 the repair before routing had left
that path within its reach. Both runs were set aside, and the grade keeps
the tree as built.

The clock tree moved between runs that changed only the placement. The
unit gates of run 35 are clocked about 30 ps later than in the trial
(139.8 against 111.2 ps at SS for the horizontal filter's gate), and the
registers' insertion ranged 275 to 338 ps against 243 to 315 ps. The derate
on the longer insertion costs the port paths about 3 ps, and the tree is the
largest single cause of the differences of setup slack between these runs.

3. Sign-off of run 35
=====================

Run 35 is the layout of commit a7169ff, rebuilt from a second checkout with
the same DEF digest. ``signoff run --only slack,electrical,clocks,ir`` read
+5.3 ps of setup at SS and +8.3 ps of hold at FF, with every electrical item
and both IR items passing.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 261 s
   PASS  slack        45 of 45 items passed, 262 s
   PASS  ir           2 of 2 items passed, 675 s

The power run on its routed netlist gave the following, at TT with the
testbench's activity at 625 ps.

.. code-block:: text

   window       cells mW     bus mW   SRAMs mW   block mW
   idle            1.413      0.952      1.289      2.702
   halfload       17.905      8.078      7.718     25.622
   sustained      33.997      8.085     14.113     48.110
   FIGURE idle_power_pct 4.2
   FIGURE halfload_power_pct 52.7

The abstract comparison passed on all 1,654 pins, and scan shift through the
32 chains, the four-state checks, the gate timing at three levels, the spare
check, the gated-flop share (97.9%) and the SLVT share (17.3%) passed at the
grade's clock.

4. Views of the grade
=====================

The first ``make GRADE=1600 views`` on run 35 failed two read-backs.

.. code-block:: text

   FAULT port ten_tready input setup: 5.9 ps against 4.6 ps flat
   FAIL model build/g1600/views/work/top_SS.rpt
   FAULT block all setup: 124.4 ps against 138.2 ps flat, 12.0 ps allowed
   FAIL sdc build/g1600/views/work/sdc_func_FF.rpt

The flat worst path of ``ten_tready`` at TT on run 37 ended at
``credit_pending[1]`` with 123.6 ps, and the model read 126.2 ps, which is
the flat slack of the next endpoint. With the full adder's arc from CON to
SN cut in the flat session, the flat slack became 126.2 ps as well: the
model writer leaves out that arc, which runs from one output of the cell to
another, and the worst path passes through it. The model step now times
every port with and without such arcs and raises the port's checks in the
model by the difference (``scripts/model_arcs.py``, which stops on an
unreadable line, a missing pin, or an output that would need a correction).
On run 35 it raised ``ten_tready`` setup by 1.3 ps at SS and nothing at TT
and FF, and the three models passed.

The block row of the constraint read-back allowed a fixed 12 ps, while the
worst setup path of the block at FF was the bus output, whose own row allows
its reconvergence credit of 13.8 ps plus 1.5 ps. The block row now takes the
credit of the interface row that holds the same worst path on both sides,
and keeps the fixed 12 ps otherwise. It passed on run 35 and failed on a
copy of the report with the block's setup lowered to 110.0 ps.

Every other view passed: the three timing models, the six constraint
read-backs, the abstract in a small top and the power reports.

The power check takes the grade's limits as options. Run with the 1.475 GHz
grade's sustained limit of 44.752 mW on the grade's activity, it failed as
it must:

.. code-block:: text

   FIGURE sustained_block_limit_mw 44.752
   power targets missed: sustained block 48.110 mW over 44.752 mW

5. Release runs
===============

``make signoff-1600`` from a clean checkout of commit 534be8f, with
``build/`` a link to an empty folder (run 38, eight threads, 57 minutes),
rebuilt the grade, found its final DEF equal to ``runs/g1600_digest.sha256``
and ran the whole sign-off with ``--record``. Its figures are those of run
35: +5.3 ps of setup at SS, +8.3 ps of hold at FF, a static drop of 0.90% on
VDD and 0.74% on VSS, 28 of 30 mutants caught (16 of 20 in the control
logic), and 99.4% of lines and 99.2% of branches covered.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 1578 s
   PASS  ir           2 of 2 items passed, 868 s
   SIGNOFF PASS bufflehead_rsz_1600: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every project check that followed passed: the abstract comparison (1,654
pins), the route check, scan shift, both four-state checks, the gate timing
at three levels, the spare check, 97.9% gated flops, 17.3% SLVT cells, the
power ratios (4.2% and 52.7%) and targets (2.702 and 48.110 mW), and the
read-back of every view. ``make signoff`` from a second clean checkout of the
same commit (run 39) rebuilt the 1.475 GHz grade with the release 1.2 digest
and gave SIGNOFF PASS for the ECO's configuration, 30 checks, with +2.0 ps
of setup and +8.8 ps of hold as in release 1.2.

``signoff run --release`` on run 38's checkout gave SIGNOFF PASS with 29
checks, the record among them (30 minutes). On run 39's checkout it gave
SIGNOFF PASS for the ECO's configuration with 31 checks, the record among
them.

The worst setup path of the grade at SS ends in the horizontal filter's
product register. A delay cell of the hold ECO stands in front of it, which
takes 38.7 ps of the path. The ECO places its cells by hold slack alone.

.. code-block:: text

   0.3167 ^ u_horizontal_filter.tap_pixel_high[80]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   0.3937 ^ u_horizontal_filter.tap_pixel_high[80]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   ...    twelve cells of the multiplier's adders
   0.8346 ^ u_horizontal_filter._27881_/SN (FAx1_ASAP7_75t_SL)
   0.8732 ^ eco_hold_2020535/Y (HB1xp67_ASAP7_75t_R)
   0.9042 ^ u_horizontal_filter.product_high[102]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
  -0.0200    clock uncertainty
   0.0240    clock reconvergence pessimism
  -0.0296    library setup time
   0.0053    slack (MET)

The worst hold path at FF is a bus entry bit with its one delay cell, in
both modes.

.. code-block:: text

   0.1766 ^ u_tensor_output.entry_data[1448]$_DFFE_PP_/CLK    reference register
   0.1779 v wbk_in_data[48] (in)
   0.2180 v bus_entry_delay_4639881/Y (HB4xp67_ASAP7_75t_R)
   0.2340 v input6647/Y (BUFx2_ASAP7_75t_R)
   0.2112 ^ u_bus_pipeline.stage1_data[48]$_DFF_P_/CLK
   0.0080    clock uncertainty
   0.0071    library hold time
   0.0083    slack (MET)
