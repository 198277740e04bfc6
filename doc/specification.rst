.. ----------------------------------------------------------------------------
.. specification.rst    Bufflehead-RSZ block specification
.. ----------------------------------------------------------------------------

============================
Bufflehead-RSZ Specification
============================

1 Design
========

Bufflehead-RSZ is the batched resize, crop and normalize engine at the front
end of the inference accelerator. For each request it crops a region of
interest (ROI) out of a source frame, resizes it with a separable 4-tap Keys
cubic filter (a = -0.5), applies a 3x3 matrix and an offset, and writes the
result as FP16 or INT8 tensors in HWC order. Requests arrive as eight-beat
descriptors and are held 64 deep. Each descriptor is paired with one source
frame, in order.

The block is one flat level named ``bufflehead_rsz`` in ASAP7, with ten SRAM
macros, timed at 678 ps (1.475 GHz) at the SS corner, with a second speed
grade at 625 ps (1.6 GHz) in the same outline (section 17). The accelerator
carries four copies that are idle most of the time, so clock gating is part
of the architecture and not a flow option. The
parameter ``LANES`` (1 or 2, 2 in the product) sets the number of pixels that
each stage produces per cycle. The macros do not depend on it. The output is
bit-exact against the Python reference model.

The matrix cluster's 512-bit write-back bus also crosses the block from west
to east through two register stages on the core clock.

1.1 Targets
-----------

The block is signed off against the following targets.

======================  ==========================================================
Target                  Value
======================  ==========================================================
Core clock              678 ps at SS, 0.63 V, 100 C, with hold also checked at FF
APB clock               10 ns, asynchronous to the core clock
Clock uncertainty       20 ps setup, 8 ps hold, on both clocks
Derates                 5% OCV, 10% on the SRAM macros
Throughput              at most 17,000 cycles per 256x256 to 128x128 request
Static IR drop          3% of the supply on each rail
Threshold voltage mix   SLVT at most 35% of cells
Idle power              at most 15% of full-load standard-cell power
Half-load power         at most 60% of full-load standard-cell power
Idle block power        at most one third of release 1.0's, macros included
Sustained block power   at least 15% below release 1.0's, macros included
Clock gating            at least 90% of flops behind a clock gate
Scan                    32 chains whose lengths differ by at most one flop
Signal routing          M1 to M7
Outline                 rectangle, 2:1 east-west, 60% starting utilization
======================  ==========================================================

The power and gating figures exclude the pass-through bus stages, which are
every cell on the paths from ``wbk_in_*`` to ``wbk_out_*`` (section 12). Idle
power is measured with the clocks running and no request, and half load is
half the sustained request rate of section 9. Block power is the power of the
standard cells and the macros together. Its two targets are set against the
release 1.0 layout and are given in section 12.

2 Interfaces
============

Each port belongs to one interface, and the interface decides its edge of the
outline, its clock and its delay budget. Delays count from the mean clock
arrival at the registers, and the minimum delay is 0 on all ports. The
interfaces are listed below.

=================  ===========================================  =====  =====  ======
Interface          Ports                                        Edge   Clock  Delay
=================  ===========================================  =====  =====  ======
Pixel in           ``pix_tdata[255:0]`` ``pix_tvalid``          west   clk    270 ps
                   ``pix_tready`` ``pix_tlast`` ``pix_tuser``
Bus entry          ``wbk_in_data[511:0]`` ``wbk_in_valid``      west   clk    370 ps
Bus exit           ``wbk_out_data[511:0]`` ``wbk_out_valid``    east   clk    370 ps
Tensor out         ``ten_tdata[127:0]`` ``ten_tkeep[15:0]``     north  clk    305 ps
                   ``ten_tvalid`` ``ten_tready`` ``ten_tlast``
Descriptors        ``desc_data[63:0]`` ``desc_last``            south  clk    240 ps
                   ``desc_valid`` ``desc_ready``
APB slave          ``apb_*``                                    south  pclk   4 ns
Interrupt          ``irq``                                      south  pclk   4 ns
Clocks and resets  ``clk`` ``rst_n`` ``pclk`` ``presetn``       south
Test               ``scan_en`` ``scan_mode`` ``scan_in[31:0]``  south  shift  4 ns
                   ``scan_out[31:0]``
=================  ===========================================  =====  =====  ======

Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in both modes.
In shift mode all ports are held to 4 ns at 100 MHz. Each output is driven by
a register, or by a register through one buffer, and each input is captured
in a register before it reaches any wide fan-out. The partners on the pixel,
tensor and descriptor ports are reset by ``rst_n`` together with the block.
Each port and register, and the outcome of each transfer, is given in the
Bufflehead-RSZ Interface Specification.

3 Data formats
==============

3.1 Source pixels
-----------------

A beat of ``pix_tdata`` carries eight pixels in 32-bit slots. Slot s occupies
bits [32s+31:32s], and slot 0 is the leftmost pixel. Within a slot, channel 0
is in bits [7:0], channel 1 in [15:8] and channel 2 in [23:16], and bits
[31:24] are ignored. A row of width W takes B = ceil(W/8) beats, and the slots
of its last beat beyond W are ignored. ``pix_tuser`` marks the first beat of a
frame and ``pix_tlast`` the last beat of each row. The channels can be RGB or
YCbCr 4:4:4, since the block treats them alike.

3.2 Descriptor
--------------

A descriptor is eight 64-bit beats on ``desc_data``, beat 0 first, and
``desc_last`` marks beat 7. Its fields are listed below. All other bits are
reserved and ignored, including bit 63 of beat 7, which the queue uses for the
discard flag.

====  ======================  ==========================  ===============================================
Beat  Bits                    Field                       Meaning
====  ======================  ==========================  ===============================================
0     [12:0]                  ``frame_width``             source frame width in pixels
0     [28:16]                 ``frame_height``            source frame height in rows
0     [44:32]                 ``roi_x``                   first ROI column
0     [60:48]                 ``roi_y``                   first ROI row
1     [12:0]                  ``roi_width``               ROI width in pixels
1     [28:16]                 ``roi_height``              ROI height in rows
1     [41:32]                 ``out_width``               output width in pixels, 1 to 512
1     [60:48]                 ``out_height``              output height in rows
2     [19:0]                  ``step_x``                  horizontal step, unsigned with 16 fraction bits
2     [51:32]                 ``step_y``                  vertical step, same format
3     [0]                     ``format``                  0 for FP16, 1 for INT8
4     [15:0] [31:16] [47:32]  ``m00`` ``m01`` ``m02``     matrix row 0, s1.14 two's complement
5     [15:0] [31:16] [47:32]  ``m10`` ``m11`` ``m12``     matrix row 1, s1.14 two's complement
6     [15:0] [31:16] [47:32]  ``m20`` ``m21`` ``m22``     matrix row 2, s1.14 two's complement
7     [17:0] [37:20] [57:40]  ``off0`` ``off1`` ``off2``  offsets, s9.8 two's complement, 18 bits each
====  ======================  ==========================  ===============================================

A step of 0x10000 is 1.0 source pixel per output pixel. Output channel c is
the sum over k of m[c][k] times input channel k, plus off[c].

3.3 Line-buffer word
--------------------

A line-buffer word holds two horizontally filtered pixels of one source row.
Word a of a bank holds output columns 2a and 2a+1. The even column is in bits
[29:0], the odd column in [59:30], and bits [63:60] are 0. Within a pixel,
channel 0 is in bits [9:0], channel 1 in [19:10] and channel 2 in [29:20],
each an unsigned 8.2 value. At the end of a row of odd width the odd column is
written as zero.

3.4 Output tensor
-----------------

An output pixel occupies a 64-bit slot of ``ten_tdata``. Slot 0 in bits
[63:0] holds the earlier pixel and slot 1 in [127:64] the later one. The slot
layouts are given below.

======  ============  ============  ============  ============
Format  Channel 0     Channel 1     Channel 2     Zero
======  ============  ============  ============  ============
FP16    [15:0]        [31:16]       [47:32]       [63:48]
INT8    [7:0]         [15:8]        [23:16]       [63:24]
======  ============  ============  ============  ============

Pixels are packed densely in raster order across row ends, two per beat, and
a request does not share a beat with the next one. ``ten_tlast`` marks the last
beat of a request. A final beat that carries one pixel has ``ten_tkeep`` =
16'h00FF and slot 1 all zero. All other beats have ``ten_tkeep`` = 16'hFFFF.

4 Arithmetic
============

All arithmetic is exact integer arithmetic, and the model and the RTL compute
the same bits. In the formulas below, ``>>`` is an arithmetic shift of a two's
complement value, which is a floor division.

4.1 Positions and taps
----------------------

Source positions use half-pixel centres. Positions are relative to the ROI,
in units of 2^-17 of a source pixel, and start at p(0) = (step - 1)/2 pixels.
An upscale therefore starts at a negative position (a step of 0.5 gives
p(0) = -0.25). For output pixel i on one axis:

::

    p(i)     = (step - 65536) + 2 * i * step        i = 0 .. out - 1
    n(i)     = p(i) >> 17                           tap index, floor
    phase(i) = (p(i) >> 11) & 63                    top 6 fraction bits
    t_k      = clamp(n(i) - 1 + k, 0, size - 1)     k = 0 .. 3

Horizontally, step is ``step_x``, out is ``out_width`` and size is
``roi_width``. Vertically they are ``step_y``, ``out_height`` and
``roi_height``, and the taps are ROI rows. Tap k is frame column
``roi_x`` + t_k, or frame row ``roi_y`` + t_k. Clamping follows the floor, so
taps outside the ROI repeat its edge pixel or row.

4.2 Coefficients
----------------

The Keys coefficients are s1.8 values (10-bit two's complement) computed from
the 6-bit phase ph with floor division:

::

    c0 = floor((-ph^3 + 128*ph^2 - 4096*ph + 1024) / 2048)      tap n-1
    c2 = floor((-3*ph^3 + 256*ph^2 + 4096*ph + 1024) / 2048)    tap n+1
    c3 = floor((ph^3 - 64*ph^2 + 1024) / 2048)                  tap n+2
    c1 = 256 - c0 - c2 - c3                                      tap n

Each set therefore sums to 256. The coefficients lie between -19 and
256. Reference values for checking are given below.

=====  ====  ====  ====  ====
Phase  c0    c1    c2    c3
=====  ====  ====  ====  ====
0      0     256   0     0
16     -18   222   58    -6
32     -16   144   144   -16
48     -6    58    222   -18
=====  ====  ====  ====  ====

4.3 Filters
-----------

The horizontal filter works on 8-bit unsigned samples s_k of one channel, and
the vertical filter on 10-bit unsigned 8.2 samples v_k from the line buffer.
Both round half up and saturate to an unsigned 8.2 result:

::

    horizontal   h = clamp((c0*s0 + c1*s1 + c2*s2 + c3*s3 +  32) >> 6, 0, 1023)
    vertical     v = clamp((c0*v0 + c1*v1 + c2*v2 + c3*v3 + 128) >> 8, 0, 1023)

All samples are unsigned. They enter the multipliers zero-extended, as 9-bit
signed operands in the horizontal filter and as 11-bit signed operands in the
vertical filter and the colour matrix.

4.4 Colour matrix
-----------------

For each output channel c, with vertical results X_k, matrix entries M[c][k]
(s1.14) and offsets O_c (s9.8), the sum is exact and signed, in units of
2^-16:

::

    S_c = M[c][0]*X_0 + M[c][1]*X_1 + M[c][2]*X_2 + 256*O_c

4.5 Conversion
--------------

INT8 output is S/65536 rounded to the nearest integer with ties to even, then
saturated to -128 to 127 and written as 8-bit two's complement. FP16 output is
S/65536 rounded to binary16 with round to nearest even. Subnormal results
(S between -3 and 3) are exact, and S = 0 gives 0x0000. The largest magnitude is
2046.5, well inside the FP16 range.

4.6 Widths
----------

The widths below cover the full range of the descriptor fields.

=====================  ================  ================================================
Quantity               Width             Largest value
=====================  ================  ================================================
Vertical position      35 bits signed    8,588,296,192 (``out_height`` 8191 at step 8)
Horizontal position    30 bits signed    536,281,088 (``out_width`` 512 at step 8)
Tap index n            full width        65,523 before clamping
ROI sums               14 bits           16,382 (``roi_x`` + ``roi_width``)
Horizontal sum         18 bits signed    -8,160 to 73,440
Vertical sum           20 bits signed    -32,736 to 294,624
Matrix sum S           28 bits signed    134,119,424 in magnitude, below 2^27
=====================  ================  ================================================

5 Requests
==========

5.1 Descriptor checks
---------------------

A descriptor is rejected if any of the following holds:

* ``frame_width``, ``frame_height``, ``roi_width``, ``roi_height``,
  ``out_width`` or ``out_height`` is 0,
* ``out_width`` is greater than 512,
* ``roi_x`` + ``roi_width`` is greater than ``frame_width``,
* ``roi_y`` + ``roi_height`` is greater than ``frame_height``,
* ``step_x`` or ``step_y`` is below 0x02000 (1/8) or above 0x80000 (8).

A rejected descriptor is still queued, marked to be discarded, and counted
once as rejected. Its frame is read and dropped, and descriptors keep their
pairing with frames.

5.2 Descriptor framing
----------------------

A descriptor ends at the beat with ``desc_last`` or at its eighth beat,
whichever comes first. A descriptor that ends with ``desc_last`` on a beat
other than the eighth, or whose eighth beat lacks ``desc_last``, is malformed.
It is queued marked to be discarded and counted once as rejected, like a
descriptor that fails its checks. After an eighth beat without ``desc_last``,
the next beat starts a new descriptor. A core reset clears a partly received
descriptor without counting it.

An entry of the queue is reserved when beat 0 of a descriptor is accepted.
Beat 0 is accepted only while an entry is free, counting both committed
entries and the one being assembled. A descriptor therefore cannot enter a
full queue.

5.3 Source stream rules
-----------------------

Descriptors are served in order, and each queued descriptor, discarded or
not, consumes one frame. The rules below are independent of timing, and the
model implements the same rules.

1. ``pix_tready`` is 0 unless a request is loaded for the next frame and there
   is room. Beats wait while no request is loaded. A request is loaded only
   after a beat is offered outside an open frame.
2. While a loaded request waits for its frame, a beat with ``pix_tuser`` opens
   the frame. A beat without ``pix_tuser`` is dropped and counts one stream
   error.
3. A frame has ``frame_height`` rows, and ``pix_tlast`` ends a row. A row
   normally has B = ceil(``frame_width``/8) beats.
4. An early ``pix_tlast``, on beat k < B-1 of a row, ends the row. Its missing
   pixels read as zero.
5. A missing ``pix_tlast`` on beat B-1 makes the following beats, up to and
   including the next beat with ``pix_tlast``, part of this row. They are
   dropped.
6. A beat with ``pix_tuser`` inside an open frame, other than its first beat,
   ends the frame. The missing rows read as zero. The beat is not consumed by
   this frame and opens the frame of the next request.
7. The frame closes when its last row ends.
8. A discarded request ignores all descriptor fields apart from the discard
   flag. Its frame opens at a ``pix_tuser`` beat as usual and consumes all
   beats up to, but not including, the next beat with ``pix_tuser``. No stream
   error is counted inside it.

Rule 6 takes precedence over all other rules. A beat with ``pix_tuser``
always ends an open frame, also while beats are being dropped under rule 5.
A request that is not discarded emits exactly ``out_width`` x
``out_height`` pixels and one ``ten_tlast``, whatever its frame did.

5.4 Event counters
------------------

Three 16-bit counters count events and wrap at 2^16. They are listed below.

=====================  ===================================================================
Counter                Increment
=====================  ===================================================================
Requests completed     one per ``ten_tlast`` handshake
Descriptors rejected   one per descriptor queued to be discarded (section 5.1 or 5.2)
Stream errors          one per frame with an early ``pix_tlast``, a missing ``pix_tlast``
                       or an early end by ``pix_tuser``, and one per beat dropped under
                       rule 2
=====================  ===================================================================

A frame counts at most one stream error, whatever number of faults it has.
The counters live in the core domain as Gray-coded counters and cross into
the APB domain (section 7.3), where each change sets a bit of IRQ_STATUS.

5.5 Pause
---------

While CONTROL.pause is 1, no new request is loaded into the horizontal stage.
Requests already loaded complete, and descriptors are still accepted until
the queue is full.

6 Data path
===========

A request flows through the units below in data-flow order. Stalls exist
only at the pixel, tensor and descriptor ports. Inside the pipelines a stage
advances whenever its input is valid, and output backpressure is handled with
credits (section 6.4), which keeps stall signals off the clock-gate enables
and multiplier inputs. SRAMs, clock gates and synchronizers sit behind the
wrappers ``descriptor_ram``, ``linebuf_ram``, ``clock_gate``, ``sync_2ff``
and ``reset_sync``.

The pipeline depth of each unit is given below in clk edges from input to
output, with an empty FIFO where the unit has one.

=====================  ================================  ==========================================================
Unit                   Depth                             Function
=====================  ================================  ==========================================================
``descriptor_port``    2 to the queue write              assembles, checks and writes descriptors
``descriptor_queue``   2 from a read to the load         64 entries in two 64x256 macros
``sequencer``          4 to a pair command, 1 to a read  crops, steps positions, picks rows and banks
``pixel_input``        2                                 frame command register, skid buffer, beat FIFO, stream rules
``horizontal_filter``  5 after a pair command issues     window, taps, short products, partial sums, round, write
``coefficient_table``  0 (combinational)                 Keys coefficients from a 6-bit phase
``line_buffer``        2 for a write, 3 for a read       eight 256x64 banks, registered pins
``bank_crossbar``      1                                 four of eight banks into the taps, row coefficients
``vertical_filter``    3                                 short products, partial sums, round and saturate
``color_matrix``       4                                 input capture, short products, partial sums, exact sum
``tensor_convert``     4                                 input capture, rounding, leading one, normalize and pack
``tensor_output``      3 to ``ten_tvalid``               packer, 16-beat FIFO, stream master
``bus_pipeline``       2                                 pass-through bus stages
=====================  ================================  ==========================================================

The sequencer needs four edges from a needed row to its first pair command
and one from a read decision to ``read_valid``. The horizontal filter has five
stages after a pair command issues: window extract, tap select into the
operand registers of each multiplier, short products, partial sums, and the
combination with rounding and saturation into the write register. The line
buffer registers commands at the macro pins, the macro reads or writes at the
next edge, and the read data is registered at the pins of the banks that
were read. From ``read_valid`` to ``ten_tvalid`` there are 18 clk edges when
the output FIFO is empty.

``pixel_input`` takes each frame command into a local register as it arrives
and starts the frame from there. A command that arrives while the last beats
of the previous frame are still processed waits in that register, so the
first frame command after an idle period costs one cycle more than later
ones.

6.1 Descriptor queue
--------------------

Each entry holds 512 bits, beats 0 to 3 in one macro and beats 4 to 7 in the
other, at the same address. Bit 511 is the discard flag. A descriptor that
ends before beat 4 writes only its second half, with the flag set. The queue
has three 7-bit pointers (a 6-bit address and a wrap bit): wr for the next
write, h for the next load into the horizontal context, and v for the next
load into the vertical context and retirement. The horizontal context can load
when h != wr, the vertical context when v != h, and the queue is full when
wr - v = 64. A write is performed in the cycle it is presented, and a read
uses a cycle with no write. The queue level is the number of committed
entries not yet retired (0 to 64).

Each macro is clocked through a macro gate of its own, below the unit gate.
The enable is the macro's chip enable, a write of its half or a read of both,
so a macro sees a clock edge only in a cycle that accesses it. The enable is
formed in the cycle of the access and is taken by the gate's latch while the
clock is low, like the chip enable at the macro pin. The gate has no reset
term, because the queue reads nothing during reset.

A write needs the unit gate open as well. ``descriptor_port`` asserts its
``wake_out`` one edge after it accepts a beat and ``write_valid`` two edges
after, so the queue's enable register is set in the cycle of every write,
a descriptor of one beat included. The queue asserts this in simulation.

6.2 Sequencer
-------------

The sequencer has a horizontal context and a vertical context, each loaded
from the queue in order. The vertical context loads an entry only after the
horizontal context has. The horizontal context loads the next entry only once
a beat is offered outside an open frame and no loaded request is still waiting
for that beat (section 8), so a request that waits for its frame holds no unit
awake. After a discarded request the next entry is loaded when its own first
beat has ended the discarded frame. At full load the next frame is offered as
soon as the previous one closes at the port, and the load is hidden behind
the filter work still queued.

A global row counter G (16 bits, wrapping) numbers the source rows across
requests. A request that is not discarded occupies global rows base to
base + ``roi_height`` - 1, with ROI row q at global row base + q in bank
(base + q) mod 8. The next request starts at base + ``roi_height``, and a
discarded request adds nothing. Both contexts track base alike.

ROI row q is needed when some output row j has clamp(n_j - 1) <= q <=
clamp(n_j + 2). For each request, the horizontal context sends one frame
command to ``pixel_input``, then one row decision per ROI row, and for each
needed row ceil(``out_width``/LANES) pair commands to the horizontal filter.

``pixel_input`` pushes every beat of the ROI in each needed row, from beat
``roi_x`` >> 3 to beat (``roi_x`` + ``roi_width`` - 1) >> 3, and marks the
last beat of the row (``beat_row_end``). The sequencer numbers the same beats
globally, modulo 16, in the order they are pushed, and the filter's window
holds eight of them. A pair command names the window beat of its lowest tap
and the top beat it needs. The top beat of a pair whose second pixel is not
valid (the last pair of an odd row) comes from the taps of its valid pixel.
When the last pair command of a row issues, the window frees all beats of
that row, and beats of the row that arrive later are dropped on arrival.
Unused beats of a row therefore cannot hold back the next row.
The lowest tap of the first output pixel lies within the first three pixels
of the ROI, so at most one beat at the start of a row goes unused, and it is
freed when the first pair issues. All other unused beats lie at the end of
the row. Section 9.3 gives their cost.

The vertical context hands the matrix, offsets and format to the colour
matrix in its load cycle, then issues one read command per output pair (per
output pixel when LANES = 1), each taking one credit. It retires the queue
entry after the last read command of the request. A discarded request is
retired at once.

6.3 Line-buffer banking and flow control
----------------------------------------

The horizontal filter writes ROI row q of a request into bank G mod 8. The
writer and the reader are coupled by two rules:

* Before the first pair of global row G, the writer waits until
  G - v_oldest < 8, as a signed 16-bit difference.
* Before output row j, the reader waits until written_upto - (base + t3) > 0,
  where written_upto is one more than the last global row written.

v_oldest is base + t0 of the output row being read. It moves to base + t0 of
row j + 1 as soon as the last read command of row j issues, before the reader
waits for the rows of j + 1. Without this, a step of 5 or more would wait for
a row that is not allowed to be written yet, because t3 of row j + 1 is then
at least eight rows above t0 of row j.

The four taps of an output row lie within four consecutive rows from
v_oldest, and the row being written is above all of them and at most seven
rows above v_oldest. Their banks therefore differ, and a write and a read
cannot hit the same bank in one cycle. The first rows of a request are written
while the last rows of the previous one are still read.

6.4 Credits
-----------

The sequencer holds 16 credits at reset, one per entry of the output FIFO. A
read command takes one credit. ``tensor_output`` returns one credit per beat
sent and one per command that produced no beat (a pixel held for packing). It
pulses ``credit_return`` at most once per cycle and keeps a count of returns
still pending. A read command yields at most one beat, and the FIFO cannot
overflow. Because the read is issued only when there is room for everything in
flight, ``ten_tready`` does not stall any pipeline stage. A credit comes back
22 cycles after its read with the sink ready (section 15.4), so the reads run
at most 16 in any 22 cycles.

6.5 Colour matrix parameters
----------------------------

The colour matrix takes a request's parameters into a staging register in the
vertical load cycle. They move to its active register when the last pixel of
the previous request leaves the input capture stage for the product stage,
which is the only stage that reads the active matrix. The offset and format
are taken into the product stage with each pixel and travel with it to the
sum stage. The last pixel of a request therefore cannot see the next
request's offset.

7 Clocks, modes and resets
==========================

7.1 Modes
---------

The two modes are given below. Their names are used unchanged in the
constraints and the sign-off configuration.

=========  ===========  ===============================  ==================================
Mode       ``clk``      ``pclk``                         Case analysis
=========  ===========  ===============================  ==================================
func       678 ps       10 ns, asynchronous to ``clk``   ``scan_en`` = 0, ``scan_mode`` = 0
shift      10 ns        10 ns, in phase with ``clk``     ``scan_en`` = 1, ``scan_mode`` = 1
=========  ===========  ===============================  ==================================

7.2 Resets
----------

Each reset is asserted asynchronously and released through a reset
synchronizer (two flops with asynchronous clear) in its domain. Each is
also synchronized into the other domain. Control registers use a synchronous
reset after the synchronizer, and datapath registers have no reset, because
no ASAP7 scan flop has an asynchronous reset. The reset controller drives the
signals below, each registered once after its synchronizer.

======================  ======  =========================================
Signal                  Clock   Asserted while
======================  ======  =========================================
``core_reset``          clk     ``rst_n`` is low
``apb_reset``           pclk    ``presetn`` is low
``core_cross_reset``    clk     ``rst_n`` or ``presetn`` is low
``apb_cross_reset``     pclk    ``presetn`` or ``rst_n`` is low
======================  ======  =========================================

The crossing logic on both sides (the Gray counters, the pause synchronizer,
the APB mirrors of the counters and the event detection) uses the cross
resets. A reset of one domain alone therefore cannot leave a half-finished
crossing. All clock-gate enables are forced to 1 while ``core_reset`` is
asserted, because a synchronous reset needs clock edges. The gates of the
descriptor queue's load register and macros are the exception. They clock
no register with a reset, and a macro clocked in reset with its chip enable
low would only put X on its read data.

A core reset alone empties the descriptor queue, drops a partly received
descriptor, the request in flight and its partial output. The APB registers
keep their values, apart from the counters and the queue level, which follow
the core and read 0. An APB reset alone clears the APB registers and the
interrupt state, restarts the event counters at 0 and returns pause to 0.
The core keeps processing. When both resets are asserted, everything above is
cleared, and the crossing logic stays in reset until both are released.

``pix_tready``, ``desc_ready`` and ``ten_tvalid`` are 0 from the third
``clk`` edge after ``rst_n`` falls until the block leaves reset. In practice
they fall at the second edge. The distribution register takes the asserted
synchronizer output at the first edge and the port registers clear at the
second. The third edge applies when ``rst_n`` falls inside the recovery window
of the first. ``core_reset`` is released at the third ``clk`` edge after
``rst_n`` rises (two synchronizer flops and the distribution register), or at
the fourth when the rise falls inside the synchronizer's resolution window.
The port outputs can rise from the next edge. The APB outputs follow the same
count in ``pclk`` edges after ``presetn``. The cross resets are released with
the same count in their own clock after the later of the two pins rises, so
the APB side of the crossings leaves reset at the third ``pclk`` edge after
``rst_n`` rises, while the core can already count events.

``rst_n`` and ``presetn`` must each be held low for at least 8 ``pclk``
periods (80 ns). The slowest chain either reset must clear runs through the
``pclk`` side. The synchronized reset reaches the distribution register within
two ``pclk`` edges, or three when the pin falls in the recovery window, and
the registers behind it clear one edge later. Eight periods are twice this
chain, so both domains are in reset together for several ``pclk`` periods
before either leaves it, from any phase of a crossing transfer. The core side
needs at most four ``clk`` edges. Both clocks must run while either reset is
asserted.

7.3 Crossings
-------------

Apart from the resets, four signals cross between the clocks. They are listed
below.

=============================  ===========  ====================================
Signal                         Direction    Form
=============================  ===========  ====================================
Requests completed             clk to pclk  16-bit Gray counter, ``sync_2ff``
Descriptors rejected           clk to pclk  16-bit Gray counter, ``sync_2ff``
Stream errors                  clk to pclk  16-bit Gray counter, ``sync_2ff``
Queue level                    clk to pclk  7-bit Gray count, ``sync_2ff``
pause                          pclk to clk  one bit, ``sync_2ff``
=============================  ===========  ====================================

A counter changes by at most one per ``clk`` cycle. The queue level also
changes by at most one per cycle, because a commit and a retirement in the
same cycle cancel. Each crossing path is bounded by a maximum delay of one
core period (678 ps) that ignores clock latency, with hold not checked. The
bits of a Gray word then settle within one ``clk`` period of each other, and
the sampled word is one of two consecutive values.

7.4 Clock trees
---------------

Each clock gets its tree after detailed placement. The tree is built through
the unit gates and stage gates where synthesis placed them, so each unit
keeps its own subtree, and the SRAM clock pins stay on the tree to be
balanced with the registers. The tree uses SLVT ``BUFx4`` to ``BUFx12``
buffers with a skew bound of 30 ps and is routed on M4 to M7. Sink
clusters hold up to 48 registers within 80 um, which cuts the tree's
buffers by about a third against the tree builder's own clusters, with
about the same insertion and skew (6 ps more mean insertion at SS on the
routed layout, 1 ps less at FF). Port budgets
count from the mean arrival at the registers, so the depth of the tree does
not reduce them, but the 5 % derates act on the whole insertion on both
sides of a port path. SLVT buffers cut the insertion by about a fifth against
LVT. Hold is repaired with the kit's delay cells, and a hold ECO on the
routed database fixes the last endpoints below a margin of 10 ps. Together
they took the hold cells from 8,001 to 5,739 (Run record: hold cells, clock
tree and the hold ECO). The latencies of the present layout are given in the
Bufflehead-RSZ Integration Notes, section 15.3.

8 Clock gating
==============

Clock gating has two levels, and each gate is a ``clock_gate`` wrapper around
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable.

A unit gate sits at the root of each unit's clock subtree and is placed in the
unit. It stops the whole unit when no data is in flight through it. Its enable
is a register E in the unit, clocked by the ungated clock:

::

    E        <= core_reset | wake | busy
    wake_out <= wake | busy

busy is the unit's input valid or any valid register inside it. wake is a
registered input from the unit upstream. It must be asserted at least two
cycles before the unit's first input valid and held until at least the cycle
before its last. The sequencer starts the chain with ``h_wake`` for the
horizontal side and ``v_wake`` for the vertical side, and each unit passes
``wake_out`` to the next. E and ``wake_out`` are clocked by the ungated clock
in all units, because a ``wake_out`` on the gated clock would add two cycles
per unit. The enables are thus computed two cycles early and registered again
beside the gate. A flag from the sequencer cannot cross the die within the
cycle that a gate near the clock root would leave it.

A request in the queue does not wake anything until its data arrives. The
horizontal context loads the next request only when ``frame_offered`` is set,
a flag that ``pixel_input`` registers on the ungated clock while a beat is
offered outside an open frame, or while a beat waits in the skid buffer with
no frame command. The flag stays clear while a frame command is on its way to
``pixel_input``, or is held there and its frame has not closed at the port,
because the offered beat then belongs to that command. ``h_wake`` is asserted
from the cycle after the flag, while an entry can be loaded and CONTROL.pause
is 0, until the horizontal context and its pair commands are done. The flag
alone wakes nothing, so a beat that waits for its descriptor or for the end
of a pause holds no gate open. ``v_wake`` is asserted
while the vertical context loads a request, while a read waits only for its
wake (its rows written), and while reads are in flight (credits other than
16). A read that waited while ``v_wake`` was low issues only once ``v_wake``
has been asserted for a cycle, so the line buffer sees ``v_wake`` two cycles
before ``read_valid``. While ``v_wake`` stays asserted, reads issue back to
back at the credit rate. The descriptor queue is woken by descriptor
beats, by a load request of either context, and by ``v_wake``, which covers
the retirement after each request's last read. It issues a read only in a
cycle whose edge its gate passes.

``pixel_input`` treats two states as idle although it holds a frame command
or a beat. A discarded request's frame ends only at the next ``pix_tuser``
beat (section 5.3), which may follow a long pause of the source. While such a
frame is open, no beat is offered and none waits in the skid buffer, the unit
gate closes and ``pix_tready`` falls at the same edge, so that no beat can be
taken at an edge the unit does not see. An offered beat sets the enable
again. ``pix_tready`` is a register of the unit's gated clock, so it rises
only at an edge that the gate passes and is 1 only in a cycle whose closing
edge the gate passes. A beat offered while the unit sleeps is therefore
taken two or more edges after it is first offered, at an edge that the gate
passes. A
beat that waits in the skid buffer with no frame command, which is the
``pix_tuser`` beat that ended the previous frame, holds no gate open either.
``pix_tready`` stays 0 until the next frame command, and ``h_wake`` opens the
unit before that command arrives. The assertions ``ready_clocked`` and
``command_clocked`` check in simulation that the unit gate passes every edge
at which ``pix_tready``, ``frame_valid`` or ``row_valid`` is 1.

A stage gate clocks each pipeline register group k. Its enable is the
registered valid of the previous stage, or ``core_reset``. Valid bits and
control state are clocked by the unit's gated clock without a stage gate.
Multiplier operands come straight from gated registers. They do not toggle
when idle and need no isolation gates.

Registers that receive pulses from other units must not miss them behind a
closed gate. The following are clocked by the ungated clock, or their gate is
held open while a pulse can arrive:

* the sequencer's credit counter and the registers that take ``credit_return``
  and ``row_written`` (credits other than 16 count as busy),
* the input registers of ``descriptor_port`` and the core side of
  ``apb_registers``. The queue level word and the pause synchronizer run on
  the ungated clock, and the gates of the core-side event counters are held
  open by ``core_cross_reset``, so that a reset of the APB domain alone
  clears the counters while the core sleeps,
* the colour matrix parameter registers, whose gate is on the ungated clock
  with an enable that covers each parameter transfer,
* the queue level, which takes ``v_retire`` while ``v_wake`` holds the queue
  awake.

Every SRAM has a macro gate, because the kit's SRAM view charges a fixed
energy for each clock edge whether the chip enable is set or not. At
1.475 GHz an ungated ``fakeram7_64x256`` draws 4.0 mW of clock-pin power
(estimate from the typical view), about 30 times its leakage. A line-buffer
bank's gate takes the registered chip enable of its bank, and each
descriptor macro's gate the chip enable of the access (section 6.1).

The pass-through bus is the one exception to the look-ahead enables. Its valid
bits are not gated, the stage 1 data is gated directly by ``wbk_in_valid``,
and the stage 2 data by the registered stage 1 valid. Its registers have no
reset. The neighbour's reset holds ``wbk_in_valid`` at 0, which flushes
both stages in two cycles.

8.1 Opening and closing
-----------------------

A gap runs from the output beat with ``ten_tlast`` of a request, or from the
release of both resets, to the next beat offered on the pixel or descriptor
port, when no other request is in flight. A descriptor counts as in flight
until its queue write. In a gap every gate closes in the cycles below and stays closed. A
gate counts as open in a cycle whose closing edge it passes, so a stage gate
below a closed unit gate is closed. Cycle 0 is the first cycle after the edge
that takes the last output beat.

The read side closes along the wake chain. The last credit returns in cycle
0, the sequencer sees it in cycle 1, and ``v_wake`` falls after cycle 2. Each
unit of the read chain then closes one cycle after the unit before it. The
horizontal side has closed before the last output beat, because that beat
leaves at least 18 cycles after the last read, which follows the last write.

After a gap the gates open in data-flow order. With a request queued, and
cycle 0 the first cycle after the first edge that samples the offered pixel
beat, the sequencer gate opens in cycle 1, the ``pixel_input`` and horizontal
filter gates in cycles 2 and 3, the descriptor queue's unit gate in cycle 3,
and ``pix_tready`` rises in cycle 11. The read chain opens for a few cycles while the vertical context
loads the request (cycles 4 to 11) and again two cycles before the first
read, which waits for the request's first rows. Most stage gates pass the
edge that takes their first valid input and close after the edge that takes
their last. The entry gates of the skid buffer, the beat FIFO, the filter
window and the command queue instead pass every edge for the free entry while
their unit is awake, and the filter's extract stage every edge while a
command is queued. In a gap they are closed with their unit gate.

Gate timing
~~~~~~~~~~~

The table gives, for each gate, the first gap cycle from which it stays
closed and the first cycle after the offer that ends a gap in which it may
open. The opening cycles are lower bounds for a pixel beat offered with a
request queued, which is the earliest case. On the horizontal side they are
the cycles that the RTL reaches in that case (the sequencer in cycle 1). On
the read side they follow the wake chain, one cycle a unit from the line
buffer's cycle 4, as the closing cycles do, and the RTL opens two cycles
later than that. A gate that opens earlier wastes power, and one that opens
later than its unit's first input valid loses data, which the testbench
sees. The patterns are matched in order, and the first match
applies.

============================================  ======  =====  ==========================================
Gates                                         Closed  Opens  Last term to fall
============================================  ======  =====  ==========================================
``u_apb_registers.*``                         2       any    event seen (``request_done``)
``u_descriptor_port.*``                       0       0      descriptor beat
``u_descriptor_queue.u_unit_gate``            4       2      ``v_wake``
``u_descriptor_queue.*``                      0       2      read pending, macro access
``u_sequencer.u_unit_gate``                   3       1      credit return seen
``u_sequencer.*``                             0       1      stage valid
``u_pixel_input.*``                           0       2      frame command
``u_horizontal_filter.*``                     0       3      line-buffer write
``u_line_buffer.u_unit_gate``                 4       4      ``v_wake``
``u_line_buffer.*``                           0       4      read and write valids
``u_bank_crossbar.u_unit_gate``               5       5      wake
``u_bank_crossbar.*``                         0       5      read data valid
``u_vertical_filter.u_unit_gate``             6       6      wake
``u_vertical_filter.*``                       0       6      stage valid
``u_color_matrix.u_unit_gate``                7       7      wake
``u_color_matrix.*``                          0       7      stage valid
``u_tensor_convert.u_unit_gate``              8       8      wake
``u_tensor_convert.*``                        0       8      stage valid
``u_tensor_output.u_unit_gate``               9       9      wake
``u_tensor_output.*``                         0       9      output beat
``u_bus_pipeline.*``                          none    none   ``wbk_in_valid``, not checked
============================================  ======  =====  ==========================================

The APB registers open on APB accesses, which do not end a gap, so their
opening is not bound.

The pass-through stages follow ``wbk_in_valid`` and are excluded from the
power figures. The check that runs these rules is described in section 13.

Gaps within a request sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more kinds of gap leave the horizontal side with nothing to do. They are
counted like the gap above, and cycle 0 is the first cycle after the edge
that starts them.

A discarded-frame gap starts at the later of two edges: the edge that takes
the last pixel beat of a discarded request's frame, and the edge at which
``pixel_input`` takes the frame command of that request. Every earlier request
must have sent its last output beat and no descriptor may be in flight. It ends
at the next beat offered on the pixel or descriptor port. That beat is normally
the ``pix_tuser`` beat that ends the discarded frame. The frame command comes
later only for a frame of one ``pix_tuser`` beat that ended the frame before
it, because that beat is taken into the skid buffer before its request is
loaded.

A held-beat gap starts at the later of two edges: the edge that takes a
``pix_tuser`` beat which ends an open frame (the frame of a discarded request,
or a frame ended early under rule 6), and the edge that takes the last output
beat of the request before it. It lasts while the next request cannot be
loaded, because no descriptor has been offered for it or CONTROL.pause is 1.
It ends at the next beat offered on the descriptor port, at the APB write that
clears CONTROL.pause, or at a reset, which also returns CONTROL.pause to 0. A
pixel beat offered in the meantime waits with ``pix_tready`` at 0 and does not
end it.

A beat offered outside an open frame while its request cannot be loaded
(no descriptor has been offered for it, or CONTROL.pause is 1) starts a
held-beat gap in the same way at the edge after the offer, and the gap ends
in the same way.

In both kinds the closing cycles of the table above apply, apart from the
rows below. After a discarded-frame gap the opening cycles of the table apply
as well, apart from these rows, because the offered beat wakes
``pixel_input`` directly. The opening cycles after a held-beat gap are not
bound, since the time from its end to the load depends on the descriptor and
on the pause synchronizer.

The rows that differ from the table above are the following.

============================================  ======  =====  ==========================================
Gates                                         Closed  Opens  Last term to fall
============================================  ======  =====  ==========================================
``u_pixel_input.*``                           3       0      discarded frame idle, held beat
``u_horizontal_filter.*``                     4       1      wake
``u_line_buffer.u_unit_gate``                 5       2      write wake
============================================  ======  =====  ==========================================

9 Throughput
============

9.1 Bound
---------

A request takes at least the largest of three counts, plus the gap between
requests. Frame beats pass the pixel port at one per cycle. Each needed row
takes ceil(``out_width``/LANES) pair commands in the horizontal filter, and
each output row takes as many read commands, of which at most 16 issue in any
22 cycles (section 6.4):

::

    cycles >= max(ceil(frame_width/8) * frame_height,
                  needed_rows * ceil(out_width/LANES),
                  out_height  * ceil(out_width/LANES) * 22/16) + gap

The third count decides for upscales, in which several output rows read the
same source rows. Requests whose output covers only part of the ROI also pay
for the unused beats of section 9.3.

9.2 Sustained case
------------------

The stated case is a 256x256 frame taken whole as the ROI and resized to
128x128 at two lanes, with requests back to back. The limit of 17,000 cycles
holds for a frame equal to the ROI or a few pixels larger, because beats
outside the ROI cost time of their own (section 9.3). The step is 2.0 on both
axes. Then p(j) = 0.5 + 2j, and the taps of output row j are rows 2j-1 to
2j+2, so all 256 rows are needed. The counts are as follows.

=================================  ==============================  ========
Work                               Count                           Cycles
=================================  ==============================  ========
Input beats                        32 beats x 256 rows             8,192
Horizontal pair commands           256 rows x 64 pairs             16,384
Vertical read commands             128 rows x 64 pairs x 22/16     11,264
Limit                                                              17,000
Spare                                                              616
=================================  ==============================  ========

The horizontal filter is the bottleneck. The 616 spare cycles allow no idle
cycle at a row change (256 row changes) and at most 300 cycles between
requests in the horizontal filter. The vertical side needs 0.5 read commands
per cycle, against the 0.73 that the credits allow.

The sustained testbench run (``test=workload``) sends identical such requests
on 256x256 frames, with the source valid and the sink ready on all cycles. It
prints ``FIGURE request_cycles N``, the largest number of cycles between the
last output beats of two consecutive requests, which the limit
``bench_request_cycles`` holds to 17,000. A 640x480 frame resized to 224x224
needs 38,400 input beats, 480 needed rows and 53,760 horizontal cycles, so it
takes at least 53,760 cycles.

The run ``test=large`` sends each of its requests alone, with the source valid
and the sink ready, and counts the cycles from the transfer of the first
source beat to the transfer of the last output beat. A timed request fails the run when it takes more than its
bound from section 9.1 plus 300 cycles. The figures below were measured at
commit ab0b745.

=================  ==========================================  ======  ========
Run                Request                                     Limit   Measured
=================  ==========================================  ======  ========
``test=workload``  256x256 to 128x128, back to back            17,000  16,384
``test=large``     640x480 to 224x224                          54,060  53,982
``test=large``     256x128 to 16x32, step 1 across             4,396   4,112
``test=large``     64x1024 to 16x256, step 1 across            8,492   8,232
``test=large``     2048x16 to 512x4, step 1/8 across           none    8,104
=================  ==========================================  ======  ========

9.3 Known limits
----------------

Three limits of the present RTL stay. All keep the output bit exact and cost
time only on some request shapes. The first two do not touch the sustained
case, and the third applies to it when its frame is larger than its ROI. The
bench run ``test=limits``, which is not in the sign-off run list, sends one
request for each of the first two limits alone with the source valid and the
sink ready. It prints the cycles from the transfer of the first source beat to
the transfer of the last output beat beside the cycles that the request's
commands alone need at one command per cycle in the busiest unit (section 9.1
without the credit factor). ``make bench-limits`` runs it and prints the
figures again. The figures below were measured at commit ab0b745.

=======================  =========================================  ========  ========
Limit                    Request                                    Commands  Measured
=======================  =========================================  ========  ========
Vertical read rate       128x64 to 256x128, step 1/2 on both axes   16,384    22,810
Whole-beat row fetch     2048x16 to 512x4, step 1/8 across          4,096     8,104
=======================  =========================================  ========  ========

The vertical side issues at most 16 read commands in any 22 cycles, 0.73 per
cycle, because each read takes one of the 16 credits and a credit returns 22
cycles after its read (section 15.4). An upscale reads each source row for
several output rows, so its read commands outnumber its pair commands. The
2x upscale above has 128 output rows of 128 pairs, 16,384 reads, which take
16,384 x 22/16 = 22,528 cycles at the credit rate. The measured 22,810
cycles are that bound plus the pipeline depth. Downscales and the sustained
case need at most 0.5 reads per cycle and are not affected. With 22 credits
and a 22-entry output FIFO the reads could run at one per cycle.

``pixel_input`` and the sequencer push and number every ROI beat of each
needed row, not only the beats between the lowest tap of the first output
pixel and the highest tap of the last (review item DR-28 in the
Bufflehead-RSZ Design Review). Because the window frees a row's beats at its
row end (section 6.2), this cannot deadlock. The beats beyond the reach of a
row's last pair pass the window at one per cycle only after that pair
issues, so such a row takes about its pair commands plus those beats. The
zoom above reads the left 64 columns of a 2048-pixel ROI. Its 16 rows need
4,096 cycles of pair commands, and each row also passes about 250 unused
beats, which brings it to 8,104 cycles. Requests that read their whole ROI
are not affected. Pushing only the needed beats of each row would remove the
cost.

Beats of the frame outside the ROI pass the pixel port at one per cycle while
the horizontal filter has no work for them. The filter window hides about 18
of them in each ROI row, and every further one adds a cycle, so a row of the
frame outside the ROI adds one cycle per beat. ``make bench-roi-frames`` runs
the sustained case (``test=workload``) on frames larger than its 256x256 ROI,
with the source valid and the sink ready, in the simulator, and prints the
largest number of cycles between the last output beats of two requests. The
figures below were measured at commit d27a5c1.

=========  ============================  ==================  ==================
Frame      ROI                           Two lanes           One lane
=========  ============================  ==================  ==================
256x256    the whole frame               16,384              32,768
384x256    columns 0 to 255              16,395
416x256    columns 0 to 255              16,909
448x256    columns 0 to 255              17,933
512x256    either half                   19,977 to 19,981    32,768 to 32,771
256x288    32 rows above or below it     17,398 to 17,405
=========  ============================  ==================  ==================

At one lane each ROI row takes 128 pair commands, which cover the 32 beats
outside it in a 512-pixel row, so that frame costs at most three cycles.
Skipping the beats outside the ROI faster than one per cycle would remove the
cost.

9.4 One lane
------------

``LANES`` = 1 is in the accepted range. It halves the pair and read commands
per cycle, and the throughput target of section 9.2 is stated for two lanes
only. ``make bench-lanes1`` runs the twelve runs of the sign-off list in the
simulator at one lane, through a wrapper that sets the parameter, because the
sign-off bench keeps the design's own. The wrapper passes ``+lanes=1``, with
which the bench skips the request cycle limits of ``test=large`` and allows
three times the cycles for every wait and its watchdog. All other checks
apply. All twelve runs pass at one lane at commits 8501c7b and b117d2a,
the RTL of release 1.1. The request times of both lane counts below were
measured at commit 8501c7b, and the one-lane figures again at commit b117d2a
with the same result, after a request
began to wait for its frame's first beat (section 8). That wait adds two
cycles to each timed request of ``test=large`` at either lane count against
the figures of commit 25941c0, and leaves the back-to-back figures of
``test=workload`` unchanged.

=================  ==========================================  =========  ========
Run                Request                                     Two lanes  One lane
=================  ==========================================  =========  ========
``test=workload``  256x256 to 128x128, back to back            16,384     32,768
``test=large``     640x480 to 224x224                          53,982     107,901
``test=large``     256x128 to 16x32, step 1 across             4,112      5,144
``test=large``     64x1024 to 16x256, step 1 across            8,232      16,432
``test=large``     2048x16 to 512x4, step 1/8 across           8,104      12,509
=================  ==========================================  =========  ========

10 Memories
===========

The ten macros are the kit's fake SRAMs, with one read-write port each. Clock
to output is 218 ps, and setup and hold are 50 ps. The instances are given
below.

==================================  ===================  ========  ============  ================================
Instances                           Macro                Words     Size (um)     Use
==================================  ===================  ========  ============  ================================
``u_line_buffer.bank[0..7]``        ``fakeram_256x64``   256 x 64  16.72 x 42.0  one filtered source row per bank
``u_descriptor_queue.ram[0..1]``    ``fakeram7_64x256``  64 x 256  33.25 x 46.8  half of each of 64 descriptors
==================================  ===================  ========  ============  ================================

The kit's behavioural models OR a write into the old word, and the kit has
none for ``fakeram7_64x256``. The project has models of both macros
under their module names, with overwrite on write, the old word on a read
during a write, and X on ``rd_out`` after an edge with ``ce_in`` low. They are
used in all RTL and netlist simulations, and the kit's models are not
compiled. The simulation starts the macros at X, and no X from an unwritten
word may reach control state. The SRAM Liberty has a typical view only, so
figures on SRAM paths are estimates. The wrappers hold the chip
enables off while ``scan_en`` is 1.

11 Timing plan
==============

After 20 ps of uncertainty a stage has 658 ps for clock to output, logic,
wire and setup, all derated by 5%, which leaves about 627 ps of nominal delay.
A stage holds at most one of the following, with scan flops and clock gates
in:

* a 10x16 multiply to carry-save form,
* a carry-propagate add of up to four terms with rounding and saturation,
* an 8-to-1 selection over 100 um of wire,
* a leading-zero count,
* a normalizing shift with rounding.

The arithmetic is split finer than this list requires. Each coefficient is
taken as a signed high part and an unsigned low part, 5 + 5 bits in the
filters and 8 + 8 bits in the matrix. One stage forms the short products
(8x5 bits in the horizontal filter, 10x5 in the vertical filter and 10x8 in
the matrix), the next adds the products of each half, and a third combines
the two halves with rounding and saturation, or into the exact matrix sum.

The first placements showed that the wire between distant units and the weak
drivers left by synthesis cost more than the arithmetic (Run record: first
placements at SS). Units fed across the die therefore register their inputs
on arrival. The colour matrix and the conversion each start with an input
capture stage, because the vertical filter sits at the centre of the block
and the matrix in the east. ``pixel_input`` holds the frame command in a
local register (section 6). In the horizontal filter, each multiplier has
operand registers of its own, so that a register drives one short wire
instead of a row of multiplier inputs.

The SRAM read is registered at the macro pins, and the bank-to-tap selection
takes the next cycle. The bank rotation changes with each output row, and this
selection pulls 512 bits from eight macros into the vertical taps at the
centre of the block, where the pass-through bus also needs tracks. With the
10% derate the macro's clock to output is about 240 ps, which leaves about
400 ps for the wire to the read-data registers. Clock-gate enables are
registered beside the gate (section 8), apart from the descriptor macro
gates, whose enable is the chip enable of the access (section 6.1). Port
budgets are derived in section 15.1.

12 Power plan
=============

Power is planned around the idle state, because the four engines are idle
most of the time. Unit gates stop the clock of each unit without a request,
and stage gates stop each register group whose input is not valid. Macro
gates stop the clock of every SRAM that is not accessed. Idle power is then
mainly the clock root, the ungated enable registers, the pass-through bus and
leakage. At least 90% of the flops outside the pass-through stages must be
behind a gate, and the spare flops of section 14.1 count as ungated flops.

The pass-through stages are found by connectivity. They are every cell on a
path from a ``wbk_in_*`` port to a ``wbk_out_*`` port through functional pins
(scan pins excluded), which includes the two register stages, their gates and
the clock buffers below those gates, and the port, repair and hold buffers
that the layout adds on the bus. Every other cell counts as a block cell.

Cells are LVT by default and SLVT only where a path needs it, up to 35% of
cells. Paths with slack after routing are moved to RVT to recover leakage.
Idle power with the clocks running must be at most 15% of full-load
standard-cell power, and at half the sustained request rate at most 60%, both
without the pass-through stages. The figures are measured from the activity
of the testbench's idle, half-load and sustained runs at the typical corner
on the routed netlist. SRAM power for the IR-drop analysis is 1.2 mW per
256x64 macro and 1.5 mW per 64x256 macro.

Block power, standard cells and macros without the pass-through stages, is
held to two targets against the release 1.0 layout, measured in the same way
with the same windows. The table gives them.

=========================  =====================  ===========================
Window                     Release 1.0            Target
=========================  =====================  ===========================
Idle                       10.256 mW              at most one third, 3.418 mW
Sustained                  52.650 mW              at least 15% less, 44.752 mW
=========================  =====================  ===========================

In release 1.0 the two descriptor macros were clocked on every edge and drew
7.94 mW of clock-pin power in both windows, 77% of the idle block power.
Their macro gates (section 6.1) remove it, which alone would leave the
sustained target met by 0.06 mW. The clock tree is therefore built with
larger sink clusters (section 7.4), which takes out about a third of the
tree's buffers and the power they draw.

13 Test
=======

The block has full scan in 32 chains whose lengths differ by at most one flop.
All flops are on chains apart from the reset synchronizer stages, which need
their asynchronous clear. Flops are swapped to scan flops (``SDFH``) after the
floorplan and stitched by location after global placement. A chain that
passes from the ``pclk`` domain to the ``clk`` domain does so once, through a
lockup latch. ``scan_en`` is the test enable of all clock gates and is
distributed by a buffer tree. It also holds the SRAM chip enables off during
shift. In ``scan_mode`` the synchronized resets are bypassed by ``rst_n`` and
``presetn``. In the RTL, ``scan_in`` is unused and ``scan_out`` is tied to 0,
and the chains drive it after stitching. In the present layout, 16,108 scan
flops, 56 of them spare flops (section 14.1), form chains of 503 or 504
flops.

The RTL's assertions are disabled during a core reset and while ``scan_en``
is 1, since shift mode opens every clock gate and the invariants that rest on
gating do not hold there. Capture mode keeps them. The bench run
``test=shift_entry`` enters shift mode in eight trials with requests in
flight (a case of six requests with two stream faults and a frame cut short),
holds it for 300 ``clk`` cycles with the functional inputs idle or random,
leaves it with both resets low, and checks the whole case after the resets
against the model. It stands beside the release 1.2 runs in the second bench
of each sign-off configuration.

The gate timing of section 8.1 is checked by a monitor bound to every clock
gate cell, outside the sign-off testbench, in the half-load and idle runs on
the RTL, the synthesized netlist and the final netlist (``make gate-timing``).
A gate open in a gap cycle at or after its closing limit fails the check, and
so does a gate that opens after an offer before its opening cycle.

Release 1.2 adds eight bench runs beside the twelve of release 1.1, as a
second bench of the same top in the sign-off configuration of the ECO. They
reach the gaps within a request sequence and the cases that the twelve runs
do not: ``test=discard_gap`` and ``test=discard_idle`` (discarded requests
before a gap), ``test=held_beat`` (frames held before their descriptor or
during a pause), ``test=discard_resume`` (the source resumed around the gate
closing inside discarded frames), ``test=gap_rules`` (discarded frames made
of one beat, and a paused gap ended by an APB reset), ``test=short_descriptor``
(descriptors of one to seven beats in gaps), ``test=late_descriptor`` (a
descriptor ending just before a last output beat) and ``test=load_meet``
(both loads on the queue's read port in one cycle). At the release level
``make gate-timing`` runs the gate check on these runs and on the half-load
and idle runs.

14 Floorplan and power grid
===========================

The outline is a rectangle twice as wide (east-west) as it is tall. It is
sized so that cells and macros fill 60% of the core, counting the netlist
with its flops already swapped to scan flops (section 15.2). Data flows from
west to east. Each region is budgeted per unit from the first synthesis at
no more than 65% local utilization, and the west and east units extend into
the north band where they need to. The arrangement is sketched below.

::

            +----------------+------------------------------+-----------------+
     north  | pixel input,   | sequencer, request registers | colour matrix,  |
            | horizontal     | (bus crosses on M6)          | convert, tensor |
            | filter         +------------------------------+ output  +-------+
      west  |                | LB  ch  LB  vertical LB ch LB|         | desc  |  east
     pix_*  | bus stage 1    | MY      R0  filter,  MY    R0| bus     | R0    | wbk_out_*
    wbk_in  |                | LB  ch  LB  crossbar LB ch LB| stage 2 +-------+
            | APB, resets    | MY      R0           MY    R0| descr.  | desc  |
     south  |                |                              | port    | R0    |
            +----------------+------------------------------+---------+-------+

The eight line-buffer macros form two rows of four against the south edge,
starting 47 um east of the west core edge. Each pair faces a shared pin
channel 14 um wide, with the west macro in MY and the east macro in R0. The
vertical filter and crossbar sit in the 26 um channel between the two pairs.
The two descriptor macros are stacked against the east edge, both R0, so
their pins face the descriptor port and sequencer logic to the west. Their
read pins lie in the lowest 12.3 um of each macro and must not share a pin
channel with another macro's. Macros use R0 and MY only, so their M4 pins stay
on the preferred direction. Each macro has a 2 um halo. The rows left in a
pin channel are 9.94 um long, and each carries an end cap, which is a well
tap, at both ends.

The bus enters on the west edge and is registered by stage 1 within a few
micrometres of its pins. It crosses the block on M6 and is registered by
stage 2 just west of the descriptor macros. Its exit pins are on M6 along the
whole east edge, over the macros where needed. The bus and the crossbar share
the M6 tracks over the array, and the router's congestion map decides the
split. Tensor out leaves on the north edge above the output unit.

The power grid has M1 and M2 rails, M5 and M6 straps over the whole core and
the macros, and M7 and M8 straps above them. M5 straps over each macro reach
its M4 supply rails. Where the macro halos cut the M5 pattern short, each
rail end that runs more than half a pitch past the last strap of its net
gets an M5 strap of its own near the end (section 15.5). The M8 straps are
the block's supply pins. Signals may
route on M1 to M7, and the router uses M2 to M7 for signals and M4 to M7 for
the clock trees. Static IR drop must stay within 3% of the supply on each
rail, measured from the supply pins.

14.1 Spare cells
----------------

The layout carries spare cells, so that a later functional change can be
made on the metal and via layers alone. They are added in clusters after
global placement and before the scan chains are stitched, and every cluster
holds the same cells. The mix follows the cell kinds that synthesis uses in
the control logic that such a change is most likely to touch: the sequencer,
the descriptor port and queue, the pixel input, and the fan-in of the wake
and enable registers of the unit gates. Each synthesized function is counted
as the simplest spare kind that covers it, and eleven gates of a cluster are
shared out by these counts with the largest remainder. A NAND2 and a NOR2,
from which any function can be built, and a buffer for a new long net bring
the gates to fourteen. ASAP7 has no mux cell, so an AO22 with an inverter
serves as one, and an XNOR2 or an AOI21 is built from an XOR2 or an AO21 and
an inverter.

The table gives the cells of one cluster. The shares are those of the 7,223
logic cells of the four control units and of the fan-in cones of their 103
wake and enable registers, in the synthesis of release 1.1
(``python3 scripts/spare_mix.py``).

=====  =======================  =======================  =====  =======
Kind   Master                   Synthesized functions    Share  Cluster
=====  =======================  =======================  =====  =======
inv    ``INVx1_ASAP7_75t_L``    INV                      28.6%  3
ao22   ``AO22x1_ASAP7_75t_L``   AO22 to AO332, MAJ       22.2%  2
and2   ``AND2x2_ASAP7_75t_L``   AND2 to AND5             8.7%   1
oa21   ``OA21x2_ASAP7_75t_L``   OA21 to OA332            8.1%   1
or2    ``OR2x2_ASAP7_75t_L``    OR2 to OR5               7.9%   1
oai21  ``OAI21x1_ASAP7_75t_L``  OAI21, OAI22             7.4%   1
xor2   ``XOR2x1_ASAP7_75t_L``   XOR2, XNOR2, full adder  7.0%   1
ao21   ``AO21x1_ASAP7_75t_L``   AO21, AO221              5.2%   1
nor2   ``NOR2x1_ASAP7_75t_L``   NOR2                     2.7%   1
nand2  ``NAND2x1_ASAP7_75t_L``  NAND2                    1.5%   1
aoi21  none                     AOI21 to AOI221          0.5%   0
buf    ``BUFx2_ASAP7_75t_L``    BUF                      0.2%   1
flop   ``SDFHx1_ASAP7_75t_R``   scan flop                       1
tie    ``TIELOx1_ASAP7_75t_L``  tie low                         2
=====  =======================  =======================  =====  =======

The gates are LVT, the default flavour, so that a change on a late path such
as a clock-gate enable gets fast cells. The flop is RVT, because the spare
flops are open to timing repair, which moved LVT spare flops to RVT
(section 15.6).

Cluster centres are placed as follows, and the clusters are numbered in this
order from ``c00``:

* a grid of 10 columns by 5 rows over the core, about 25.8 um apart, row by
  row from the south-west corner, without the points under a macro or its
  halo,
* two clusters for each control unit (``u_sequencer``,
  ``u_descriptor_port``, ``u_descriptor_queue``, ``u_pixel_input``), at the
  placed centroids of the west and the east half of its cells,
* one cluster beside each unit clock gate, whose enable register stands
  beside it, in the order of the gate names.

A unit centroid under a keep-out moves 1 um past the nearest side of the
keep-out. Detailed placement then legalizes the cells around each centre.

Every input of a spare gate, and the data input of the spare flop, is tied
low by a tie cell of its own cluster, with at most 16 inputs on each tie
cell, and the gate outputs are left unconnected. The gates, the tie cells and
their nets are excluded from repair, so that sizing, buffering and buffer
removal leave them as built. The spare flop is an ordinary sink of the
ungated clock tree of ``clk`` and takes part in scan like any other flop. It
cannot be excluded from repair, because the tree builder refuses to connect
the clock pin of such a cell. No spare clock gate is provided. A gate added
by a metal change would alter the clock tree, which such a change must keep,
and a gate with a tied enable would be a constant clock for timing.

The spare flops are stitched into the chains by location with the other
flops, so the chains stay 32 and balanced. A spare flop must never be the
last flop of a chain, where its tied bit would drive the scan output, and
must never neighbour a synchronizer stage in its chain. The stitch therefore
puts each spare back at the nearest position after the APB flops that has an
ordinary flop on either side.

Spare instances are named ``spare_<cluster>_<kind>_<n>``, with n counted
from 0 for each kind in the cluster (``spare_c07_nand2_0``,
``spare_c07_flop_0``, ``spare_c07_tie_1``), and tie nets
``spare_<cluster>_low_<n>``. The final stage writes the inventory of the final
database, one tab-separated line for each spare cell with its name, master,
kind, lower-left corner x and y in um, and cluster, into
``build/flow/reports/spares.tsv``. The stage fails when a spare of the plan
is missing or resized, or when a gate output or tie net has been connected or
buffered. ``make check-spares`` holds the final DEF to this section.

15 Sizes and margins
====================

15.1 Port budgets
-----------------

The internal budget of a port is the clock period less the external delay and
the 20 ps setup uncertainty. It covers the path from the pin to the first
register, or from the last register to the pin, derated by 5%. The budgets
are given below.

======================  ========  ===========  ========  =======================================
Interface               Period    External     Internal  Path inside the block
======================  ========  ===========  ========  =======================================
Pixel in                678 ps    270 ps       388 ps    pin to input register, ``pix_tready``
Tensor out              678 ps    305 ps       353 ps    output registers to pin, ``ten_tready``
Descriptors             678 ps    240 ps       418 ps    pin to input register, ``desc_ready``
Pass-through bus        678 ps    370 ps       288 ps    ``wbk_in_valid`` to its gate, stage 2
                                                         to the east pins
APB and interrupt       10 ns     4 ns         5,980 ps  pin to register, register to pin
Shift mode, all ports   10 ns     4 ns         5,980 ps  pin to register, register to pin
======================  ========  ===========  ========  =======================================

The bus entry has the tightest budget, 678 - 370 - 20 = 288 ps from
``wbk_in_valid`` to the enable of the stage 1 data gate, including the gate's
setup. This is why stage 1 sits at the west pins. The path between the stages
crosses the block on M6 with a full period.

15.2 Outline
------------

The core area is the standard-cell area, with flops counted as scan flops,
plus the macro area, divided by 0.60. The width is the square root of twice
that area, rounded up to whole sites (0.054 um), and the height half the
width, rounded up to whole rows (0.27 um). The die adds a margin of 2.16 um
on each side. Counting the flops as scan flops matters, since the swap adds
0.073 um2 per flop and would otherwise raise 60% to about 63% at the first
placement. The eight reset synchronizer flops keep their plain cells.

An estimate of 250 x 125 um served until the first synthesis of the whole
block at ``LANES`` = 2, whose outline replaced it (Run record: first
placements at SS, section 1). The RTL has grown since, with the split
arithmetic and the capture stages of section 11, and the layout settings now
hold the outline derived from the present netlist. The outline is frozen in
those settings when the RTL is frozen. Both derivations are given below.

=================================  ==================  ==================
Quantity                           First synthesis     Present netlist
=================================  ==================  ==================
Cells                              61,134              65,760
Registers                          14,137              16,058
Standard cells, scan flops         10,249 um2          11,221 um2
Line-buffer macros                 8 x 702.2 um2       8 x 702.2 um2
Descriptor macros                  2 x 1,556.1 um2     2 x 1,556.1 um2
Core area at 60%                   31,632 um2          33,252 um2
Core (um)                          251.532 x 125.82    257.904 x 129.06
Rows                               466                 478
Die (um)                           255.852 x 130.14    262.224 x 133.38
=================================  ==================  ==================

The block was planned at about 80,000 placed cells. The first synthesis came
to 61,134, and since the throughput needs two lanes, ``LANES`` stays at 2.
The routed layout of run 16 (commit ab0b745) holds 78,691 placed standard
cells, with taps, fillers and the ten macros aside. Synthesis gave 65,644
cells with the macros, and design and timing repair, 1,239 clock buffers and
5,739 hold cells add the rest. The plan of about 80,000 stands, within 2 % of
the measured count.
Synthesis of commit 1384511 at both lane counts, with the same script and
constraints, gives the sizes below. Cells include the ten macros, and the
standard-cell area excludes them. The macros are the same at both counts.

=========================  =============  ============
Quantity                   ``LANES`` = 2  ``LANES`` = 1
=========================  =============  ============
Cells                      66,019         48,685
Registers                  16,058         13,707
Standard-cell area         10,105.2 um2   7,649.8 um2
Area with macros           18,643.7 um2   16,188.4 um2
=========================  =============  ============

One lane saves 26% of the cells and 24% of the standard-cell area, but it
misses the throughput target (section 9.4).
With the present core, the starting utilization is 59.9%. The two rows of
line-buffer macros reach 88 um up the 129 um core, which leaves a north band
of about 39 um above the array, and the descriptor stack is 97.6 um tall.

15.3 Pins
---------

The pins per edge are counted below against the routing tracks along the
present core. The pixel pins are on M4 (48 nm pitch) in the upper half of the
west edge. The bus pins are on M6 (64 nm pitch) on both the west and the east
edge, with bit i of entry and exit on the same track, on the tracks clear of
the M6 supply straps. The north and south pins are on M5 (48 nm pitch).

======  ==========================================  =====  ======  =========================
Edge    Interfaces                                  Pins   Length  Tracks
======  ==========================================  =====  ======  =========================
West    pixel in, bus entry                         773    129 um  2,688 on M4, 2,016 on M6
East    bus exit                                    513    129 um  2,016 on M6
North   tensor out                                  147    258 um  5,373 on M5
South   descriptors, APB, interrupt, clocks,        219    258 um  5,373 on M5
        resets, test
======  ==========================================  =====  ======  =========================

15.4 Buffers
------------

The buffer sizes follow from the formats and the throughput case.

* A line-buffer bank holds 512 pixels, the widest output row, as 256 words of
  two pixels.
* Eight banks hold the four taps of a row and up to three rows written ahead,
  and the writer may run seven rows ahead of v_oldest (section 6.3).
* The descriptor queue holds 64 descriptors of 512 bits, one word of each
  macro per descriptor.
* A pair command reads a window of three beats. Two lanes at step 8 reach 12
  consecutive pixels (taps n-1 of the first to n+10), which touch at most
  three beats of eight. Measured from the start of the window's first beat,
  the tap offsets lie between 0 and 18, inside the 24 pixels of the window.
  The horizontal window buffer holds eight beats.
* The output FIFO holds 16 beats, matched by 16 credits. The credit loop runs
  from a read decision through the 18 edges to ``ten_tvalid``, the
  handshake, and the registered return to the counter. It is 22 cycles with
  the sink ready, so 16 credits allow 16 reads in 22 cycles (0.73 per cycle),
  and the throughput case needs 0.5 per cycle. The FIFO therefore stays 16
  deep.

15.5 Power grid
---------------

The IR-drop limit is 3% of the supply, 18.9 mV at the 0.63 V slow corner,
measured from the M8 supply pins to the rails. The macros take 12.6 mW
(8 x 1.2 mW and 2 x 1.5 mW), about 20 mA at 0.63 V. The standard-cell current
is taken from the sustained run.

The rows of a pin channel are 9.94 um long, and the M5 straps of the two
nets stand 2.7 um apart, so the halos can leave a net with one strap in a
channel and about 5 um of bare rail at each end. An M1 and M2 rail pair has
about 28 ohm/um (1.268 and 0.832 ohm per square at 18 nm). The bus repeaters
at a channel foot draw up to 70 uA on one rail, which dropped 5.9 mV along
such an end, a third of the limit. With a strap within 0.7 um of each rail
end, the same point reads 1.7 mV from the supply pins.

15.6 Spare cells
----------------

The 784 spare gates are 1.0% of the 78,699 placed cells of release 1.1,
enough for a change of a few control terms in several units at once. The grid
pitch of about 25.8 um puts most of the core outside the keep-outs within
about 18 um of a grid cluster, half the diagonal of a grid cell. Grid points
that fall under a macro halo are dropped, so the pin channels of the
line-buffer array are farther from a grid cluster, up to about 32 um in the
channel between the west pair. The clusters of the control units
and unit gates add 19 more where the change is expected. One flop in every
cluster gives 56 spare flops, close to two for each of the 32 chains.

The first build with LVT spare flops (run 23) came out with all 56 swapped to
RVT by the timing repair of detailed placement, and its final stage failed
them as resized. The flops are therefore built as RVT.

The table compares the base layout of release 1.2 with release 1.1 (run 22).
The base layout is run 24 (commit d249274, ``make THREADS=8 final``). Its
timing is from ``signoff run --only slack,electrical,structure,equiv``, and
its power from the project's power script on the routed netlist at the
typical corner.

=================================  ============  ============
Figure                             Release 1.1   Run 24
=================================  ============  ============
Placed cells                       78,699        79,853
Spare cells                        none          952
Standard-cell area (um2)           12,489        12,610
Hold cells                         5,875         6,016
Clock buffers                      810           870
Gated flops                        98.3%         97.9%
SLVT cells                         10.8%         10.4%
Setup, SS (ps)                     +20.1         +25.0
Hold, FF, both modes (ps)          +9.5          +7.4
Idle block power (mW)              2.182         2.404
Sustained block power (mW)         43.610        43.970
Idle cell ratio                    2.9%          3.6%
Half-load cell ratio               52.1%         52.4%
=================================  ============  ============

The release 1.2 base (run 25) adds the rail-end feeds of section 15.5 to
run 24 and is the layout that was signed off and carries the change of
section 16. The spare cells take 97.98 um2, 0.29% of the core. They draw 0.101 mW in
every window, almost all of it in the clock pins of the spare flops, and the
gates leak under 1 uW at the typical corner. The rest of the power increase
is in the clock root and the tree, which reaches the 56 spare flops spread
over the core with 60 more buffers. The spare flops lower the gated share by
0.4 points. Both block power targets hold. The read-back of the timing models
missed its bound on one row in that run (Run record: spare cells, section 4)
and passes on the release 1.2 base and ECO (Run record: hand-off views,
section 9).

16 Metal-only changes
=====================

Release 1.2 is a functional change made on the routed base layout with metal
and via layers alone. The base is built from the release 1.1 RTL with the
spare cells of section 14.1, signed off, and kept. The change then reaches it
as a patch of the RTL and the testbench, and a layout stage rewires spare
cells on the base's routed database. Every base cell stays where it is, with
its master, and the fill is unchanged. The present layouts are laid out from
the RTL that holds it and need no metal-only change. The scripts of this
section stay in the project outside the build and CI, and run from the
Makefile of release 1.2, commit b33947b.

16.1 Sources
------------

The change is held as two patches, one of the RTL and one of the
testbench, which the build applies to a copy of ``rtl/`` and ``tb/``. The
base's own sources and scripts stay as they are, so that the build rebuilds
the base unchanged. The patched RTL is synthesized by the base's synthesis
script with the same settings. Registers keep their names in both netlists,
because synthesis keeps every register of the RTL.

16.2 Patch
----------

The patch is computed by a script from the two synthesized netlists and the
base's routed netlist, and nothing in it is edited by hand. The steps are as
follows.

1. Every register input, clock gate enable, macro input and output port is
   a root. The function of each root's fan-in cone, with register outputs,
   input ports and macro outputs as its leaves, is simulated in both
   synthesized netlists with 16,384 random vectors. A root whose values
   differ is changed. A changed clock pin or output port stops the script.
2. The changed roots' cones in the new netlist are cut wherever a node has
   the same values as a net of the routed netlist, or their complement. The
   logic between the cut points and the roots is all that the patch builds.
3. That logic is mapped by synthesis onto the masters of the free spare
   cells alone, and each gate is given the nearest free spare of its master,
   or a cell that the change leaves dead. A hold buffer chain in front of a
   changed register stays, and the patch rewires its input.
4. Cells whose outputs no longer reach a live load are dead. Every input of
   a register, clock gate or macro is a live load, scan and clock pins
   included, so only combinational cells can be dead. Their outputs are
   disconnected and their inputs tied to the nearest spare tie-low net, and
   they stay placed. A tie output is static, so these inputs are not counted
   against the tie fanout of section 14.1.
5. The script applies the patch to a copy of the routed netlist and
   simulates every root against the new netlist with fresh vectors. The
   patched database is proved equal to the new synthesized netlist before
   routing.

The patch is a list of three commands, which create a net, connect a pin to
a net and disconnect a pin.

The method covers changes of next-state and enable logic. A change that adds,
drops or renames a register, or changes a clock pin or an output port, stops
the script, because a spare flop sits on the ungated clock and a gated
register cannot be rebuilt on it without changing the clock tree. The random
vectors find changed roots and cut points, and a root that differs only in
rare states can be missed. Such a miss cannot pass, because the patched
database and the ECO's final netlist are both proved equal to the new
synthesized netlist, and the final netlist is also compared with the patched
RTL.

16.3 Layout stage
-----------------

The ECO stage reads the base's routed database and applies the patch inside
an incremental global route. Only the nets whose pins changed lose their
wires, and the global and detailed routers route them again. The router may
move another net's wire to make room, so the stage compares every net's wire
before and after and reports each one that changed. The stage runs no
placement, repair, filler or tie insertion. Setup and hold are mended with
spare cells and wiring alone, by choosing other spares for the patch. The
base's final scripts then extract the layout and write its views.

16.4 Checks
-----------

The ECO has its own sign-off configuration with the same limits. Its frozen
table starts from the base's routed layout and keeps ports, pin shapes, pin
order, outline, placement, base layers and the clock tree. Equivalence is
judged against the new synthesized netlist, and the RTL check against the
patched RTL. The GDS of the ECO is compared with the base's layer by layer,
and only metal and via layers may differ. The base rebuilt for the ECO must
equal the signed-off base, which the build checks by the digest of its final
DEF.

17 Speed grades
===============

The block is built in two speed grades of one function, with the same
macros, ports, outline, pin positions and pin order, so that a chip takes
either grade in one slot. The 1.475 GHz grade is the release 1.2 base, laid
out from the release 1.1 RTL with spare cells, and its metal-only change,
which brings it to the release 1.2 RTL (section 16). The 1.6 GHz grade is a
layout of its own from the release 1.2 RTL, closed at 625 ps at SS, 0.63 V,
100 C. Uncertainty, derates, the APB clock and the shift mode are the same in
both grades. The 1.6 GHz grade is held to the targets below, and to those of
section 1.1 that the table does not replace.

======================  =====================================================
Target                  1.6 GHz grade
======================  =====================================================
Core clock              625 ps at SS, 0.63 V, 100 C, hold also checked at FF
Port budgets            section 17.1
Static IR drop          3% of the supply on each rail, macro power of 17.2
Idle block power        at most 3.418 mW, the idle budget of the 1.475 GHz
                        grade
Sustained block power   at most 52.64 mW, energy per cycle at most 10% above
                        release 1.2's 44.116 mW at 1.475 GHz
======================  =====================================================

17.1 Clock and port budgets
---------------------------

Each core-clock port keeps the share of the period that it has at 1.475 GHz,
rounded up to the picosecond. The internal budgets at 625 ps follow from the
rule of section 15.1 and are given below.

======================  ========  ===========  ========  =================
Interface               Period    External     Internal  At 1.475 GHz
======================  ========  ===========  ========  =================
Pixel in                625 ps    249 ps       356 ps    388 ps
Tensor out              625 ps    282 ps       323 ps    353 ps
Descriptors             625 ps    222 ps       383 ps    418 ps
Pass-through bus        625 ps    342 ps       263 ps    288 ps
APB and interrupt       10 ns     4 ns         5,980 ps  5,980 ps
Shift mode, all ports   10 ns     4 ns         5,980 ps  5,980 ps
======================  ========  ===========  ========  =================

In the functional mode the crossings between the two clocks and the paths
from the reset and scan ports are bounded by one core period, 625 ps.

17.2 Macro currents
-------------------

The macro power of the IR-drop analysis scales with the clock, to 1.31 mW
per 256x64 macro and 1.63 mW per 64x256 macro. The ten macros then take
13.74 mW, about 21.8 mA at 0.63 V. The grid of section 14 is unchanged, and
on the layout of run 35 the sign-off command read a static drop of 0.90% on
VDD and 0.74% on VSS.

17.3 Path classes
-----------------

The grade was planned from a trial layout (run 29), which placed the release
1.2 RTL with the release flow at 625 ps, with scan, clock gates, derates and
uncertainty in, synthesized at the new period. Its endpoints were grouped by
class, setup at SS below 60 ps and hold at FF below 25 ps, each corner in a
session of its own on the flow's extraction. The worst setup path of each
class is given below in ps, with the launch clock arrival (a port path
starts at the mean arrival plus its external delay), clock to output, logic
with its cell count, delay cells, and the capture margin, which is the
uncertainty, the reconvergence credit and the setup time. The capture clock
arrival closes the sum.

=====================  =====  ======  ======  =====  ===========  ======  =======  ======
Class                  Ends   Slack   Launch  Clock  Logic        Delay   Capture  Margin
                                              to Q   (cells)      cells
=====================  =====  ======  ======  =====  ===========  ======  =======  ======
Gate enables           2      +44.1   625.3   port   23.6 (1)     0       156.7    -85.5
Bus entry              513    -0.2    625.3   port   0 (0)        206.8   247.5    -38.7
Bus exit               89     +34.1   284.2   75.7   117.0 (2)    0       243.0    -352.8
Pixel input            57     +20.3   280.3   113.9  399.9 (13)   32.1    243.9    -22.5
Descriptor port        5      +23.0   505.3   port   141.4 (6)    147.3   244.3    -48.5
SRAM read, crossbar    229    +30.8   280.7   54.0   458.8 (17)   0       238.9    -39.6
Multiplier, matrix     700    +16.5   277.6   53.7   490.0 (17)   0       237.7    -24.7
Conversion             68     +13.0   565.3   port   208.0 (9)    31.3    241.1    -45.3
Sequencer              107    +34.2   284.4   62.3   459.9 (19)   0       243.0    -27.3
=====================  =====  ======  ======  =====  ===========  ======  =======  ======

The bus exit's margin holds its 342 ps output delay. The conversion class
is the path from ``ten_tready`` into the output unit's credit count, and the
gate enables are ``wbk_in_valid`` into the stage 1 gate and ``ten_tready``
into the output gate. Hold at FF was +10.1 ps or more in every class, at the
margin of hold repair, mostly on scan inputs.

Every class met 625 ps apart from the bus entry, by -0.2 ps on the flow's
extraction. The sign-off command's own extraction read +8.9 ps of setup at
SS and +9.7 ps of hold at FF in the functional mode for the whole layout,
the bus entry included. The margin came from synthesis at the new period and
from timing repair, which raised the SLVT share from 10.2% to 18.4% of cells
and upsized the cells of the deep arithmetic and selection paths. The
floorplan, the macro placement and the clock tree settings are those of the
1.475 GHz grade, and no path needed useful skew or a change of the RTL. The
RTL therefore stays the release 1.2 RTL, and the 1.475 GHz grade remains the
release 1.2 base and its metal-only change.

Each class and the source of its margin are described below.

* Gate enables. A gate is clocked at the head of its subtree, about 90 ps
  before the registers at SS, and its setup time is about 65 ps, so its
  enable has the least time of any port path. The stage 1 gate stands
  beside the ``wbk_in_valid`` pin, and the valid bit keeps a fast SLVT port
  buffer and no delay cell on the gate's branch.
* Bus entry. Four delay cells in series took 206.8 ps on the worst bit, left
  there by hold repair at several stages. Section 17.4 gives the plan that
  replaces them.
* Bus exit. Stage 2 drives the east pins through its port buffer and one
  repeater, unchanged.
* Pixel input, SRAM read and crossbar, multiplier and matrix, sequencer.
  Register-to-register paths of 13 to 19 cells. Their margin comes from
  synthesis at 625 ps, SLVT cells and sizing.
* Descriptor port and conversion. Port paths from ``desc_valid`` and
  ``ten_tready`` into the ready and credit logic. They pay the derate on the
  whole clock insertion, about 36 ps at SS. The descriptor path also carries
  147.3 ps of delay cells that hold repair put on its shared input, and keeps
  23.0 ps of setup with them.

17.4 Bus entry hold window
--------------------------

The bus entry has 263 ps inside the block, and its input bound is 0 ps on
the early side. Both count from a reference register near the mean clock
arrival, taken at its late arrival for setup and at its early arrival for
hold. On the layout of run 35 the two lie 44.8 ps apart at SS and 25.9 ps
apart at FF, and the reference's late arrival is within 6 ps of the mean
late arrival of the ``clk`` registers at both corners. The stage 1 registers
lie within 9 ps of that mean at SS and 7 ps at FF. The hold of a bit
therefore needs the reference's spread, its register's offset, the
uncertainty and the hold time, about 48 ps of data delay at FF on the worst
bits. The terms of one bit of run 35 (``wbk_in_data[1]``) are given below,
in ps, with the derates in the clock arrivals.

==========================================  ======  ======
Term                                        SS      FF
==========================================  ======  ======
Reference arrival                           319.6   171.2
Register arrival                            275.6   204.6
Uncertainty                                 20.0    8.0
Setup or hold time of the register          13.7    7.0
Delay cell at the pin, ``HB4xp67``          103.5   40.8
Port buffer, RVT ``BUFx2``                  40.8    16.0
Slack                                       +57.7   +9.8
==========================================  ======  ======

The plan gives every bus bit one delay cell. On a data bit it stands at the
pin, in front of the port buffer, which is an RVT ``BUFx2``. The buffer then
drives the register with a sharp edge, which keeps the register's hold time
lower than a delay cell at the register input would. The valid bit also
feeds the stage 1 gate, so it keeps its fast SLVT buffer and takes its
delay cell at the register, where it holds +15.7 ps at FF. The
``HB4xp67`` is the kit's largest delay cell, and its estimate before routing
missed the routed hold by 10 to 15 ps either way, so every bit takes it.
The delay cells, the port buffers and every net from the pin to the
register are kept from timing repair, so no stage adds a second cell. The
hold ECO on the routed layout (section 7.4) releases a kept net only where
it mends that endpoint, at the same 10 ps margin as everywhere else. In run
35 it gave 33 of the 513 bits a second, smaller cell, on bits that routed at
+6.6 to +10 ps. The other 480 carry one delay cell each, against up to four
in the trial.

17.5 Layout
-----------

The grade's layout settings are those of the 1.475 GHz grade with the
following changes, all made by the layout scripts.

* The pins are placed from a table of the release 1.2 positions, which is
  generated from the 1.475 GHz grade's abstract. A comparison of the two
  abstracts checks size, pins, pin order, layers and shapes.
* The port buffers are kept from timing repair, which neither sizes nor
  removes them. In the trial setup repair had removed the buffer of
  ``rst_n``, whose port then met logic directly and missed its removal check
  in the shift mode by 14 ps at FF.
* The bus entry takes the delay cells of section 17.4.
* The timing models are raised by the paths through arcs from one cell
  output to another, which the model writer leaves out (Bufflehead-RSZ
  Integration Notes, section 16.5). This step serves both grades.

The floorplan, the macro placement, the power grid, the clock tree settings
and the spare cells of section 14.1 are those of the 1.475 GHz grade.

17.6 Cost
---------

The grade's margin costs area and power, which the table compares with the
1.475 GHz grade's base layout (run 25 rebuilt, the same DEF) and the release
1.2 power, both at TT. The grade's figures are from run 35.

============================  ==============  ==============  ==============
Figure                        1.475 GHz       1.6 GHz         Change
============================  ==============  ==============  ==============
Placed standard cells         78,651          79,963          +1,312
Standard-cell area            12,393 um2      12,511 um2      +118 um2
SLVT cells                    10.2%           17.3%           +7.1 points
Delay cells                   5,282           5,968           +686
Clock buffers                 882             916             +34
Idle block power              2.438 mW        2.702 mW        +0.264 mW
Sustained block power         44.116 mW       48.110 mW       +3.994 mW
Energy per sustained cycle    29.91 pJ        30.07 pJ        +0.5%
============================  ==============  ==============  ==============

The clock alone raises sustained power by 8.5%, to 47.86 mW at the same
energy per cycle, so the grade's own cost is 0.25 mW in the sustained
window. Most of the new SLVT cells are in the vertical filter (+2,000), the
colour matrix (+1,200) and the horizontal filter (+570), the three units of
the deepest arithmetic, and about 1,700 more are repair and tree buffers.
Leakage in the sustained window at TT rises from 1.441 to 1.522 mW, macros
included, and 0.082 mW of the rise is in SLVT cells (runs 39 and 38). The
bus entry holds 546 delay cells, against 1,069 in the trial, so the rest of
the layout holds 5,422. Idle power at the same energy per cycle
would be 2.645 mW, and the grade draws 0.057 mW more.

18 Compact derivative
=====================

The compact derivative is the 1.475 GHz grade in a smaller outline, for a
chip that carries four engines and needs area back from each. It has the
function, the release 1.2 RTL, the macros, the clocks, the port budgets and
the pin sides of the 1.475 GHz grade, and the pins keep their release 1.2
order along each edge, so that the chip's routing to the block keeps its
topology. Only the positions along each edge move. The derivative is held
to the targets below and to those of section 1.1 that the table does not
replace.

======================  =====================================================
Target                  Compact derivative
======================  =====================================================
Core clock              678 ps at SS, 0.63 V, 100 C, hold also checked at FF
Outline                 rectangle, 2:1 east-west, die at most 30,000 um2
Standard-cell area      at most 12,393 um2 placed, spare cells included, the
                        figure of the 1.475 GHz grade's base (section 17.6)
Idle block power        at most 2.438 mW, the 1.475 GHz grade's figure
Sustained block power   at most 44.116 mW, the 1.475 GHz grade's figure
Static IR drop          3% of the supply on each rail, 1.2 and 1.5 mW a macro
======================  =====================================================

The die area limit puts the starting utilization at about 70%. The
requirements plan the outline at 60% starting utilization, which the two
speed grades keep, so the derivative departs from that target by design.

18.1 Area budget
----------------

The derivative was planned from the area of the 1.475 GHz grade's base
layout (run 25 rebuilt, the same DEF), which ``scripts/area_budget.py``
sorts by kind, by unit and, for the delay cells, by cause (Run record: area
budget of the release 1.2 base). The table gives the placed standard cells
by kind.

=====================  ========  ==========  ======
Kind                   Cells     Area (um2)  Share
=====================  ========  ==========  ======
Logic                  49,280    5,364.1     43.3%
Flops                  16,071    5,893.4     47.6%
Clock gates            128       75.4        0.6%
Clock tree buffers     882       145.2       1.2%
Repair buffers         5,355     391.7       3.2%
Scan enable tree       701       75.4        0.6%
Delay cells            5,282     349.6       2.8%
Spare cells            952       98.0        0.8%
Total                  78,651    12,392.7    100%
=====================  ========  ==========  ======

Logic and flops are fixed by the RTL and the 32 scan chains. Of the cells
that the layout adds, the delay cells and hold buffers are traced to their
causes below, with the fix at each cause and the area that it would return.
The returns are estimates from run 25.

=========================  =======  =========  ==================================  ===========
Cause                      Cells    Area       Fix at the cause                    Return
=========================  =======  =========  ==================================  ===========
Scan shift                 2,604    153.1 um2  chains ordered by clock gate        106-139 um2
Bus entry                  1,088    82.0 um2   one delay cell a bit                about 5 um2
SRAM inputs                1,000    73.5 um2   inputs launched on the falling      up to 73 um2
                                               edge, an RTL change
Other ports                323      26.8 um2   a minimum input delay               about 27 um2
Register to register       349      20.5 um2   none                                none
Descriptor port            90       7.7 um2    a minimum input delay               about 8 um2
Reset                      4        0.3 um2    none                                none
=========================  =======  =========  ==================================  ===========

A scan link between two flops of one clock gate shares nearly all of its
clock path, so the derate that hold pays on the rest is small. In run 25
only 33 of 8,037 such links needed a delay cell, against 2,571 cells on the
8,050 links between two gates. The derivative's chains therefore keep the
flops of each clock gate together (section 18.4). The SRAM inputs and the
port minimum delays would change the RTL or the port budgets, which the
derivative keeps, so they stay. The bus wires between the two stages carry
at least 957 repair buffers over about 260 um in run 25, and the narrower die
shortens them.

18.2 Outline
------------

The outline follows section 15.2 at 70% starting utilization. The release
1.2 netlist has 11,244 um2 of standard cells with the flops counted as scan
flops, and the macros take 8,730 um2, which gives a core of 28,535 um2 and a
derived core of 238.896 x 119.61 um. The limit of 30,000 um2 on the die,
with the 2.16 um margin on each side, allows a 2:1 core of 238.140 x 119.07
um, on whole sites (0.054 um) and rows (0.27 um), and this core is taken.

=================================  ==================  ==================
Quantity                           1.475 GHz grade     Compact derivative
=================================  ==================  ==================
Core (um)                          257.904 x 129.06    238.140 x 119.07
Rows                               478                 441
Die (um)                           262.224 x 133.38    242.460 x 123.39
Die area                           34,975 um2          29,917 um2
Starting utilization               59.9%               70.4%
North band above the banks         39 um               29 um
=================================  ==================  ==================

The floorplan check (``make check-floorplan``), which counts the well taps
as well, reads 60.5% for the 1.475 GHz grade and 70.9% for the derivative.
It holds each layout to its own plan and to the requirements' 60%, and the
derivative's miss of the latter stands in the open items of sign-off as
``floorplan-utilization``.

18.3 Trial
----------

The floorplan was planned from a trial layout (run 40), which placed and
routed the release 1.2 netlist in the derivative's outline with the
1.475 GHz grade's floorplan scaled to it: macros in the same arrangement,
the west band, pin channels and filter channel narrowed by the ratio of the
core widths (0.923), pins placed by the interface rules of section 15.3, and
a placement density of 0.78 for the higher utilization. It reached detailed
routing with no router violation, +21.3 ps of setup at SS and +10.0 ps of
hold at FF, with 12,386 um2 of standard cells (78,892 cells, 6,183 delay
cells).

Global routing left 3 gcell edges over capacity after its repair rounds,
against 1 in the 1.475 GHz grade. The usage by layer is given below.

======  ===============  ==================
Layer   1.475 GHz grade  Trial
======  ===============  ==================
M2      18.0%            21.2%
M3      24.0%            27.7%
M4      36.0%            40.8%
M5      13.9%            16.2%
M6      36.0%            41.2%
M7      15.9%            18.0%
======  ===============  ==================

The congestion map (``make GRADE=compact congestion-map``) divides the nets
whose route guides cross a 2.85 um tile by the tracks through it. It shows
one hot spot, at the east side of the west band beside bank column 0, where
the horizontal filter's arithmetic meets the write data of the eight banks.
The 1.475 GHz grade has the same spot, at 157% of the tile capacity over all
layers, against 198% in the trial. A second column of hot tiles on M4 lies
along the pins of the descriptor macros. The block's centre, where the
crossbar's 512 bits meet the bus's M6 tracks, is not among the hot spots.
The router's own most crowded gcells lay at the bank pins on the east side
of the first pin channel.

The path classes of the trial, setup at SS and hold at FF on the routed
layout, are given below in ps (``make GRADE=compact path-classes``). Each
corner is timed in a session of its own, as the sign-off command does. The
margin is the uncertainty, the reconvergence credit and the setup time,
taken from the capture clock arrival. The flow's final report, which loads
both corners in one session, read +21.3 ps for the trial, and the path
classes read the worst bus entry bit 9.6 ps lower.

=====================  ======  ======  ======  ===========  ======  =======  ======
Class                  Slack   Launch  Clock   Logic        Delay   Capture  Margin
                                       to Q    (cells)      cells
=====================  ======  ======  ======  ===========  ======  =======  ======
Gate enables           +59.5   292.8   port    119.0 (5)    0       193.3    -86.5
Bus entry              +11.7   292.8   port    0 (0)        202.9   253.5    -51.6
Pixel input            +41.9   292.8   port    278.0 (9)    0       249.7    -38.1
Descriptor port        +51.3   292.8   port    224.2 (7)    78.5    249.6    -38.0
SRAM read, crossbar    +35.3   285.6   49.5    511.8 (17)   0       247.7    -43.4
Multiplier, matrix     +30.0   289.3   66.2    521.7 (17)   0       252.4    -23.0
Conversion             +27.3   292.8   port    204.6 (8)    34.0    245.8    -54.1
Sequencer              +43.7   291.7   76.9    481.5 (14)   0       247.9    -31.9
=====================  ======  ======  ======  ===========  ======  =======  ======

Every class met the period at the smaller outline, the bus entry by the
least. The bus entry carried up to three delay cells in series, and the
worst hold paths below 25 ps at FF were scan links between two clock gates,
at the margin of hold repair.

18.4 Floorplan
--------------

The derivative keeps the 1.475 GHz grade's arrangement, because its data
still flows from the west edge through the banks to the east and north
edges. The eight line-buffer banks stand in two rows of four against the
south edge, each pair facing one pin channel (MY on its west side, R0 on its
east side), with the crossbar and the vertical filter in the channel between
the pairs. The two descriptor macros stand stacked against the east edge,
R0, pins facing west. The 119.07 um core still holds the two bank rows
(88 um with their halos) under a north band of 29 um, and the descriptor
stack (97.6 um) under a band of 19.5 um. The table gives the widths across
the core, west to east. Each channel width runs from macro edge to macro
edge, so a 2 um halo on each side comes off its rows.

============================  ==========  ==========  ===============================
Stretch                       1.475 GHz   Compact     Holds
============================  ==========  ==========  ===============================
West band                     47.0 um     42.8 um     pixel input, horizontal filter,
                                                      bus stage 1, APB, resets
Bank column                   16.72 um    16.72 um    one bank of each row
Pin channel (two)             14.0 um     14.0 um     two banks' pins, their
                                                      registers and hold cells
Filter channel                26.0 um     24.0 um     crossbar, vertical filter
East region                   56.8 um     43.2 um     colour matrix, conversion,
                                                      descriptor port, bus stage 2
Descriptor macros             33.25 um    33.25 um    descriptor queue
============================  ==========  ==========  ===============================

The widths follow from what each stretch holds.

* Pin channels. Each faces the pin edges of four banks, two on each side,
  with 139 signal pins a bank on M4 over its 42 um edge. The trial narrowed
  them to 12.9 um and placed the router's most crowded gcells at the bank
  pins of one of them, so the derivative keeps the release 1.2 width of
  14 um, 10 um of rows. The registers and hold cells of the two banks on one
  side need about 2 um of that at the placement density.
* Filter channel. Its 24 um leave 20 um of rows, which hold about 1,230
  um2 at 70% over the 88 um of the bank rows, 75% of the crossbar
  (296 um2) and the vertical filter (1,337 um2). The rest stands in the
  north band above the channel, as it did in the trial.
* West band and east region take the rest of the width, 86.0 um between
  them, in the trial's ratio. Both placed at 65 to 66% in the trial, against
  73% in the array and the north band.

Two unit regions hold the bus stages: stage 1 an 8 um strip along the west
edge with its 513 registers and clock gate (about 190 um2 in 953 um2), and
stage 2 an 8 um strip along the west side of the descriptor macros with its
513 registers, their port buffers and clock gate (about 230 um2). The
regions are inclusive, so they keep their members and other cells may fill
the rest of them. The rest of the block is placed at a target density of
0.78, above the 0.66 that the standard cells take of the free rows at the
start, as 0.65 was above 0.51 in the 1.475 GHz grade.

The bus crosses the block on M6, each bit on one track from its entry pin
to its exit pin. The grid's M6 straps leave 1,664 tracks of the core's
height free, of which the bus takes 513 (31%). The rest carries the write
data to the banks and the read data to the crossbar over the bank columns,
where M1 to M4 are blocked. M6 was 41% used after global routing in the
trial, against 36% in the 1.475 GHz grade, and no M6 gcell edge stayed over
capacity.

The power grid of section 14 is laid over the new core with the same
straps and pitches (M5 and M6 at 5.4 um, M7 at 10.8 um, M8 at 21.6 um). The
block's power does not shrink with the core, so the current per strap rises
with the density, by about 1.2 to 1.3 times. The 1.475 GHz grade drops
1.08% on VDD and 0.71% on VSS against the 3% limit, which leaves room for
that rise.

The pins take the release 1.2 positions mapped onto the new outline
(``make GRADE=compact pin-table``, table ``flow/pins_compact.txt``). Each
pin keeps its edge, layer and size. Its position along the edge is mapped
piecewise, with the macros that stand against the edge as anchors, so that
a pin keeps its stretch between macros, and then put on the nearest free
track of its layer in the order of release 1.2. Each bus bit keeps one M6
track from entry to exit, clear of the straps. ``make GRADE=compact
compare-lef`` holds the derivative's abstract to the 1.475 GHz grade's by
pin names, directions, sides, layers, shape sizes and order along each side.

The spare cells are those of section 14.1, with the grid of 10 columns by
5 rows laid over the smaller core, about 23.8 um apart.

The scan chains are cut into stripes as in section 13, spare flops
included, so the chains stay balanced. The APB flops lead each chain, with
one lockup latch after them. Within the core part of a stripe, the flops of
one clock gate follow each other, in the order in which the stripe's path
meets the gates, and the ungated flops form one run. A link inside one
gate's branch of the tree shares nearly all of its clock path, where a link
between two branches pays the derate on both (section 18.1). A spare flop
starts from the link between the two flops of its chain nearest to it, a
link inside one gate's run counting 20 um longer, and the rules of section
14.1 then choose its position. Placed by the order alone, spares fell into
long links between two gates, and repair resized 18 of them.

18.5 Clock tree and bus entry hold
----------------------------------

The tree is built with the 1.475 GHz grade's settings (section 7.4), with
BUFx4 and BUFx8 buffers below the BUFx12 root (section 18.7). In the
1.6 GHz grade the insertion ran from 275 to 338 ps at SS, and the bus
reference register's early and late arrivals lay 25.9 ps apart at FF. The
table gives the register arrivals of ``clk`` in the derivative's layout
(run 53, the digest's DEF) by corner, from ``make GRADE=compact
path-classes``, each corner in a session of its own.

=======================  ==============  ==============
Register arrivals        SS              FF
=======================  ==============  ==============
All registers, mean      303.3 ps        186.8 ps
All registers, range     275.5-320.2 ps  168.3-200.2 ps
Bus stage 1, mean        290.1 ps        186.9 ps
Bus stage 2, mean        306.3 ps        189.3 ps
=======================  ==============  ==============

The smaller buffers lengthen the tree by about 37 ps at SS against run 42,
which had the BUFx12 branches. The views of the release run (run 54) put
the reference register's early and late arrivals at 260.4 and 308.4 ps at SS
and 166.9 and 192.8 ps at FF, 25.9 ps apart at FF as in the 1.6 GHz grade
(Bufflehead-RSZ Integration Notes, section 17.4). The port budgets count from the mean arrival,
so the insertion itself takes nothing from them, and the spread of the
register arrivals stays within 45 ps at SS and 32 ps at FF.

The bus entry's hold need at FF follows as in section 17.4: the reference's
early-late spread, stage 1's offset from the mean, the uncertainty (8 ps)
and the register's hold time. Every bit takes the ``HB4xp67`` at its pin
ahead of an RVT ``BUFx2`` port buffer, as in the 1.6 GHz grade. Stage 1
stands 0.1 ps after the mean at FF, so the bits need about the 48 ps of
section 17.4, which the delay cell (about 41 ps) and the port buffer (about
16 ps) give. In run 53 the worst bus entry bit held +15.7 ps of hold at FF on
the flow's extraction with its one delay cell, 178 bits lay below 25 ps, and
the hold ECO added no second cell on any bit. Setup at SS keeps +19.4 ps on
the worst bit, with stage 1 clocked 13.2 ps before the mean.

18.6 Hold ECO
-------------

The hold ECO of section 7.4 puts one delay cell on each endpoint below its
margin. In the derivative it first checks what the cell costs in setup. It
traces the endpoint's worst hold path in the shift mode's constraints,
which hold every functional hold path as well, then switches to the
functional constraints, and takes the first input pin of that path,
counted back from the endpoint, whose setup slack at SS stays at or above
the larger of 15 ps and the layout's worst setup slack after the cell's
delay with the 5% late derate. The delays are taken at about 3 fF from the
kit's SS tables: 55, 70, 90 and 110 ps for ``HB1xp67`` to ``HB4xp67``. Each
cell is placed before the next endpoint is judged, so later endpoints see
the earlier cells. The report gives every choice, ``MISSED`` where no pin of
the path keeps the guard, and the worst setup slack before and after.

Run on run 42's routed layout with its margin raised from 10 to 13 ps, the
ECO placed 109 cells, all within the guard, and the final stage read
+19.1 ps of setup at SS before and after, with +13.0 ps of hold at FF. In
run 53 it placed two cells, at their endpoints, with the worst setup slack
unchanged.

18.7 Threshold recovery and clock buffers
-----------------------------------------

The derivative's block power limits are the 1.475 GHz grade's own figures,
and its power moved by up to 0.45 mW between layouts that differed only in
placement, mostly in the clock tree (Run record: compact derivative,
section 3). Two changes take power out at its causes.

Timing repair swaps cells to SLVT wherever a path misses its aim, and keeps
them there when later stages gain slack. In run 42 the SLVT cells other than
the clock buffers leaked 0.14 mW at TT, most of the standard cells' leakage,
where an LVT cell leaks about a thirteenth of its SLVT twin. A stage on the
routed layout, ahead of the hold ECO, therefore swaps every SLVT logic cell
whose worst path keeps 40 ps of setup at SS to its LVT twin, of the same
footprint and pins, and takes the swaps back path by path wherever a path
falls within 1 ps of a floor of 10 ps, the flow's own slack, which read
7 ps below the sign-off command's in run 43. The clock tree, the clock
gates, the registers and the cells kept from repair stay as built, because
a register's clock pin load differs between the flavours. The routes and
the parasitics stay valid, and the stage fails if the worst slack ends below
its floor. The swaps took 0.20 mW off the sustained power of run 44. A
second step from LVT to RVT raised it by 0.06 to 0.09 mW, because the slower
edges cost more in the cells that they drive, and is not taken.

The tree's buffers below its BUFx12 root are BUFx4 and BUFx8. The BUFx12
branches drew most of the tree's internal power, and a BUFx8 drives a
cluster of the denser layout within the slew limit. The tree then has more
and smaller buffers, and its share of sustained power fell by 0.4 mW
against run 44.

18.8 Cost
---------

The table compares the derivative's release run (run 54, the same DEF as
run 53) with the 1.475 GHz grade's base layout (run 25 rebuilt) and the
release 1.2 power, both at TT. Layout and timing are the sign-off command's
figures, power the project's power runs.

============================  ==============  ==============  ==============
Figure                        1.475 GHz       Compact         Change
============================  ==============  ==============  ==============
Die area                      34,975 um2      29,917 um2      -14.5%
Placed standard cells         78,651          77,639          -1,012
Standard-cell area            12,393 um2      12,283 um2      -110 um2
SLVT cells                    10.2%           8.3%            -1.9 points
Delay cells                   5,282           3,794           -1,488
Clock buffers                 882             1,132           +250
Spare cells                   952             833             -119
Setup at SS, func             +22.4 ps        +13.8 ps        -8.6 ps
Hold at FF                    +8.8 ps         +7.4 ps         -1.4 ps
Static IR drop, VDD / VSS     1.08 / 0.71%    0.96 / 0.84%
Idle block power              2.438 mW        2.331 mW        -0.107 mW
Sustained block power         44.116 mW       44.112 mW       -0.004 mW
============================  ==============  ==============  ==============

The area comes back in the outline, 5,058 um2 of die, while the standard
cells stay within the 1.475 GHz grade's area: the chains ordered by clock
gate return about 2,500 delay cells, and the larger tree and the port
buffers kept from repair take part of it. Setup at SS is the base's,
before its metal-only change, which left +2.0 ps. The derivative's power
sits at its limits, by 0.107 mW idle and 0.004 mW sustained, because the
tree's share moves by up to 0.4 mW between placements (section 18.7).

19 Wide derivative
==================

The wide derivative (``bufflehead_rsz_wide``, release 1.5) is the 1.475 GHz
grade with output rows of up to 1024 pixels. Each line-buffer bank is a
256x128 macro that holds four pixels a word, and the rest of the block is that
grade's.

19.1 Purpose and selection
--------------------------

The derivative serves requests whose output rows are wider than 512 pixels. It
keeps the function, the clocks, the modes, the port names, budgets and edges,
the scan chains and every target of the 1.475 GHz grade (section 1.1), the 2:1
outline at 60% starting utilization among them. Of the targets, only the macro
power of the IR-drop analysis differs (section 19.3). The two speed grades and
the compact derivative are called the grades in this section.

One RTL serves all builds. The top-level parameter ``MAX_OUT_WIDTH`` is 512 or
1024, 512 by default, and 1024 selects the derivative. Synthesis sets it as it
sets ``LANES``. Because the sign-off testbench and the gate-level runs cannot
override a parameter, the macro ``BUFFLEHEAD_MAX_OUT_WIDTH`` sets the default
of the parameter where it is defined, and the design description of the
derivative defines it as 1024. The logic of the derivative stands in generate
blocks that the default does not build (``g_quad_words`` in the line buffer),
and the bank loop of the grades keeps its name (``bank``) and runs no
iteration in the derivative. With the default the RTL therefore gives the
released netlists.

19.2 Descriptor
---------------

In the derivative ``out_width`` takes bit 42 of beat 1 as its most significant
bit. The field is given below in the form of section 3.2, and all other fields
are unchanged.

====  =======  =============  ==================================
Beat  Bits     Field          Meaning
====  =======  =============  ==================================
1     [42:32]  ``out_width``  output width in pixels, 1 to 1024
====  =======  =============  ==================================

In the derivative the checks of section 5.1 reject an ``out_width`` of 0 or
above 1024. Such a descriptor is queued marked to be discarded and counted
once as rejected, and its frame is read and dropped, as in the grades for a
width above 512. In the grades bit 42 stays reserved and ignored, and their
check stays at 512. A descriptor with bit 42 at 0 and a width of at most 512
gives the same output in every build.

19.3 Line-buffer word and memories
----------------------------------

A line-buffer word holds four horizontally filtered pixels of one source row.
Pixel 4k+j of a row is in bits [30j+29:30j] of word k, which puts pair 2k in
bits [59:0] and pair 2k+1 in bits [119:60]. Bits [127:120] are 0, and the
channels lie within a pixel as in section 3.3. Each bank holds one source row,
and global row G is in bank G mod 8 as in section 6.3.

The eight banks are 256x128 macros of the kit, beside the two descriptor
macros of the grades. The instances are given below.

==========================================  ===================  =========  ============  ================================
Instances                                   Macro                Words      Size (um)     Use
==========================================  ===================  =========  ============  ================================
``u_line_buffer.g_quad_words.bank[0..7]``   ``fakeram_256x128``  256 x 128  16.72 x 84.0  one filtered source row per bank
``u_descriptor_queue.ram[0..1]``            ``fakeram7_64x256``  64 x 256   33.25 x 46.8  half of each of 64 descriptors
==========================================  ===================  =========  ============  ================================

The ten macros take 14,348 um2 (8 x 1,404.5 um2 and 2 x 1,556.1 um2), against
8,730 um2 in the grades. The 256x128 has no write mask, and every write
replaces a whole word (section 19.4). Its signal pins lie on M4 along its west
side in R0, at the pitch of the 256x64, with the read data in the lowest 36.6
um, the write data from 39.2 to 75.8 um and the address and controls at the
top. The typical view of the kit gives it the timing of the 256x64 (section
10), the same energy per clock transition and per input transition and the
same leakage. Its power figures are therefore estimates, as in the grades. The
simulation model of the 256x128 behaves as the models of section 10.

SRAM power for the IR-drop analysis is 2.4 mW per 256x128 macro, the 1.2 mW of
a 256x64 scaled by the bits of each access, and 1.5 mW per 64x256 macro. The
ten macros then take 22.2 mW, about 35 mA at 0.63 V, against 12.6 mW in the
grades.

19.4 Write packing
------------------

The horizontal filter is unchanged apart from its wider pair address. At two
lanes it produces one pair of pixels (60 bits) a cycle with its pair index p,
the index of its first pixel divided by 2, which takes 9 bits for 1024 pixels,
and it flags the last pair of each row. Because the macro has no write mask,
each bank takes an even pair into the lower half of its 120-bit write register
and writes the whole word in the cycle of the odd pair. The cases are given
below.

=====  =======  ==============================================================
Pair   Row end  Action at the macro pins
=====  =======  ==============================================================
even   no       pair taken into the lower half, no macro access
even   yes      pair into the lower half and zeros into the upper, word written
odd    either   pair into the upper half, word {zeros, odd pair, lower} written
=====  =======  ==============================================================

A row whose last pair is even (``out_width`` mod 4 = 1 or 2) writes its last
word with the even pair alone and zeros in bits [127:60], in the cycle of that
pair. In a row of odd width the pixel slot past the row end holds what the
idle lane of the filter gives, which is zero (section 3.3), and it is never
read out, because the lane-valid bit of the read drops it as in the grades.
The macro write of the last pair of a row therefore falls in the same cycle as
in the grades, and the rows-written count and the start of the reads (section
6.3) are unchanged.

The word is written to word p >> 1 one cycle after the pair arrives, as a pair
was in the grades. The two halves of the write register have a clock gate
each, so the write bus from the filter stays at one pair (60 bits) across the
row of banks. The filter writes the pairs of a row in order and one row at a
time, so the lower half always holds the even neighbour of an odd pair. At one
lane the filter already writes its pixels in pairs, and the same packing
applies.

19.5 Read cadence
-----------------

The vertical sequencer issues at most one read a cycle, one pixel pair per
tap, with a 9-bit pair address, as in the grades. A word holds two pairs. Each
bank therefore keeps the upper pair of the last word that it read from its
macro in a 60-bit hold register at the macro pins. The address register at the
macro pins holds the word address of the bank's last access and serves as the
tag, and a valid bit records that this access was a read. A reset and every
write to the bank clear the valid bit, and every macro read of the bank loads
bits [119:60] into the hold register and sets the valid bit. A read of pair p at a bank is
served as below.

====================================  ============  ===========================
Read                                  Macro         Capture register takes
====================================  ============  ===========================
p even                                read          bits [59:0] of the word
p odd, tag valid and equal to p >> 1  not enabled   the hold register
p odd, any other case                 read          bits [119:60] of the word
====================================  ============  ===========================

At two lanes a row reads its pairs in order, and the macro of a tap is read
every other cycle during a row. At one lane each pair is read twice, once for
each pixel, and both reads of an odd pair are served from the hold register,
so again half the reads reach the macro. The hold register is loaded at the
same edge as the capture register of its macro read. A read served from it
issues at least one cycle after the read that set the tag and captures at
least one edge later, and it therefore finds the pair of that read.

The third row of the table is never used, and its branch stays as a guard.
The sequencer reads a row with one set of tap banks and its pair addresses in
order from pair 0, so an odd pair always follows the macro read of its even
neighbour at the same bank with no other read between. No write reaches a tap
bank in that time, because a row is written only into a bank whose row is no
longer read (section 6.3) and the oldest row moves only once the last read of
a row has issued. A reset also returns the sequencer to pair 0 of a new row.

The capture register stays at the macro pins and selects one of its three
60-bit sources. The read remains registered at the pins, with one gate level
added after the clock to output of the macro, and the capture register drives
the crossbar as in the grades. A read reaches the crossbar three cycles after
it issues, as before. The macro gate passes only the writes and reads of its
macro. The hold register has a gate of its own that passes only the edge of a
macro read, and a read served from the hold register clocks no macro. Outside
a core reset the capture gate of a bank is enabled in exactly the cycles two
after the line buffer takes a read of that bank, whichever source serves it.
The sequencer never writes a bank inside its read window, which the line
buffer asserts in simulation as in the grades. The gate timing check of
section 13 binds a probe into the derivative's line buffer that fails a run
in which a capture gate breaks this rule or an odd pair is read from a macro.

19.6 Crossbar
-------------

The crossbar is that of the grades. It carries 512 bits, one 60-bit pair and
four zero bits from each of the eight banks, to the four vertical taps, with
one 8:1 selection per bit in the cycle after the registered read.

The pair is selected at each macro so that the centre of the block keeps the
number of tracks of the grades, because the 512-bit pass-through bus also
crosses it on M6. A crossbar of whole words would carry 1024 bits, double the
wires into the taps and add a 2:1 level after the 8:1 selection, for which the
678 ps period leaves no room (section 11). Selecting at the macros costs the
hold register and a 3:1 selection at the capture register in each bank, beside
the 64 more write-data flops (60 of them carrying pixels) that the wider word
takes in any case. Section 19.9 counts them.

19.7 Widths
-----------

The widths that change with the widest row are given below for both builds.
All other widths of section 4.6 cover 1024 pixels as they stand.

=============================================  ===============  ===============
Quantity                                       Grades           Wide derivative
=============================================  ===============  ===============
``out_width`` field                            10 bits          11 bits
Horizontal position relative to the ROI        30 bits signed   31 bits signed
Pixel counters                                 10 bits          11 bits
Pair address                                   8 bits           9 bits
Commands and reads per row                     9 bits           10 bits
Line-buffer macro address, a word              8 bits           8 bits
Write data register, per bank                  64 bits          128 bits
Capture register, per bank                     64 bits          60 bits
Hold register, per bank                        none             60 bits
=============================================  ===============  ===============

The pixel counters are ``command_pixel`` and ``current_pixel``, and the
counters of commands and reads per row are ``last_command``,
``commands_left``, ``read_last`` and ``current_reads_left``. The pair address
runs from the sequencer through the horizontal filter to the line buffer,
whose macro address is its upper 8 bits. The horizontal position reaches
1,073,152,000 (``out_width`` 1024 at step 8). The sequencer holds it in 32
bits with the ROI origin added, and the position of any command stays below
2^31 (2,146,631,680 at ``roi_x`` 8190), so that register keeps its width.

19.8 Request cycles
-------------------

A request takes at least the largest of the three counts of section 9.1, plus
the gap: the frame's input beats, the needed rows times
ceil(``out_width``/LANES) pair commands, and the read commands at the credit
rate. Packing changes none of them. The counts are given below at two lanes,
each request alone with the source valid and the sink ready, apart from the
sustained case, whose requests run back to back.

=======================  =====================  =======  ==========  ========  ========
Request                  Steps                  Input    Horizontal  Reads     Largest
=======================  =====================  =======  ==========  ========  ========
256x256 to 128x128       2 on both axes         8,192    16,384      11,264    16,384
1024x1024 to 1024x1024   1 on both axes         131,072  524,288     720,896   720,896
128x256 to 1024x128      1/8 across, 2 down     4,096    131,072     90,112    131,072
=======================  =====================  =======  ==========  ========  ========

The sustained case is unchanged, 16,384 cycles plus the gap against the limit
of 17,000. A 1024-wide row takes 512 pair commands at two lanes, and a request
whose horizontal work decides takes 512 cycles per needed source row, as the
128-wide ROI does. At a vertical step of 1 or less the reads decide, as in
section 9.3, and the 1024x1024 request takes 704 cycles per output row.

The derivative's testbench prints the cycles of a 1024-wide request beside
``FIGURE request_cycles``, from the transfer of the first beat of its frame to
the transfer of its last output beat, with the request sent alone. Its shape is the sustained case's at 1024
pixels, a 2048x32 frame resized to 1024x16, which needs 16,384 pair commands.
The measured cycles of the derivative's RTL (run ``wide_large``, on the commit
of release 1.5) are given below.

==========================================  ==============  =====================
Request                                     Largest count   Measured cycles
==========================================  ==============  =====================
256x256 to 128x128, back to back            16,384          16,384 (limit 17,000)
2048x32 to 1024x16, alone                   16,384          17,306
1024x8 to 1024x4, then 256x8 to 128x4       (pair)          5,373 for the pair
==========================================  ==============  =====================

A request sent alone also waits for the reads of its last output row (704
cycles at 1024 pixels) and the pipeline behind them, which requests back to
back overlap with the next request's work.

19.9 Area and power
-------------------

The figures of this section are estimates from the release 1.2 base (run 25
rebuilt), its area budget and the power baseline. The first synthesis and
layout of the derivative give the measured figures, which are added beside
these.

The registers that the derivative adds are counted below from sections 19.4 to
19.7.

======================================  ========  =====  ===========
Registers                               Per bank  Banks  Flops
======================================  ========  =====  ===========
Write data, 64 to 120 bits              +56       8      +448
Capture, 64 to 60 bits                  0         8      0
Hold register                           +60       8      +480
Valid bit and two reuse stages          +3        8      +24
Read half selection, two stages                          +2
Counters and pair addresses                              +21
Total                                                    +975
======================================  ========  =====  ===========

The capture register loses no flop, because synthesis of release 1.2 already
drops the four zero bits that the crossbar never selects, while it keeps all
64 bits of the write data registers, and the derivative keeps 120. The first
synthesis of the derivative gives 17,032 registers against 16,060 for release
1.2, 972 more. The counters and pair addresses are the registers of section
19.7 in the sequencer and the pair address stages of the horizontal filter,
one bit each. The scan chains grow to about 534 flops, spare flops included.
Every added register is behind a clock gate.

The standard-cell area is estimated below from the placed cells of the base,
which include the buffers and hold cells of its layout.

=========================================  ============  ===========================================
Term                                       Area (um2)    Derivation
=========================================  ============  ===========================================
Placed standard cells of the base          12,392.7      section 18.1
Added flops                                +355          975 ``SDFHx1`` at 0.3645 um2
Capture and write selections, tags         +140          480 AO222, 480 AND2, 8 compares
Hold cells at 448 more SRAM data pins      +30           0.068 um2 an end, as at the SRAM pins of the base
Clock and scan enable trees                +13           0.0137 um2 a flop, as in the base
Bus repeaters across the wider die         +18           103.6 um2 of the bus unit, 262 to 308 um
Estimate                                   about 13,000
Plan                                       13,400        line buffer and crossbar twice, rounded up
=========================================  ============  ===========================================

The figures of the base per unit and per cause are those of the Run record:
area budget of the release 1.2 base, sections 3 and 4. The plan adds the
line-buffer unit (586.4 um2) and the crossbar (295.9 um2) of the base once
more, 13,275 um2, and rounds up. It covers the estimate with about 3% to
spare.

The outline follows section 15.2 at 60%. The cells of the plan and the 14,348
um2 of macros give a core of 46,247 um2, and a 2:1 core of 304.128 x 152.28 um
(564 rows) on whole sites and rows. With the margin of 2.16 um on each side
the die is 308.448 x 156.60 um (48,303 um2), against 34,975 um2 for the 1.475
GHz grade. The first synthesis of the derivative replaces the plan, as it did
for the grades. Counted as synthesized, the 11,244 um2 of the release 1.2
netlist and the added 535 um2 would give a core of about 43,550 um2 (295 x 148
um).

Block power is estimated below for the windows of section 12 at TT. The views
of the kit charge 1.345 pJ on each clock transition at a macro, the same for
both line-buffer macros, and the macro gates pass only the cycles that access
their macro. In the sustained window the banks of the grades take one write
and two tap reads a cycle. Packing halves the writes and the hold register
halves the reads, which halves the clock power of the macros. The write data
pins toggle at about the rate of the grades, 128 bits every other cycle
against 64 every cycle, and the views charge 0.013 pJ per input transition,
which stayed below 0.01 mW in every window of the grades.

===================================  ==============  ================  =========================================
Term (estimates)                     1.475 GHz       Wide derivative   Derivation
===================================  ==============  ================  =========================================
Line-buffer macro accesses a cycle   3               1.5               sustained window
Line-buffer macro clock pins         11.83 mW        5.92 mW           power baseline, section 3.2, halved
Line-buffer flop loads a cycle       about 270       about 360         sections 19.4 and 19.5
Line-buffer standard cells           2.15 mW         about 2.9 mW      power baseline, section 3.3, scaled
Macro leakage                        1.289 mW        1.289 mW          128.9 uW a macro in both views
Sustained block power                44.116 mW       about 39 mW       release 1.2, with the two changes above
Idle block power                     2.438 mW        about 2.5 mW      longer clock root, added leakage
===================================  ==============  ================  =========================================

The line-buffer standard cells of the baseline are the unit's 15.026 mW less
its eight macros, scaled by the flop loads a cycle. At idle the macros are
gated and draw their leakage alone, and the added flops leak under 0.01 mW.
The clock root, 0.406 mW at idle in the baseline, spans a die about 18% wider.
Both estimates stay inside the targets of the 1.475 GHz grade, 3.418 and
44.752 mW. The figures of the power baseline are those of the Run record:
power baseline.

The release run of the derivative (run 61) measured the figures below beside
these estimates. The layout holds 12,965 um2 of standard cells, and at TT
the block draws 2.508 mW at idle and 40.131 mW sustained, 7.283 mW of it in
the SRAMs by the kit's typical-only views (an estimate). Both power figures
lie within 1.2 mW of the estimates and inside the targets of the 1.475 GHz
grade.

19.10 Floorplan frame
---------------------

The floorplan is decided by a trial layout within the frame below. The widths
are those of the core of the plan. The first synthesis gives a smaller core
(about 295 x 148 um), which leaves less width beside the bank row, and the
trial's regions and densities are stated on that core in the run record of
the derivative.

* Bank row. The 256x128 macros are 84 um tall, 88 um with their 2 um halos,
  more than half of the core height. The eight banks therefore form one row
  against the south edge, with a north band of about 64 um above them.
* Pin channels. The banks face shared pin channels in pairs, the west bank in
  MY and the east bank in R0, as in the grades. A channel faces two banks of
  267 signal pins over 84 um each, and their registers come to about 530
  flops. A channel of the grades faces four banks of 139 pins over 42 um and
  holds 528, and the 14 um width of the grades is the starting point.
* Filter channel. The crossbar and the vertical filter stand between the
  middle two pairs. With the widths of the grades (pin channels of 14 um, a
  filter channel of 26 um and 4 um between the backs of two pairs) the row
  spans about 224 um, and the outer pin channels lie about 88 um from the
  middle of the filter channel, near the 100 um that section 11 allows one
  8-to-1 selection.
* Descriptor macros. They stand stacked against the east edge, both R0 with
  their pins facing west, as in the grades, and take 97.6 um of the core
  height with their halos.
* West band and east region. About 80 um of the width remains beside the bank
  row for them and the descriptor macros, against 137 um in the 1.475 GHz
  grade. More of the west and east units than in the grades therefore extend
  into the north band.
* North band. The sequencer stands in the north band above the bank row.
* Write data. The filter's pair bus (60 bits with its pair address and bank)
  runs from the filter's write register along the whole bank row, about
  200 um to the last pin channel, on a path between registers that holds wire
  and repeaters alone. The words are packed in each bank's own write register
  (section 19.4), so no 120-bit word crosses the row.
* Bus and pins. The pass-through bus crosses the block on M6, each bit on one
  track from its entry pin to its exit pin, and shares the tracks over the
  bank row with the write data and the crossbar. The pins keep the edges of
  section 2 and the order of release 1.2 along each edge.


The layout took the frame onto the core of the first synthesis, 294.678 x
147.42 um at 60% (Run record: wide derivative, section 1). From west to east
the core holds a 20 um west band, the row of banks with pin channels of
14 um, 4 um between the backs of two pairs and a filter channel of 22 um,
an east region of 21.67 um and the descriptor macros. The horizontal filter,
the sequencer, the colour matrix, the conversion and the tensor output stand
in the north band of 61.4 um, and the pin channels keep rows of 9.94 um
width. The 60-bit pair bus leaves the filter's write register in the north
band above the first pin channel.

20 Full-layer revision of the 1.475 GHz grade
=============================================

Release 1.6 lays the 1.475 GHz grade out anew from the RTL that every other
layout ships. Release 1.2 shipped this grade as its base layout with a
metal-only change, whose RTL stood beside ``rtl/`` as a patch. The revision
keeps the die, the outline and release 1.2's pin positions, so that a chip
that took release 1.2 takes release 1.6 in the same slot.

20.1 Targets
------------

Every target of section 1.1 and the limits of the grade stand unchanged. The
revision adds the targets below, each measured by the project's scripts on
the release run's layout beside release 1.2's figure.

=====================================  ======================  ======================
Figure                                 Release 1.2             Release 1.6
=====================================  ======================  ======================
Setup at SS, both modes                +2.0 ps                 at least +10 ps
Hold at FF, both modes                 +8.8 ps                 at least +5 ps
Delay cells                            5,282                   at most 3,700
Mean ``clk`` insertion at SS           289.0 ps                at most 231.2 ps
Register arrival range at SS           23.5 ps                 at most 23.5 ps
Register arrival range at FF           23.2 ps                 at most 23.2 ps
Idle block power                       2.438 mW                at most 2.389 mW
Sustained block power                  44.116 mW               at most 43.233 mW
=====================================  ======================  ======================

Setup and hold are the sign-off command's. The insertion and the range are
taken over the clock pins of every register on ``clk``, the spare flops
included and the clock gates and SRAMs left out, late at SS and early at FF
(``make clock-segments``). Power is the block power of section 12 on the
routed netlist at TT, in the same windows and bus scope as release 1.2.
``make revision-targets`` holds the layout to the table.

20.2 RTL of record
------------------

``rtl/`` holds the release 1.2 change of section 6.2 (the pixel input's
discard gaps and held beats). Its synthesis netlist at the default row width
is byte-identical to release 1.2's, and is proved equal to the netlist that
release 1.2's own sources give, rebuilt from the release commit. The 1.6 GHz
grade and both derivatives are built from ``rtl/`` and give their released
netlists and layouts, which stay held to their digests. The testbench of
record is ``tb/`` with the release 1.2 runs that that release's testbench
patch adds, applied to a copy. Release 1.2's base and metal-only change
rebuild from their own commit, whose Makefile runs the scripts of section
16.

20.3 Clock tree of release 1.2
------------------------------

Release 1.2's tree holds 862 SLVT buffers below a ``BUFx12`` root and 128
clock gates, and a register sees 7.9 cells from the pin on average, nine at
most. The tree builder balances every branch against the deepest, which
passes two buffers, the unit gate, one or two buffers, the stage gate and
two leaf buffers below the root. The table gives the mean insertion by
segment on the routed layout (Run record: clock tree).

=====================================  ==============  ==============
Segment                                SS              FF
=====================================  ==============  ==============
Port to the root buffer                45.7 ps         21.4 ps
Trunk buffers (2.5 on average)         105.5 ps        59.7 ps
Unit gate                              27.8 ps         14.6 ps
Buffers between the gates              44.1 ps         23.6 ps
Stage gate                             23.4 ps         11.4 ps
Leaf buffers (1.6 on average)          58.9 ps         31.7 ps
Mean register arrival                  289.0 ps        154.5 ps
=====================================  ==============  ==============

Over half the insertion lies ahead of the first gate. The tree's buffers and
gates draw 0.791 of the 2.437 mW of idle block power and 7.685 of the
44.116 mW of sustained block power, and the buffers shared by several units,
which run in every window, 0.516 mW of it.

20.4 Clock tree design
----------------------

Each change was built through routing from synthesis, and judged by the
flow's final report and the power script. The table gives the runs.

=======  ==========================================  =========  =======  =================
Run      Tree                                        Mean SS    Delay    Idle / sustained
                                                                cells    power
=======  ==========================================  =========  =======  =================
67       Release 1.2's tree settings                 289.5 ps   3,779    2.384 / 44.586 mW
63       Gate copies, ``BUFx24`` root, ``BUFx16f``   248.2 ps   3,924    2.759 / 46.832 mW
69       Gate copies                                 264.3 ps   3,511    2.776 / 46.077 mW
68       ``BUFx4`` and ``BUFx8`` below the root      294.8 ps   3,890    2.351 / 44.403 mW
70       Run 68 with hold repaired to 8 ps           295.7 ps   3,828    2.352 / 44.437 mW
71       Run 70 with SRAM clocks one buffer ahead    295.4 ps   3,661    2.347 / 44.400 mW
=======  ==========================================  =========  =======  =================

* Gate copies. The tree builder can copy a clock gate beside each group of
  its registers, so that a copy drives its group directly and takes the
  place of the buffer level below the gate. The copies shortened the tree by
  25 ps at SS, but each copy is a latch and a gate clocked in every cycle of
  its parent, and 621 of them took 1.5 to 2.2 mW more in the sustained
  window than the buffers that they replaced. They are not used.
* Root and trunk. ``BUFx24`` and ``BUFx16f`` cells on the trunk took 16 ps
  more off the insertion with the copies, and 0.3 mW of idle power, since
  the trunk runs in every cycle. They are not used. Routing every net above
  the leaves on M6 and M7 changed nothing (run 65), because the router
  already takes the trunk's long wires there (the root net's 74 um run is
  on M7).
* Buffers. Below the ``BUFx12`` root the tree takes SLVT ``BUFx4`` and
  ``BUFx8``, as the compact derivative does (section 18.7). It is about
  5 ps longer than with ``BUFx12`` branches and draws less power.
* SRAM clocks. The tree builder balances each SRAM clock pin with the
  registers. Every SRAM input needs about 50 ps of hold at every corner,
  which delay cells fill. After the tree is built, each SRAM's macro gate,
  which drives the SRAM alone, moves onto the net ahead of the buffer that
  drives it (``flow/sram_clock_lead.tcl``). The SRAMs are then clocked 2 to
  22 ps at SS and 3 to 16 ps at FF before the register mean, setup into the
  SRAM pins stays short, and the delay cells fell by 167 (runs 70 and 71).
* Leaves. Clusters of up to 48 registers within 80 um, and a skew bound of
  30 ps, as in release 1.2. Bounds of 20 and 25 ps lengthened the tree by
  65 ps at the clock stage.

The unit and stage gates stay where synthesis and placement put them,
beside their enable registers (section 11). Moving the unit gates to the
centre of their sinks gained 2 ps at the clock stage and is not done.

20.5 Hold need
--------------

A port's hold need at FF is the sum of the derate over the insertion (5%
early on the reference register, 5% late on the capture register), the
capture register's offset from the reference, the spread that the Liberty
pin capacitance ranges give between early and late arrivals, the hold
uncertainty of 8 ps and the register's hold time. The flow repairs hold to
8 ps above it, and the hold ECO on the routed layout mends what is left at
the same margin, so that sign-off keeps the 5 ps target with the 1.3 ps by
which it read hold below the flow in release 1.5. In release 1.2 the need
was 29.8, 40.1 and 28.7 ps at the pixel, descriptor and bus inputs, of which
the derate was 16.2 to 16.5 ps. The derate scales with the insertion, so a
tree of release 1.2's depth keeps it, and the delay cells fall by the SRAM
clock lead and by the bus entry's one delay cell a bit (section 17.4).

20.6 Floorplan and flow
-----------------------

The floorplan is release 1.2's (section 14): the same outline, macro
places, regions, grid and spare plan, and release 1.2's pin table. The flow
takes from the derivatives what their runs showed: port buffers kept from
repair with the scan outputs' left open, one delay cell per bus entry bit,
scan chains ordered by clock gate, the hold ECO's setup guard of 15 ps,
design repair after hold repair, and threshold recovery. Recovery keeps a
floor of 15 ps, so that no path it slows ends below the setup target, and
runs ahead of the hold ECO, whose guard keeps the same 15 ps.

20.7 Cost
---------

The revision holds the grade's power limits of section 12 and the idle
power target. It does not reach the sustained power target nor the shorter
tree. The settings that shortened the tree drew more power than the buffers
they replaced, and the layouts built with release 1.2's depth of tree drew
0.28 to 0.47 mW more than release 1.2 in the sustained window and 0.05 to
0.09 mW less idle, the difference mostly in register sizes and the tree's
leaves (Run record: release 1.6, 1.475 GHz grade revision).

21 Revision of the 1.6 GHz grade
================================

Release 1.7 lays the 1.6 GHz grade out anew from the RTL of record, with the
flow of release 1.6 and the changes below. Release 1.3 had laid it out with
the release 1.2 flow at 625 ps. The revision keeps the die, the outline and
release 1.2's pin positions, so that a chip that took release 1.3 takes
release 1.7 in the same slot. The RTL does not change.

21.1 Targets
------------

Every target of section 1.1 at the grade's period and the grade's limits of
section 17 stand unchanged. The revision adds the targets below, each
measured by the project's scripts on the release run's layout beside
release 1.3's figure (run 35).

=======================================  ======================  ======================
Figure                                   Release 1.3             Release 1.7
=======================================  ======================  ======================
Setup at SS, both modes                  +5.3 ps                 at least +10 ps
Hold at FF, both modes                   +8.3 ps                 at least +5 ps
Delay cells                              5,968                   at most 4,200
Bus entry bits with two delay cells      33                      none
Register arrival range at SS             28.4 ps                 at most 28.4 ps
Register arrival range at FF             18.9 ps                 at most 18.9 ps
Idle block power                         2.702 mW                at most 2.648 mW
Sustained block power                    48.110 mW               at most 47.148 mW
Static IR drop, each rail                0.90 / 0.74 %           at most 3 %
Flow against sign-off                    not compared            within 2 ps, or by cause
=======================================  ======================  ======================

Setup and hold are the sign-off command's. The flow's figures are its final
worst setup at SS and hold at FF in both modes. The range and the mean
insertion are taken as in section 20.1. ``make GRADE=1600 revision-targets``
holds the layout to the table.

21.2 Timing sessions against sign-off
-------------------------------------

The port budgets count from a reference register near the mean clock
arrival, which the constraints pick from the arrivals at the moment they are
read. Sign-off reads the extracted SPEF first and the constraints after it,
one mode and corner per session. The flow's threshold recovery, hold ECO,
final and shift timing stages, and the sessions of the views, path classes
and clock segments, read the constraints first. From this release each of
them reads the constraints again after the SPEF, or reads the SPEF first
(``flow/read_parasitics.tcl``).

The change moves no cell of the 1.475 GHz layout, whose final DEF keeps its
digest. In the compact and wide derivatives it moves the reference
register, the hold ECO mends other bus entry endpoints, and both final DEFs
move. Both are signed off again from a clean checkout at their release
targets.

``make flow-signoff`` compares the flow's final figures with the sign-off
command's on the same layout, and splits each difference into three parts,
each measured by one-corner sessions on the final database: the final stage
timing both corners in one session, the extraction (the same session with
sign-off's SPEF in place of the flow's), and the reference register with the
timer (the rest). The flow extracts with the platform's via resistances,
sign-off with its own, and the router's sessions pick their reference
register through their own version of the constraints' arrival procedures. On the
1.475 GHz layout the flow reads setup 3.5 ps below sign-off, of which
3.6 ps is extraction, and hold 1.9 ps above it, 2.9 ps extraction and
-1.0 ps reference. Timing both corners in one session changes nothing.

21.3 Clock tree of release 1.3
------------------------------

Release 1.3's tree holds 904 SLVT buffers (148 ``BUFx12``, 458 ``BUFx8``,
298 ``BUFx4``) below a ``BUFx12`` root and 128 clock gates, measured by
segment in the Run record: clock tree, section 8. Its mean insertion is
314.3 ps at SS and 172.5 ps at FF, the register arrivals range over 28.4 and
18.9 ps, and it draws 35.1 % of the idle and 17.7 % of the sustained block
power. Bus stage 1 stands 2.5 ps before the mean at SS and 2.3 ps after it at
FF, so that the bus entry's hold need at FF is 46.9 ps: 18.8 ps of derate,
6.2 ps of clock offset against the reference register, 6.8 ps of pin
capacitance range, 8 ps of uncertainty and 7.0 ps of hold time.

21.4 Clock tree design
----------------------

The tree keeps release 1.3's buffer list. Release 1.6's ``BUFx4`` and
``BUFx8`` below the root cost 12 to 22 ps of setup at 625 ps, because the
register arrivals spread further (runs 75 and 81). The SRAM clock lead of
section 20.4 moves each macro gate onto the net ahead of its buffer, which
loads that net, and clocked the line buffer's and descriptor queue's own
registers 10 to 23 ps after the mean at SS (run 78). The grade therefore
keeps the SRAM clock pins on the register tree.

The stage 1 gate of the pass-through bus moves one buffer up the tree after
the tree is built (``flow/gate_clock_lead.tcl``), the fanout-one ``BUFx12``
ahead of it, so that stage 1 stands 16.9 ps before the mean at SS and
3.9 ps before it at FF (run 79) instead of 0.5 ps and 7.6 ps after it
(run 76). Registers on port paths may stand 31.25 ps from the mean (5 % of
the period), which leaves 8.5 ps at SS for the earliest stage 1 register.
Stage 2 stays with the tree. The stage 1 valid register, which feeds the
stage 1 gate's enable, is on the free clock and keeps its place, and the
enable path from ``wbk_in_valid`` keeps 33.8 ps of setup at SS.

21.5 Bus entry and hold repair
------------------------------

Each bus entry bit below a hold target of 16 ps at the tree takes one delay
cell ahead of its RVT port buffer, the smallest of ``HB1xp67`` to
``HB4xp67`` whose routed gain over the estimate at the tree fills the
deficit. The gains were measured per cell on run 77 (4 to 10 ps for
``HB1xp67``, 14 to 27, 27 to 39 and 39 to 50 ps for the others), and the
flow sizes on the mean less 3 ps. A bit with a long wire so takes a small
cell and keeps its setup at SS. The hold ECO mends the rest at 8 ps with a
setup guard of 15 ps. Where a deficit exceeds one ``HB4xp67``, it places one
more for each 45 ps. This serves the pause synchronizer's input in the shift
mode, whose hold buffers design repair removes because the functional mode
does not time that crossing for hold.

21.6 Floorplan and flow
-----------------------

Floorplan, macro places, regions, power grid, spare plan and pin table are
release 1.2's. The table states for each step of release 1.6's flow whether
the grade takes it, with the run that decided it.

=========================================  =======  ==================================================
Step of release 1.6                        Taken    Figure
=========================================  =======  ==================================================
Port buffers kept from repair              yes      the reset port's buffer kept (release 1.3, run 29)
One delay cell per bus entry bit           yes      no bit with two cells (run 79)
Scan chains ordered by clock gate          yes      32 chains of 503 and 504 flops
``BUFx4`` and ``BUFx8`` below the root     no       setup +3.4 ps (run 75) and -5.9 ps (run 81)
SRAM clock lead                            no       register range 46.5 ps at SS (run 78)
Hold repaired to 8 ps, ECO at 8 ps         yes      hold +8.1 ps in the flow (run 79)
Hold ECO setup guard of 15 ps              yes      no guarded cell below the guard (run 79)
Design repair after hold repair            yes      as in the 1.475 GHz grade
Threshold recovery, floor 15 ps            yes      SLVT cells 17.3 % to 12.6 % (run 79)
=========================================  =======  ==================================================

The grade adds the stage 1 clock lead, the per-bit sizing of the bus entry
cells and the ECO's cells in series, and repairs setup after the tree and at
global routing to 20 and 25 ps, 10 ps above release 1.3, because the flow's
worst setup moved by 11 ps between runs that changed only the bus stage
clocks (runs 76 and 77).

21.7 Cost
---------

The revision holds the grade's power limits of section 17 and the idle
power target. It does not reach the sustained power target. With release
1.3's buffer list the layouts drew 48.10 to 48.22 mW in the sustained
window, within 0.11 mW of release 1.3, at either repair margin and with or
without the SRAM clock lead (runs 78 to 80). ``BUFx4`` and ``BUFx8`` below
the root drew 47.55 mW, still above the target, and missed setup by 5.9 ps
(run 81). The registers, the SRAM clocks and the tree draw 38 mW of the
sustained power, set by the RTL's clock gating and the period, and the
threshold recovery and the fewer delay cells save only their leakage and
the hold cells' switching.

22 Hand-off set
===============

Release 1.8 hands over the four layouts of this block from one commit: the
1.475 GHz grade of release 1.6, the 1.6 GHz grade of release 1.7, and the
compact and wide derivatives of sections 18 and 19, signed off again in
release 1.7. It changes no RTL, constraint or layout script, and each final
DEF keeps the digest of its release.

22.1 Sign-off on one commit
---------------------------

Each layout is built from a clean checkout of the release commit with an
empty build folder at eight threads, held to its digest, and signed off by
``make signoff``, ``make signoff-1600``, ``make signoff-compact`` or ``make
signoff-wide`` with the record, every project check of the layout, and then
the sign-off command's release run in the same folder. The layouts are
signed off one after the other.

22.2 Views and their manifest
-----------------------------

The views of each layout are those of the Bufflehead-RSZ Integration Notes.
A manifest for each layout lists every file of the views folder with its
size and SHA-256, and names the commit, the run and the final DEF from which
they were written. The table gives the targets of ``make`` that write and
hold the views to it.

==============================  ===========================================================
Target                          Action
==============================  ===========================================================
``views-manifest``              writes the manifest from the views of a release run
``views-compare``               compares the views in the build folder with the manifest
``views-check``                 deletes the views, writes them again, and compares them
==============================  ===========================================================

The comparison fails on a view whose bytes differ, a listed view that is
missing, a view that is not listed, another final DEF, or a view that holds
a path or the name of the machine that wrote it. Every byte is compared.
The stream writer dates the library and each structure of the GDS, so the
GDS view is written with those dates set to zero.

22.3 A grade at another clock
-----------------------------

``make chip-timing`` times a layout flat, and its timing models in a small
top, under a chip's functional constraints (by default those of the
1.475 GHz grade) and writes the worst slack of each interface over the three
corners beside the same at the layout's own period. The integration
constraints at the chip's period are written from the flat timing as the
views write them. The Bufflehead-RSZ Integration Notes give the 1.6 GHz
grade's figures at 678 ps.
