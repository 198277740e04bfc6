.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and transfer outcomes
.. ----------------------------------------------------------------------------

=========================================
Bufflehead-RSZ Interface Specification
=========================================

1 Ports
=======

Bufflehead-RSZ has the ports listed below. The delay is the external delay of
the port, counted from the mean clock arrival at the registers, with a minimum
of 0, for the 1.475 GHz grade. The 1.6 GHz grade has the same ports with the
external delays of the Bufflehead-RSZ Specification, section 17.1, and a
625 ps core clock. In shift mode the delay of every port is 4 ns at 100 MHz.
Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. Formats and
arithmetic are defined in the Bufflehead-RSZ Specification, sections 3 and
4.

=================  ===  =====  =====  =====  ======  ============================================================
Port               Dir  Width  Clock  Edge   Delay   Description
=================  ===  =====  =====  =====  ======  ============================================================
``clk``            in   1             south          core clock, 678 ps in func mode, 10 ns in shift mode
``rst_n``          in   1      async  south          core reset, active low, asserted asynchronously
``pclk``           in   1             south          APB clock, 10 ns, asynchronous to ``clk`` in func mode
``presetn``        in   1      async  south          APB reset, active low, asserted asynchronously
``pix_tdata``      in   256    clk    west   270 ps  eight pixels, slot 0 leftmost
``pix_tvalid``     in   1      clk    west   270 ps  source beat valid
``pix_tready``     out  1      clk    west   270 ps  registered
``pix_tlast``      in   1      clk    west   270 ps  last beat of a source row
``pix_tuser``      in   1      clk    west   270 ps  first beat of a frame
``wbk_in_data``    in   512    clk    west   370 ps  pass-through bus data
``wbk_in_valid``   in   1      clk    west   370 ps  pass-through bus valid
``wbk_out_data``   out  512    clk    east   370 ps  ``wbk_in_data`` two cycles later, pins on M6
``wbk_out_valid``  out  1      clk    east   370 ps  ``wbk_in_valid`` two cycles later
``ten_tdata``      out  128    clk    north  305 ps  two 64-bit slots, slot 0 in [63:0] is the earlier pixel
``ten_tkeep``      out  16     clk    north  305 ps  16'hFFFF, or 16'h00FF on a final beat with one pixel
``ten_tvalid``     out  1      clk    north  305 ps  output beat valid
``ten_tready``     in   1      clk    north  305 ps  sink ready
``ten_tlast``      out  1      clk    north  305 ps  last beat of a request
``desc_data``      in   64     clk    south  240 ps  descriptor beat
``desc_last``      in   1      clk    south  240 ps  marks beat 7 of a descriptor
``desc_valid``     in   1      clk    south  240 ps  descriptor beat valid
``desc_ready``     out  1      clk    south  240 ps  registered
``apb_psel``       in   1      pclk   south  4 ns    APB select
``apb_penable``    in   1      pclk   south  4 ns    APB enable
``apb_pwrite``     in   1      pclk   south  4 ns    1 for a write
``apb_paddr``      in   12     pclk   south  4 ns    byte address
``apb_pwdata``     in   32     pclk   south  4 ns    write data
``apb_prdata``     out  32     pclk   south  4 ns    read data, registered
``apb_pready``     out  1      pclk   south  4 ns    registered, zero wait states
``apb_pslverr``    out  1      pclk   south  4 ns    1 for an unmapped address
``irq``            out  1      pclk   south  4 ns    interrupt, level, active high, registered
``scan_en``        in   1             south  shift   shift enable and clock-gate test enable, 0 in func mode
``scan_mode``      in   1             south  shift   replaces the synchronized resets by the pins, 0 in func mode
``scan_in``        in   32            south  shift   chain inputs, unused in the RTL
``scan_out``       out  32            south  shift   chain outputs, tied to 0 in the RTL
=================  ===  =====  =====  =====  ======  ============================================================

Each output is driven by a register, or by a register through one buffer. The
pixel, tensor and descriptor ports use the AXI4-Stream handshake. A transfer
takes place on a ``clk`` edge where valid and ready are both 1, valid does not
depend on ready, and a source holds its valid and data until the transfer. The
block holds ``ten_tvalid``, ``ten_tdata``, ``ten_tkeep`` and ``ten_tlast``
stable until the beat is taken. While ``ten_tvalid`` is 0, ``ten_tdata``,
``ten_tkeep`` and ``ten_tlast`` hold the last beat sent. A core reset loads
them with undefined values up to the fourth ``clk`` edge after ``rst_n``
rises, and these are then held until the first beat. ``wbk_out_data`` is
undefined while ``wbk_out_valid`` is 0, and ``apb_prdata`` and
``apb_pslverr`` are undefined outside the access cycle.

2 Registers
===========

2.1 Access
----------

The registers are on the APB slave, in the ``pclk`` domain, as 32-bit words at
byte addresses. An access takes two ``pclk`` cycles with no wait state: a
setup cycle with ``apb_psel`` = 1 and ``apb_penable`` = 0, then an access
cycle in which ``apb_pready`` is 1 from a register. A write takes effect at
the edge that ends the access cycle. A read returns the value that the
register holds before the edge that ends the setup cycle, so a read that
follows a write returns the written value. The address is decoded on all 12
bits.

The outcome of each kind of access is given below.

==============================  ==============  ===============  ==============  =============================
Access                          ``apb_pready``  ``apb_pslverr``  ``apb_prdata``  Effect
==============================  ==============  ===============  ==============  =============================
read of a mapped register       1               0                register value  none
write of an RW or W1C register  1               0                0               as the register's access says
write of an RO register         1               0                0               ignored
access to any other address     1               1                0               a write is ignored
==============================  ==============  ===============  ==============  =============================

Other addresses include those that are not a multiple of 4. Reserved bits
read 0, and writes to them are ignored.

2.2 Register map
----------------

The registers are listed below.

=======  ====================  ======  ===========  =========================================================
Address  Name                  Access  Reset        Content
=======  ====================  ======  ===========  =========================================================
0x000    ID                    RO      0x5253_5A01  block identifier
0x004    CONTROL               RW      0x0000_0000  [0] ``pause``
0x008    STATUS                RO      0x0000_0000  [0] ``busy``, [14:8] ``level``
0x00C    IRQ_STATUS            W1C     0x0000_0000  [0] ``completed``, [1] ``rejected``, [2] ``stream_error``
0x010    IRQ_ENABLE            RW      0x0000_0000  [2:0] enables of the IRQ_STATUS bits
0x014    REQUESTS_COMPLETED    RO      0x0000_0000  [15:0] count
0x018    DESCRIPTORS_REJECTED  RO      0x0000_0000  [15:0] count
0x01C    STREAM_ERRORS         RO      0x0000_0000  [15:0] count
=======  ====================  ======  ===========  =========================================================

2.3 Fields
----------

The fields are defined below.

=======================  ======  ===========================================================================
Field                    Bits    Meaning
=======================  ======  ===========================================================================
CONTROL.pause            [0]     1 stops the loading of new requests (section 3.6)
STATUS.busy              [0]     1 while STATUS.level is not 0
STATUS.level             [14:8]  descriptors committed to the queue and not yet retired, 0 to 64
IRQ_STATUS.completed     [0]     set when REQUESTS_COMPLETED changes
IRQ_STATUS.rejected      [1]     set when DESCRIPTORS_REJECTED changes
IRQ_STATUS.stream_error  [2]     set when STREAM_ERRORS changes
IRQ_ENABLE               [2:0]   bit i enables IRQ_STATUS bit i onto ``irq``
REQUESTS_COMPLETED       [15:0]  one per ``ten_tlast`` handshake, wraps
DESCRIPTORS_REJECTED     [15:0]  one per descriptor queued to be discarded, wraps
STREAM_ERRORS            [15:0]  one per faulty frame and one per beat dropped while no frame is open, wraps
=======================  ======  ===========================================================================

A queue entry is retired when the last read command of its request issues,
which is before its last output beats leave the block. STATUS.busy can
therefore read 0 while ``ten_tvalid`` is still 1, and the end of a request is
seen in REQUESTS_COMPLETED.

``irq`` is a register loaded with the OR of IRQ_STATUS AND IRQ_ENABLE at the
same edge as those registers, so it always equals that OR. A write of 1 to an
IRQ_STATUS bit clears it, and a write of 0 has no effect.

2.4 Timing of core events
-------------------------

The counters, STATUS and the IRQ_STATUS bits mirror core-domain state through
two-flop synchronizers. A core counter changes one ``clk`` edge after its
event. The change is seen in the counter register no later than the fourth
``pclk`` edge after it or, after a reset's release, the edge of section 5 at
which core events first show, whichever is later. The matching IRQ_STATUS bit
and ``irq`` change at the same edge. STATUS follows the queue level with the
same delay. Until then a read returns the old or the new value, and the order
is free. A value read is always one that the core held, because the words
cross as Gray codes.

The event of a stream error is the processing of the beat that shows the
fault, which can follow the beat's transfer by any time while the pipeline
behind it is stalled.

3 Transfers
===========

3.1 Pixel in
------------

A beat is transferred on a ``clk`` edge with ``pix_tvalid`` and ``pix_tready``
both 1. ``pix_tready`` can be 1 only while a request that has been loaded into
the horizontal stage is waiting for its frame or reading it. It can also fall
at any time for flow control. A request is loaded only after a beat has been
offered outside an open frame. After a gap that follows a last output beat or
a reset, with a request queued and the queue otherwise idle, ``pix_tready`` is
set at the twelfth ``clk`` edge that samples the first offered beat, counting
the first such edge as one, and the beat is transferred at the thirteenth.
Both are up to two edges earlier when the beat is offered in the cycle right
after a last output beat. Inside a discarded request's frame, a beat offered
while the unit sleeps after a pause of the source is taken two or more edges
after the offer (Bufflehead-RSZ Specification, section 8). At full load the
next frame is loaded as soon as the previous one closes. The outcome of each
beat is given below, where B = ceil(``frame_width``/8) is the number of beats
in a row.

=============================  =======================================  ==========================================================
State                          Beat                                     Outcome
=============================  =======================================  ==========================================================
no request loaded              any                                      waits, ``pix_tready`` = 0
request waiting for its frame  ``pix_tuser`` = 1                        opens the frame as beat 0 of row 0
request waiting for its frame  ``pix_tuser`` = 0                        dropped, one stream error
frame open                     beat k < B-1 of a row, no ``pix_tlast``  pixels of the row
frame open                     beat k < B-1 with ``pix_tlast``          ends the row early, missing pixels read 0, frame faulty
frame open                     beat B-1 with ``pix_tlast``              ends the row
frame open                     beat B-1 without ``pix_tlast``           ends the pixels of the row, and the beats up to and
                                                                        including the next ``pix_tlast`` are dropped, frame faulty
frame open                     ``pix_tuser`` = 1 after the first beat   ends the frame, missing rows read 0, frame faulty,
                                                                        and the beat opens the frame of the next request
last row ended                                                          frame closed, the next request waits for its frame
discarded request              ``pix_tuser`` = 1 while waiting          opens its frame
discarded request              frame open, ``pix_tuser`` = 0            consumed and dropped, no error
discarded request              frame open, ``pix_tuser`` = 1            ends the frame and opens the next one
=============================  =======================================  ==========================================================

A beat with both ``pix_tuser`` and ``pix_tlast`` opens a frame and ends row 0
after one beat. A faulty frame counts one stream error, however many faults
it has. Pixels of a beat beyond ``frame_width`` are ignored. A request that is
not discarded emits ``out_width`` x ``out_height`` pixels and one
``ten_tlast`` whatever its frame did.

3.2 Descriptors
---------------

A beat is transferred on a ``clk`` edge with ``desc_valid`` and
``desc_ready`` both 1. The outcome of each descriptor is given below.

===================================================  ==============  ============================================================
Case                                                 ``desc_ready``  Outcome
===================================================  ==============  ============================================================
beat 0 with no free queue entry                      0               waits until an entry is retired
beat 0 with a free entry                             1               entry reserved for this descriptor
beats 1 to 7 of a descriptor                                         do not wait for queue space, because the entry is reserved
eight beats, ``desc_last`` on beat 7, checks pass                    queued as a request
eight beats, ``desc_last`` on beat 7, a check fails                  queued to be discarded, one rejection
``desc_last`` on beat 0 to 6                                         malformed, ends there, queued to be discarded, one rejection
beat 7 without ``desc_last``                                         malformed, queued to be discarded, one rejection, and the
                                                                     next beat starts a new descriptor
``rst_n`` during a descriptor                        0               partial descriptor cleared, not counted
===================================================  ==============  ============================================================

``desc_ready`` is a register loaded at each ``clk`` edge with 1 when
``desc_valid`` offers a beat that can be accepted. Beat 0, and a beat offered
after a cycle without ``desc_valid``, is therefore transferred at the second
edge that samples it at the earliest, and beats offered back to back after it
within a descriptor at one per edge. ``desc_ready`` is 0 for the three cycles
after the last beat of every descriptor. With ``desc_valid`` held at 1, beat 7
is transferred at edge n and the next beat 0 at edge n+4, so a descriptor of
eight beats takes 11 cycles.

The checks are those of the Bufflehead-RSZ Specification, section 5.1. A
descriptor queued to be discarded consumes one frame and emits nothing.
Descriptors are accepted while CONTROL.pause is 1.

The wide derivative (Bufflehead-RSZ Specification, section 19) takes
``out_width`` from beat 1 bits [42:32] and accepts 1 to 1024 pixels. Its
check rejects 0 and every width above 1024, with the outcome above. The
grades read bits [41:32], ignore bit 42 and reject widths above 512. A
descriptor with bit 42 at 0 and a width of at most 512 has the same outcome
and output in every build.

3.3 Tensor out
--------------

A beat is transferred on a ``clk`` edge with ``ten_tvalid`` and
``ten_tready`` both 1. Each request that is not discarded emits
ceil(``out_width`` x ``out_height``/2) beats in raster order, with pixels
packed across row ends. The beats are described below.

========================  =============  =============  ==========================================
Beat                      ``ten_tkeep``  ``ten_tlast``  ``ten_tdata``
========================  =============  =============  ==========================================
two pixels, not the last  16'hFFFF       0              earlier pixel in [63:0], later in [127:64]
last beat, two pixels     16'hFFFF       1              as above
last beat, one pixel      16'h00FF       1              pixel in [63:0], [127:64] zero
========================  =============  =============  ==========================================

A request does not share a beat with the next request. Output beats leave in
the order of the descriptors.

3.4 Pass-through bus
--------------------

The bus has no flow control and no reset. The values that ``wbk_in_valid`` and
``wbk_in_data`` hold in a ``clk`` cycle appear on ``wbk_out_valid`` and
``wbk_out_data`` two cycles later, in every cycle and in both reset states of
the block. ``wbk_out_data`` is undefined while ``wbk_out_valid`` is 0. After
power-up, ``wbk_out_valid`` is unknown until ``wbk_in_valid`` has been 0 for
two cycles. In shift mode the bus registers are on the scan chains, and
``wbk_out_*`` carry shift data.

3.5 Interrupt
-------------

``irq`` is 1 while any IRQ_STATUS bit and its IRQ_ENABLE bit are both 1. It
falls at the edge of the W1C write or the IRQ_ENABLE write that removes the
last such bit.

3.6 Pause
---------

CONTROL.pause reaches the core through a two-flop synchronizer. A request
whose load into the horizontal stage starts more than five ``clk`` edges
after the write of CONTROL completes sees the new value. A load already
started completes. Loaded requests complete while ``pause`` is 1.

4 Conflicts
===========

The cases in which two requests meet on one resource, and their outcomes, are
listed below.

================================================  ========================================================================
Case                                              Outcome
================================================  ========================================================================
descriptor beat 0 against a full queue            ``desc_ready`` is 0 and the beat waits. A retirement frees an entry, and
                                                  beat 0 is accepted from the third ``clk`` edge after it.
queue commit and retirement in one cycle          both take effect, STATUS.level is unchanged.
queue write against queue read                    the write is performed in its cycle and the read waits for a cycle
                                                  without a write. Only the load latency changes.
load of an entry being written                    cannot happen, because an entry becomes loadable after its commit.
horizontal and vertical loads in one cycle        both are served, one after the other, and the order is free. Only the
                                                  load latency changes.
pixel beats with no request loaded                they wait with ``pix_tready`` = 0.
``pix_tuser`` inside an open frame                ends the frame and opens the next one, as in section 3.1. It also
                                                  ends the dropping of beats after a missing ``pix_tlast``.
events of different counters in one cycle         all are counted, and each sets its IRQ_STATUS bit.
events of one counter                             at most one per ``clk`` cycle can occur, and each is counted.
IRQ_STATUS set and W1C clear in one cycle         the set wins and the bit stays 1.
IRQ_ENABLE write and IRQ_STATUS set in one cycle  both take effect at the same edge, and ``irq`` follows them.
read of a register while its value changes        returns the old or the new value, the order is free.
CONTROL.pause write during a load                 the load completes, the next load sees the new value.
APB access while ``presetn`` is low               ``apb_pready`` stays 0, and no access completes. An access started
                                                  before ``presetn`` fell is abandoned.
APB access while only ``rst_n`` is low            completes normally. STATUS and the counters read 0, and a write of
                                                  CONTROL takes effect and reaches the core after its reset.
core reset during a crossing transfer             the APB mirrors clear with the core, no IRQ_STATUS bit is set by the
                                                  reset, and events not yet seen on the APB side are lost.
APB reset during a crossing transfer              the core's event counters also restart at 0, events during the reset
                                                  are not counted, STATUS.level shows the queue again after the
                                                  release, and a ``pause`` in flight is dropped.
``ten_tready`` held at 0                          the beat on ``ten_*`` holds, and reads stop when the 16 credits are
                                                  used. The horizontal side stops when the line buffer is full, then
                                                  ``pix_tready`` falls, and ``desc_ready`` falls once the queue is full.
                                                  No data is lost.
================================================  ========================================================================

5 Resets at the ports
=====================

The port outputs behave as below when a reset changes. Edges are counted from
the change of the reset pin in the clock of the port.

=================  ============================================  =================================================================
Event              Ports                                         Outcome
=================  ============================================  =================================================================
``rst_n`` falls    ``pix_tready`` ``desc_ready`` ``ten_tvalid``  0 from the third ``clk`` edge, in practice the second. A beat
                                                                 transferred before then is lost with the core state.
``rst_n`` low      ``pix_*`` ``desc_*`` ``ten_*``                no transfer
``rst_n`` low      ``wbk_*``                                     unaffected
``rst_n`` low      ``apb_*`` ``irq``                             accesses complete, STATUS and the counters read 0
``rst_n`` rises    ``desc_ready``                                can rise from the fourth ``clk`` edge, or the fifth when the
                                                                 rise meets the synchronizer's resolution window. The first beat
                                                                 after that is accepted normally.
``rst_n`` rises    ``irq``, STATUS, IRQ_STATUS and the counters  show no core event before the fourth ``pclk`` edge, or the fifth
                                                                 when the rise meets the synchronizer's resolution window, even
                                                                 one from the first ``clk`` cycles after the release. A read whose
                                                                 setup cycle ends at the fourth edge returns STATUS and the
                                                                 counters as 0.
``presetn`` falls  ``apb_pready`` ``irq``                        0 from the third ``pclk`` edge, in practice the second
``presetn`` low    ``apb_*`` ``irq``                             no access completes, registers hold their reset values
``presetn`` low    ``pix_*`` ``desc_*`` ``ten_*`` ``wbk_*``      unaffected, the core keeps processing
``presetn`` rises  ``apb_pready``                                can rise from the fourth ``pclk`` edge, or the fifth when the
                                                                 rise meets the synchronizer's resolution window. The first access
                                                                 after that completes normally.
=================  ============================================  =================================================================

With ``scan_mode`` at 1 the reset synchronizers are bypassed by the pins, and
each release count above is two edges shorter. The counts after a falling
reset pin do not change.

Each reset pin must be held low for at least the minimum length given in the
Bufflehead-RSZ Specification, section 7.2, with both clocks running. Resets
may be asserted and released in any order, alone or together.
