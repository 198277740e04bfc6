.. ----------------------------------------------------------------------------
.. mutants.rst    Run record of the mutant survivors
.. ----------------------------------------------------------------------------

==================================
Run record: mutant survivors
==================================

1. Starting point
=================

The sign-off mutants check on commit 1384511 caught 25 of 30 mutants drawn
over all modules, where 26 are needed, and 16 of 20 in the control logic,
where 14 are needed. The five survivors of the first draw are listed below
with the check's own description.

======  ==================================================================================
Mutant  Change
======  ==================================================================================
7       ``rtl/color_matrix.sv:114: u_color_matrix.u_partial_gate.enable stuck at 1``
15      ``rtl/clock_gate.sv:14: ... clk inverted at pin CLK of
        u_tensor_output.g_entry[7].u_entry_gate.u_icg``
17      ``rtl/reset_sync.sv:15: u_reset_control.u_core_in_apb_sync.meta_n is never reset``
25      ``rtl/horizontal_filter.sv:73: u_horizontal_filter.wake_out inverted``
29      ``rtl/pixel_input.sv:452: u_pixel_input.fifo_count[0] stuck at 0 in
        'fifo_count != 3'(FIFO_DEPTH)'``
======  ==================================================================================

Each case was worked through cycle by cycle. One of them changes the ports
and is now caught. The other four change no output in any cycle that the
interface defines, and they stay.

2. Cases
========

2.1 Core reset synchronizer in the APB domain (mutant 17)
---------------------------------------------------------

Without its clear, the first flop of the ``rst_n`` synchronizer in the
``pclk`` domain stays at 1 through the reset. After ``rst_n`` rises,
``apb_cross_reset`` then falls at the second ``pclk`` edge instead of the
third. The mirror of the core counters and the event detection load at the
third edge, one edge early. This shows at the ports only when the core counts
an event before the first ``pclk`` edge after the release. The existing runs
sent eight-beat descriptors after each reset, whose rejection or completion
comes more than one ``pclk`` period after the release.

The Bufflehead-RSZ Interface Specification, section 5, now states that
``irq``, STATUS, IRQ_STATUS and the counters show no core event before the
fourth ``pclk`` edge after ``rst_n`` rises. The resets runs release ``rst_n``
at 0.1, 0.3, 0.5, 0.7 and 0.9 of a ``pclk`` period after a ``pclk`` edge,
with a one-beat descriptor carrying ``desc_last`` presented from the first
cycle. That descriptor is rejected about eight ``clk`` edges after the
release. The run checks ``irq`` after each of the first three ``pclk`` edges
and reads DESCRIPTORS_REJECTED with its setup cycle ending at the fourth,
then expects the count of 1 and ``irq`` a few edges later. The mutant is
caught at the two earliest phases in ``test=resets`` and in
``test=resets,seed=2,pclk_ns=9.95``::

   ERROR 9224.317 ns (cycle 13605): irq rose at pclk edge 3 after rst_n rose 0.1 periods after a pclk edge
   ERROR 9249.217 ns (cycle 13642): DESCRIPTORS_REJECTED reads 00000001 at pclk edge 4 after rst_n rose 0.1 periods after a pclk edge

The rule is a lower bound and holds whatever the core latency. Catching this
fault, though, needs the rejection to land within one ``pclk`` period of the
release (section 5).

2.2 Output FIFO entry clocked on the falling edge (mutant 15)
-------------------------------------------------------------

With its clock inverted, entry 7 of the output FIFO takes the same data
under the same enable, half a cycle early. Only a read of entry 7 at the edge
that ends its write cycle can see this. Outside reset that read never meets
the write. The 16 credits bound the beats in the FIFO, in the output register
and in the packed register to 16 in total, and a write and a read of one
entry in the same cycle need equal pointers with a count of 16 and another
beat arriving, which makes 17.

During a core reset the output register is loaded in every cycle. If a beat
lands in entry 7 of an empty FIFO at the first reset edge, ``ten_tdata``
shows the new beat instead of the old content of the entry for one cycle,
with ``ten_tvalid`` at 0. The interface leaves ``ten_tdata`` undefined in a
core reset, so no test may judge that cycle, and the mutant stays.

The case did show that the interface left ``ten_*`` undefined in every
cycle without a beat. It now states that they hold the last beat sent, and
after a core reset the values it left. The sink of every bench run checks
this from the fifth ``clk`` edge after each core reset. On a copy of the
output stage whose output register also loaded on each packed beat, the
check failed in ``test=random,seed=1`` and ``test=resets``::

   ERROR 191.874 ns (cycle 283): ten_tdata, ten_tkeep or ten_tlast changed while ten_tvalid is 0

2.3 Colour matrix partial-sum gate held open (mutant 7)
-------------------------------------------------------

The partial-sum registers then load in every cycle of the unit clock. Their
inputs are the product registers, which load only at edges where
``capture_valid`` or ``core_reset`` is 1. Outside reset, an edge that loads
the products also sets ``product_valid``, so the unchanged design loads the
partial sums at the next edge as well. The two differ only from the last edge
of a reset until the first valid product.

The sum stage loads only where ``partial_valid`` is 1, at which point both
hold the same partial sums, or in reset. Values that pass down the pipeline
in reset never reach a FIFO entry, because an entry is written only with
``packed_valid``, which the reset clears. No output can differ. The
equivalence proof of the check ran out of time on this mutant.

2.4 Horizontal filter wake inverted (mutant 25)
-----------------------------------------------

The horizontal ``wake_out`` drives only the ``write_wake`` input of the line
buffer, whose unit gate also opens for ``v_wake`` and for its own writes.
The horizontal filter writes rows of a request only after the horizontal
context has loaded it. From then until the last read command of the request,
either the vertical context has not yet loaded it (the queue's vertical
pointer is behind the horizontal one, so ``v_available`` is 1) or it is
loaded and not idle. The last read command waits for the last needed row to
be written. ``v_wake`` is therefore 1 at least two cycles before every write,
and the inverted wake only keeps the line buffer clocked while idle, where
every register behind its stage gates holds. The effect is power alone.

2.5 Pixel FIFO count bit (mutant 29)
------------------------------------

``FIFO_DEPTH`` is 4. With bit 0 of the count forced to 0, the counts 0 to 4
compare as 0, 0, 2, 2 and 4, which gives the same room flag as before. Only
a count of 5 would compare as 4. The count is cleared in reset and changes
by the push less the pop, and both places that push require room, which the
``fifo_overflow`` assertion checks in every run. The count never exceeds 4,
so no test can reach the mutant.

3. Results
==========

The mutants check on commit 40a5182 gave the figures below, against those of
commit 1384511.

=================  ===============  ===============  ======
Draw               Commit 1384511   Commit 40a5182   Needed
=================  ===============  ===============  ======
All modules        25 of 30         26 of 30         26
Control logic      16 of 20         17 of 20         14
=================  ===============  ===============  ======

::

   PASS  mutants      2 of 2 items passed, 230 s
           note: survivor 7 (all): rtl/color_matrix.sv:114: u_color_matrix.u_partial_gate.enable stuck at 1
           note: survivor 15 (all): rtl/clock_gate.sv:14: u_tensor_output.g_entry[0].u_entry_gate.clk ...
           note: survivor 25 (all): rtl/horizontal_filter.sv:73: u_horizontal_filter.wake_out inverted
           note: survivor 29 (all): rtl/pixel_input.sv:452: u_pixel_input.fifo_count[0] stuck at 0 ...

The control draw changed without a test. Mutant 99 (an entry write
condition of the output FIFO held at 1) survived in the first run and was set
aside by the check's rule in this one, and its replacement (mutant 113,
``tail_drop`` inverted in the pixel input) was caught by ``test=errors``.
Mutant 17 is caught by ``test=resets``, the first run in which it fails.
The design, bench and coverage checks pass on the same commit, with line
coverage at 99.4 % and branch coverage at 99.2 %. The twelve runs take about
7 s in Verilator.

4. Gate-level runs
==================

The RTL is unchanged, so the layout was rebuilt from it (``make final``) and
the gate-level check run on commit 40a5182. Every bench run passes on the
synthesized and the routed netlist, from three random start states and from
all ones::

   PASS  gatesim      24 of 24 items passed, 436 s

``test=resets`` also passes in the four-state simulator (``tb/run.sh
simulator test=resets``). The other runs were not repeated there.

5. Open points
==============

The draw over all modules is exactly at its bar, so any new survivor fails
it. The control survivors 103, 110 and 112 (the output unit's busy term, a
vertical filter busy term and a horizontal product gate) were not worked
through, because that draw passes. A change to the clock-gate enables or to
the descriptor port that delays the rejection beyond one ``pclk`` period
after the release leaves the rule of section 2.1 checked, but mutant 17
uncaught.

6. Survivors after the half-load fix
====================================

The half-load fix (commit ae39c21) changed the draw. In the sign-off runs of
run 16 and of the release, all modules gave 27 or 28 of 30 (the pixel FIFO
count mutant, DR-33, was proved equivalent in one and left undecided in the
other), and the control logic 16 of 20. The survivors of the control draw are
gating mutants. Each was applied by hand to a copy of the RTL in the build
folder and run through the clock gate timing check (``make gate-timing``,
whose RTL level also runs in CI), with the results below.

=======  ===========================================  ============================================
Mutant   Change                                       Outcome
=======  ===========================================  ============================================
99       output FIFO entry write condition stuck at   survives. The entry's gate passes only the
         1 (``tensor_output.sv``, line 193)           edge of its own write, or edges in a core
                                                      reset, so the condition is redundant outside
                                                      reset.
103      output unit busy term stuck at 0             survives. The wake chain covers every cycle
         (``tensor_output.sv``, line 42)              in which the unit has work, so the gate
                                                      closes no later and misses no pulse in any
                                                      run. It changes power only.
110      vertical filter ``sum_valid`` inverted in    caught by the gate timing check: 8 gates stay
         the busy term (``vertical_filter.sv``,       open after their closing cycle in the gaps.
         line 48)                                     The sign-off bench cannot see it.
112      horizontal product stage gate enable stuck   survives. The stage gate passes every edge
         at 1 (``horizontal_filter.sv``, line 402)    while its unit gate is open, and closes with
                                                      it in a gap. The product registers then load
                                                      data that no valid bit marks.
=======  ===========================================  ============================================

Mutants 103 and 112 change only the power while the units work, which
neither the bench nor the gate timing check measures. Mutant 99 differs only
inside a core reset, when the outputs are undefined.


7. Release 1.1
==============

The sign-off run of commit 9b63b71 (run 21) drew its mutants from the RTL
with the descriptor macro gates. It caught 27 of 30 over all modules, with
mutant 3 proved equivalent and mutants 21 and 22 set aside by the command's
rule, and 16 of 20 in the control logic, with mutant 111 set aside. The
survivors are those of the earlier draws: 7, 16 and 29 over all modules
(DR-30, DR-31, DR-33; mutant 29 is the pixel FIFO count, left undecided in
this run), and 99, 103, 110 and 112 in the control logic (section 6). The
changed RTL let no new mutant survive.

No mutant of the new macro gates' enables was drawn. The enable of both
gates stuck at 1 was applied by hand to the RTL and run through the gate
timing check, which failed 4 of its 256 checks::

   halfload: u_descriptor_queue.ram[1].u_macro_gate open in gap cycle 3, closed from 0
   idle: u_descriptor_queue.ram[0].u_macro_gate open in gap cycle 3, closed from 0

The bench alone does not see it, because the macros then only draw more
power. An enable stuck at 0 would lose every queue write, which the bench
would fail. That case was not applied and run.


8. Wide derivative
==================

8.1 Draw
--------

The mutation check of the wide derivative's configuration drew its mutants
from the release 1.2 RTL built with ``BUFFLEHEAD_MAX_OUT_WIDTH`` at 1024, on
commit 46286e6 with the derivative's bench (``signoff run
signoff/bufflehead_rsz_wide.toml --only design,bench,coverage,mutants``,
214 s). It caught 27 of 30 over all modules and 16 of 20 in the control
logic, against bars of 26 and 14. Coverage by the derivative's own bench
was 99.2% of lines and 99.0% of branches. The survivors are given below.

=========  ===========================================  ============================================
Mutant     Site                                         Reason
=========  ===========================================  ============================================
7          ``color_matrix.sv:114``, partial-sum gate    section 2.3, as in the grades
           enable stuck at 1
15         ``line_buffer.sv:224``, reset value of       no port shows it, caught by the gate timing
           ``reuse_2`` bit 3 set to 1                   check of the RTL (section 8.2)
29         ``pixel_input.sv:479``, FIFO count bit       section 2.5, as in the grades
99, 103,   control-logic survivors of the grades        section 6
110, 112
=========  ===========================================  ============================================

8.2 Reuse stage reset (mutant 15)
---------------------------------

Mutant 15 is the one survivor in the derivative's own logic. The reuse stage
of bank 3 then reads 1 during a core reset instead of 0. In the first cycle
after the reset it holds the capture gate of that bank open once more, and
the capture register takes the hold register's pair. During the reset both
registers load in every cycle and the macro is not enabled, so that pair is
already the capture register's content. No read is in flight, so
``read_data_valid`` is 0 and the crossbar does not take the pair, and every
later read loads the capture register again before its data is used. The
stage itself falls to 0 at that first edge. The outputs and the state that
reaches them are therefore those of the correct design, and no bench run
can tell the two apart. Before the probe below, the gate timing check passed
its 2,592 checks on a copy of the RTL with this mutation, because the extra
opening falls in the cycles after a reset in which the gate rules let every
enable stand open.

The fault is caught by the rule of the capture gates (Bufflehead-RSZ
Specification, section 19.5): outside a core reset the capture gate of a
bank is enabled in exactly the cycles two after the line buffer takes a read
of that bank. The sign-off bench cannot hold the design to it, because the
sign-off command fails a bench that reaches inside the design. A first
version bound the check into the line buffer from the derivative's bench,
and the design check failed on it::

   fail bench/inside: 1 places where the bench reaches inside the design: .../wide/src/tb/bufflehead_rsz_tb.sv:2287 bind line_buffer

The check is therefore a probe in the gate monitor of the derivative's
bench patch (``bank_read_probe`` in ``tb/gate_monitor.sv`` of
``tb/wide/testbench.patch``). ``scripts/gate_timing.py`` binds it into the
RTL's line buffer, as it binds the queue probe, and requires its figure
``bank_captures`` from every run. A run in which it fires fails the check.
The netlists have no line buffer module, so the probe runs on the RTL alone.
``make wide-gate-timing-rtl``, which CI runs, passes on the RTL with 55,680
checked captures in ``test=wide_large``. With the mutation applied to a copy
of ``rtl/line_buffer.sv`` in the build folder, each of its eleven runs fails
in the first cycle after the first reset, for example::

   capture gates enabled 00001000, banks read two cycles before 00000000
   gate_timing: the test=halfload run did not pass (simulator exit 1), see .../wide/gate_timing/mutant15/test_halfload.log
   GATE TIMING FAIL

The table gives the verdicts on mutant 15 before and after the probe.

==========================================  ================  ====================
Check                                       Before            After
==========================================  ================  ====================
Sign-off mutants, all modules               survives          survives
Gate timing check of the derivative's RTL   passes            fails, 11 of 11 runs
Derivative's bench runs, both simulators    pass              pass
==========================================  ================  ====================

8.3 Odd pair read from the macro
--------------------------------

The capture register takes bits [119:60] straight from the macro when a bank
reads an odd pair and its tag is not valid or names another word
(``line_buffer.sv``, the ``upper_2`` branch of the capture register). No input
reaches this branch. The vertical sequencer reads each output row with one
set of tap banks (``current_bank_enable``) and pair addresses counting up
from 0, one read a cycle at most and each pair twice at one lane. Every odd
read at a bank therefore follows the read of its even neighbour at the same
bank with no other read between, and that even read is a macro read, which
sets the valid bit and loads the address register with the word. Only a
write to the bank could clear them in between. A row is read only after its
newest tap row has been written, and rows are written in order, so every
write during its reads belongs to a row above its taps. A row is started only
while it lies less than eight rows above ``oldest_row``, so its bank is none
of the four tap banks. ``oldest_row`` moves only when the last read of a row
issues, after both reads of every pair, and the older row's last read reaches
its macro two edges later while the next row's first write comes no sooner
than six. A core reset clears the sequencer with the line buffer, and the
next read is pair 0 of a new row. The reuse condition is therefore true for
every odd read, and the branch is a guard.

The same probe fails a run when the branch is taken, that is when a bank's
read is pending with ``upper_2`` at 1. On a copy of the RTL whose reuse
condition was forced to 0, every odd pair took the branch and the probe
failed in each run tried::

   odd pair read from the macro of banks 00000111

The same copy passed all twelve runs of the derivative's bench in
Verilator without the probe, bit-exact against the model, so the guard
serves its pair correctly when it is taken. No bench case was added, since
none can reach the branch, and coverage keeps it as the one unreached branch
of the derivative's logic.

8.4 Runs and results
--------------------

The runs below were made on commit 48163c8. The RTL is unchanged, and the
bench file itself is unchanged, since the patch adds only the probe to the
gate monitor.

=====================================================  ==========================================
Run                                                    Result
=====================================================  ==========================================
``make wide-bench`` (Verilator, twelve runs)           12 pass, 16,384 and 17,306 cycles as before
``make wide-bench-simulator`` (twelve runs)            12 pass
``make wide-bench-lanes1`` (four runs)                 4 pass
``make wide-gate-timing-rtl`` (eleven runs)            2,592 gate checks, 0 failed, probe silent
Gate timing of the RTL, all 24 runs of both benches    probe silent, 851,369 captures checked
Four wide runs at one lane in the gate bench           probe silent, 327,104 captures checked
Gate timing with mutant 15 by hand, each run alone     11 of 11 fail on the capture gate rule
Gate timing with reuse forced off, two runs            2 of 2 fail on the odd pair rule
Gate timing with the probe's figure removed, one run   fails, no ``bank_captures`` figure
``signoff run ... --only lock,design,bench,mutants``   SIGNOFF PARTIAL, 4 checks passed, mutants 440 s
=====================================================  ==========================================

The 24 runs are the twelve of the bench and the twelve of the second bench
in the sign-off configuration, given to ``scripts/gate_timing.py`` by hand
with ``--measure`` beside the eleven that ``make wide-gate-timing-rtl``
checks. The one-lane runs used a one-off top that sets ``LANES`` to 1 around
the gate bench, which no make target builds. The sign-off run
(``--out build/signoff-wide-mutants``) drew the same mutants as before::

   pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
   pass control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)
   note: survivor 15 (all): rtl/line_buffer.sv:224: bit 3 of a constant inverted in 'if (core_reset) begin', in the logic of u_line_buffer.g_quad_words.reuse_2 (Yosys's $mux, pin B, bit 3 of 8)

Mutant 15 stays a survivor in the sign-off count, because only the gate
timing check catches it, and the survivors are those of section 8.1.
Coverage and the gate-level runs were not repeated, since the RTL and the
bench file are unchanged.
