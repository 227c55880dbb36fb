==================================
Kettering-SKC design specification
==================================

Kettering-SKC corrects smile and keystone in the pixel stream of a pushbroom
hyperspectral spectrometer. The sensor delivers frames of 256 band rows, each
row holding 1,024 columns of 16-bit pixels, two pixels per clock cycle. Each
output pixel is a 4-tap interpolation across bands, which removes the smile,
followed by a 4-tap interpolation along the row, which removes the keystone.
The block runs at 117.5 MHz (8.51 ns) on IHP SG13G2 and produces two corrected
pixels per cycle, so it keeps pace with a sensor that cannot be stalled. The
same RTL is synthesized for sky130 at 105 MHz as the reference build.

The ports, the register map and the stream format are given in the interface
specification.


Data flow
=========

Output band row b is computed from input rows b-2 to b+2. We keep the last five
complete rows in a ring of six row banks and write the incoming row into the
sixth, so output row b is read while input row b+3 streams in. Each cycle of
an output row reads one 32-bit word from each of the five rows, which gives
160 bits per beat.

The datapath has two lanes. Lane 0 produces the even columns and lane 1 the
odd columns. Each lane picks four of the five rows according to its smile
offset and applies its spectral kernel. The spectral results of both lanes go
into a shared window along the row, from which each lane picks four
neighbouring columns according to its keystone position and applies its
spatial kernel. With two lanes, two filters and four taps there are sixteen
16 x 12 bit multipliers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``skc``
     - Top level, parameter ``R`` (keystone reach)
   * - ``skc_pix_in``
     - Input capture register, row and frame counters, protocol checks
   * - ``skc_row_store``
     - Ring of row banks with one write and five logical row reads per cycle (kit wrapper)
   * - ``skc_seq``
     - Row start schedule, read addresses, ring numbers, edge clamps, flush
   * - ``skc_datapath``
     - Contains the evaluators, the row selects, both filters, the kernel banks, the output register and its own clock gates
   * - ``skc_smile_eval``
     - Band offset per column by forward differences, two columns per cycle
   * - ``skc_keystone_eval``
     - Shift and scale per band, then a position per column
   * - ``skc_row_select``
     - Picks four of the five rows by the smile offset (one per lane)
   * - ``skc_spectral_mac``
     - Spectral filter, round and saturate (one per lane)
   * - ``skc_window``
     - Shift register of spectral results over the keystone reach
   * - ``skc_crossbar``
     - Picks four neighbouring columns from the window by the keystone position (one per lane)
   * - ``skc_spatial_mac``
     - Spatial filter, round and saturate (one per lane)
   * - ``skc_pix_out``
     - Output register and markers
   * - ``skc_kernel_bank``
     - One 256 x 48 kernel store (kit wrapper)
   * - ``skc_regs``
     - Register file in the core clock domain, coefficient sets, kernel access
   * - ``skc_reg_if``
     - Register-port front end in the ``reg_clk`` domain
   * - ``skc_reset_sync``
     - Asynchronous assertion, release after two edges of its own clock, bypassed in scan mode
   * - ``skc_sync``, ``skc_icg``, ``skc_clk_mux``
     - Two-flop synchronizer, clock gate and clock multiplexer (kit wrappers)

Kit-specific content is confined to the wrappers marked above and to each
kit's constraints and floorplan.


Arithmetic
==========

Filters
-------

Both filters evaluate the same expression. A kernel word holds four signed
12-bit taps with 10 fractional bits (0x400 is 1.0) packed as
``{tap3, tap2, tap1, tap0}`` with tap 0 in bits 11:0. With unsigned 16-bit
samples x0 to x3 the result is::

    result = sat16((tap0*x0 + tap1*x1 + tap2*x2 + tap3*x3 + 512) >>> 10)

where ``>>>`` is an arithmetic shift and ``sat16`` clamps to 0..65535. The sum
fits in 30 bits. Sample 0 is the lowest row or column of the four, so a word
with tap 1 set to 0x400 and the other taps 0 passes the second sample
through unchanged. The spectral result enters the spatial filter as a 16-bit
value. STATUS.SATURATED is set when a filter result of a row that runs is
clamped, whether or not an output pixel uses it. This covers the spectral
result of every column of a row that runs and the spatial result of every
beat that leaves. With the zero keystone of the reset state, for example, the
highest columns are computed but are never taps, and they count too.

A kernel bank holds 256 such words, one for each 8-bit phase. Banks 0 and
1 are the spectral banks of lanes 0 and 1, banks 2 and 3 their spatial banks.

Smile
-----

The smile offset o(c) is a cubic in the column c, the same for all band rows.
It is kept in Q8.24 (8 signed integer bits, 24 fractional bits). An even
engine covers columns 0, 2, 4 and so on, an odd engine columns 1, 3, 5 and so
on. Both engines are loaded from the active coefficient set at the start of
each output row and step once per beat, which moves each of them by two
columns.

Each engine is a chain of four 32-bit registers y, d1, d2 and d3. One step
performs ``y += d1``, ``d1 += d2`` and ``d2 += d3`` with the old values on the
right, all additions wrapping at 32 bits, while d3 stays constant. The update
completes in one cycle.

For the column c held in y we take ``o_int = y >>> 24`` and then:

* if o_int < -1, the floor f is -1, the phase is 0 and STATUS.SMILE_CLAMP is set,
* if o_int > 0, f is 0, the phase is 255 and STATUS.SMILE_CLAMP is set,
* otherwise f is o_int and the phase is ``y[23:16]``.

The offset is therefore limited to -1 .. 1 - 2^-8 band. Tap k (0 to 3) of
output row b takes input row ``clamp(b + f - 1 + k, 0, 255)`` of the frame, so
rows outside the frame repeat the edge row. The phase addresses the lane's
spectral bank. For example, y = 0xFFC00000 is -0.25 band, which gives f = -1
and phase 0xC0 (192). The taps then use rows b-2 to b+1 and the sample point
lies 192/256 of the way from row b-1 to row b.

Keystone
--------

The keystone is described by two cubics in the band index, a shift s(b) and a
scale k(b), both in Q12.20. Both are loaded from the active set at output row
0 of a frame and step once per output row, so row b uses the loaded values
stepped b times. The column position is p(c) = s(b) + c * k(b). We compute it
incrementally with an even engine starting at s (column 0) and an odd engine
starting at s + k (column 1), each adding 2k per beat, all wrapping at 32 bits.

The displacement is ``d = p - (c << 20)`` (wrapping) and ``d_int = d >>> 20``.
Then:

* if d_int < -R, d_int becomes -R, the phase is 0 and STATUS.KEYSTONE_CLAMP is set,
* if d_int > R-1, d_int becomes R-1, the phase is 255 and STATUS.KEYSTONE_CLAMP is set,
* otherwise the phase is ``d[19:12]``.

Tap k takes the spectral result of column ``clamp(c + d_int - 1 + k, 0, 1023)``
and the phase addresses the lane's spatial bank. As an example, a constant
shift of half a column with unit scale is loaded as KEY_SHIFT_Y = 0x00080000
and KEY_SCALE_Y = 0x00100000 with all differences 0. Each column then has
d = 0.5, so d_int is 0, the phase is 128 and the taps use columns c-1 to c+2.

The clamp flags are set only for columns of rows that actually run. Like the
other status flags they are sticky.

Forward-difference start values
-------------------------------

Software holds each polynomial as ordinary coefficients and loads the
registers with forward-difference start values. For a cubic q sampled at
x0, x0 + h, x0 + 2h and so on, the start values are::

    y  = q(x0)
    d1 = q(x0 + h) - q(x0)
    d2 = q(x0 + 2h) - 2 q(x0 + h) + q(x0)
    d3 = q(x0 + 3h) - 3 q(x0 + 2h) + 3 q(x0 + h) - q(x0)

Each value is then multiplied by 2^24 (smile) or 2^20 (keystone), rounded to
the nearest integer and written as a 32-bit two's complement word. The smile
even engine uses x0 = 0 and h = 2, the odd engine x0 = 1 and h = 2. The shift
and scale cubics use x0 = 0 and h = 1 in the band index.

Rounding errors grow with the step count. An error e in d3 appears in y after
n steps multiplied by n(n-1)(n-2)/6, so half an LSB in d3 is about 0.66 band at
the last smile beat and about 1.3 columns at the last keystone row. Software
should therefore step the integer values over the full row (511 steps) and
frame (255 steps) and check the result against the polynomial. The reference
model uses exactly the integer values it is given, so tests do not depend on
how they were found.

As a worked example, take a smile that rises from 0 at the row edges to 0.375
band in the centre::

    o(c) = 0.375 - 0.375 * ((c - 512) / 512)^2

The start values are exact in Q8.24:

.. list-table::
   :header-rows: 1

   * - Engine
     - y
     - d1
     - d2
     - d3
   * - Even (x0 = 0, h = 2)
     - 0x00000000
     - 0x0000BFA0 (49,056)
     - 0xFFFFFF40 (-192)
     - 0x00000000
   * - Odd (x0 = 1, h = 2)
     - 0x00005FE8 (24,552)
     - 0x0000BF40 (48,960)
     - 0xFFFFFF40 (-192)
     - 0x00000000

After 256 steps the even engine holds column 512, y = 256 x 49,056 + 32,640 x
(-192) = 6,291,456 = 0x00600000, which is 0.375 band. That gives f = 0 and
phase 0x60 (96), so the taps use rows b-1 to b+2.


Input protocol
==============

The input is a valid-only stream. Beats may be separated by idle cycles inside
a row and between rows. A row has 512 beats, ``pix_in_sol`` marks its first
beat, and ``pix_in_sof`` marks the first beat of row 0 and implies sol. In a
frame, the beat with index 511 accepts the row. Accepting a row advances the
row index in the frame and the accepted-row count, which runs freely modulo
30 and gives the ring numbers below.

The input side has three states. After reset it is in WAIT with an accepted
count of 0, and it returns to WAIT when row 255 of a frame has been accepted.
OPEN means that a frame is in progress. SKIP means that the current frame is
being dropped and the input waits for the next sof.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - State
     - Beat
     - Outcome
   * - WAIT, SKIP
     - sof, CTRL.ENABLE = 1
     - A new frame opens (OPEN) and this beat is row 0 beat 0
   * - WAIT, SKIP
     - sof, CTRL.ENABLE = 0
     - State becomes SKIP, no error
   * - WAIT
     - no sof, ENABLE = 1
     - ERR_NOSOF, state becomes SKIP
   * - WAIT
     - no sof, ENABLE = 0
     - Ignored
   * - SKIP
     - no sof
     - Ignored
   * - OPEN
     - sol without sof, current row has 1 to 511 beats
     - ERR_SHORT, the row is not accepted, the frame is dropped (SKIP)
   * - OPEN
     - no sol, current row already has 512 beats
     - ERR_LONG, the row stays accepted, the frame is dropped (SKIP)
   * - OPEN
     - sof, fewer than 256 rows accepted
     - ERR_SOF, plus ERR_SHORT if the cut row had 1 to 511 beats. The frame is dropped and a new frame opens with this beat as row 0 beat 0, provided ENABLE is 1 (otherwise SKIP)

Note that a 513th beat of row 255 arrives in WAIT, so it raises ERR_NOSOF
rather than ERR_LONG and leaves the completed frame alone. While ``rst_n`` is
asserted the input is ignored.


Sequencing
==========

Cycle numbering
---------------

Cycle k is the clock period after rising edge k. An input beat at cycle k is
driven during cycle k and sampled at edge k+1. An output beat at cycle k is
visible on the pins during cycle k. We write n(r) for the cycle of the last
beat of input row r of a frame.

Row start rule
--------------

Output row b of a frame starts in cycle T(b):

* T(b) = n(b+2) + 1 for b = 0 to 253,
* T(254) = T(253) + 512,
* T(255) = T(254) + 512.

Rows 254 and 255 need no further input, so they follow row 253 on their own
while the next frame's first rows stream in. We call them the flush. Output
row b leaves on the 512 consecutive cycles S(b) to S(b) + 511, with
S(b) = T(b) + D and D as given under Latency. The first beat carries sol, and
in row 0 also sof.

Because an input row takes at least 512 cycles, consecutive output rows never
overlap, and T(0) of the next frame is at least T(255) + 512. For a stream
without idle cycles whose sof is at cycle 0, with R = 12:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Last beat of input row 2, n(2)
     - 1,535
   * - Output row 0 starts, T(0)
     - 1,536
   * - First output beat of row 0, S(0)
     - 1,556
   * - Output row 253 starts, T(253) = n(255) + 1
     - 131,072
   * - Flush rows start, T(254) and T(255)
     - 131,584 and 132,096
   * - Last output beat of row 255
     - 132,627
   * - Next frame (sof at 131,072), T(0)
     - 132,608

Ring numbers
------------

An accepted input row has a ring number, the accepted-row count modulo 30
at the time the row is written. Row r of a frame has ring number
(R0 + r) mod 30, where R0 is the ring number of that frame's row 0, which the
sequencer keeps for the whole frame. Reads of clamped rows use the ring number
of the edge row they repeat. The row store wrapper turns a ring number into a
bank, ring mod 6 on IHP and ring mod 5 on sky130. We use 30 because it is a
multiple of both, so the bank sequence stays unbroken when the count wraps.

The count is kept apart from the band index because 256 is a multiple of
neither 5 nor 6. For example, with R0 = 0 the last row of a frame has ring 15
(bank 3 on IHP). The next frame's row 0 gets ring 16 and bank 4, which held row
250 and is no longer needed. Had we used the band index, row 0 would have gone
to bank 0, which still holds row 252 for the flush.

When a sof cuts a row short, the cut row was never accepted, so the new row 0
takes its ring number. The bank it overwrites is therefore one that the
sequencer has already released.

Dropped frames
--------------

When a frame is dropped, output rows that have started complete, and rows that
have not started never start. A frame whose 256 rows were all accepted always
completes rows 253, 254 and 255, whatever errors occur in later input, because
an error drops only the input frame in which it occurs. Only ABORT cancels a
flush.

The FRAMES register counts completed output frames. It increments when the
last beat of an output row 255 leaves.


Latency and throughput
======================

The delay from the row start to the first output beat is fixed::

    D = 12 + ceil((R + 3) / 2)

This gives D = 20 at R = 12, 18 at R = 8 and 22 at R = 16. The RTL must hit D
exactly, padding the pipeline where needed, because the reference model
predicts the cycle of each output beat from it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Cycles
     - Ready in cycle (R = 12)
   * - Row start, then read address of beat m in cycle T+1+m
     - 1
     - T+1
   * - SRAM access and read register
     - 2
     - T+3
   * - Logical row mux and lane row select
     - 1
     - T+4
   * - Spectral multiply, sum, round and saturate
     - 3
     - T+7
   * - Window fill, ceil((R + 3) / 2)
     - 8
     - T+15
   * - Crossbar
     - 1
     - T+16
   * - Spatial multiply, sum, round and saturate
     - 3
     - T+19
   * - Output register
     - 1
     - T+20

The window fill is the only stage that depends on R. The first output beat
(columns 0 and 1) needs spectral results up to column R+2, that is R+3 columns
at two per beat. Kernel bank reads are issued two cycles ahead of the data they
meet, and all SRAM outputs are registered before any logic.

The requirements limit the delay from the first beat of input row b+3 to the
first output beat of row b to 24 cycles. That beat arrives at the earliest in
cycle n(b+2) + 1 = T(b), so the delay is at most D, which is 20 at R = 12 and
22 at the largest reach. Gaps in the input only shorten it. The figure applies
to rows 0 to 252, because rows 253 to 255 have no input row b+3 in their frame.

The requirements also limit a band row to 520 cycles. An output row leaves
on exactly 512 consecutive cycles, counting the first and the last beat, at any
input timing. The testbench reports both figures as ``latency_cycles`` and
``row_cycles`` from its sustained workload.


Control
=======

ENABLE
------

CTRL.ENABLE is sampled only at frame starts, on the sof beat, as the register
holds it in that cycle. Clearing it lets an open frame finish, flush included,
after which the block goes idle.

COMMIT
------

Coefficients are written into a staging set of sixteen registers. Setting
CTRL.COMMIT asks for the whole staging set to be copied into the active set.
The copy takes place at the clock edge that ends cycle T(0) of the next frame
whose output row 0 starts, and COMMIT clears at that edge. The datapath uses
the active set from cycle T(b) + 1 of each row. The copy coincides with the
restart of the keystone cubics, so the last rows of a frame always keep their
own set. Software writes all sixteen staging registers, sets COMMIT and waits
for COMMIT to read 0 before it writes staging again, since the copy takes
whatever staging holds at the copy edge. The active set is cleared with the
staging set at core reset and cannot be read.

ABORT
-----

Setting CTRL.ABORT drops the input frame in progress (state SKIP). In WAIT
and SKIP the input state stays as it is. ABORT also prevents any further
output row from starting, flush rows included. The output row in
progress completes, so the output never carries a partial row. ABORT reads 1
until no row is started or pending and the datapath is empty, which takes
about 512 + D cycles at most. ABORT does not change ENABLE. A sof that arrives
after the abort opens a new frame as usual when ENABLE is 1. Its first output row cannot
be due before ABORT has cleared, because row 0 starts at least 1,536 cycles
after its sof.

IDLE
----

STATUS.IDLE needs ENABLE at 0, no open frame, no output row started or
pending and an empty datapath, so it rises only after the last output beat has
left. The kernel banks are single-port and read in each streaming cycle, so
the register port can reach them only while IDLE is 1.

A typical start after reset writes the 2,048 half words of the four kernel
banks, the sixteen staging registers, and then CTRL = 0x3, which sets ENABLE
and COMMIT together. The first frame then runs with the new set.


Resets
======

There are two resets, ``rst_n`` for the core and ``reg_rst_n`` for the
register-port front end. Each is asserted asynchronously and released through
a two-flop synchronizer (``skc_reset_sync``) in its own domain. In scan mode
the synchronizer is bypassed and the reset is taken straight from the pin.

Register-port crossing
----------------------

The front end (``skc_reg_if``) runs on ``reg_clk``. When it takes a request it
loads address, direction and write data into holding registers without reset
and raises a request level, which reaches the core through ``skc_sync``. The
core performs an access once, and only when it is armed, which means it has
seen its synchronized request low since its own reset. It then raises a
completion level, which returns through another ``skc_sync``. Read data is
held in core registers without reset and is stable before the completion
level rises, so the address, write data and read data need no synchronizer.
The handshake at the pins is described in the interface specification.

Core reset alone
----------------

While ``rst_n`` is asserted, the pixel output is 0, the pixel input is ignored,
and register requests wait without an acknowledge, apart from the acknowledge
that the front end may still give in the first two ``reg_clk`` edges of the
reset (below). A row in progress is cut off. All registers return to their
reset values. The kernel banks, the row
store and the staged kernel half word become undefined, so software must
reload every kernel bank before it sets ENABLE again, and the testbench
treats the kernels as lost after each core reset.

``rst_n`` also reaches the front end as a level through a two-flop
synchronizer on ``reg_clk`` (``skc_sync``), so the front end sees the core
reset begin and end two ``reg_clk`` edges after the pin changes, and each of
its flops changes only at a ``reg_clk`` edge or through ``reg_rst_n``. This
copy never clears the front end's read data register or its completion
synchronizer. While the front end sees the core reset and its current request
has not been acknowledged, it withdraws the request level at the next edge,
waits for the reset to end and for the completion level to be low, keeps the
request low for two more ``reg_clk`` cycles and then issues the request
again. An acknowledged transfer keeps ``reg_ack`` and ``reg_rdata`` until
``reg_req`` falls. When a core reset meets an acknowledge, the master sees
either ``reg_ack`` rise at the first or second ``reg_clk`` edge after
``rst_n`` falls, with the whole value that the core read before the reset
(a write so acknowledged took effect before the reset, which then cleared
it), or no acknowledge and ``reg_rdata`` at 0 until the access has been
performed once, after the reset. Every other access interrupted by a core
reset is performed exactly once, after the reset, and the master sees only a
longer wait. The core's read data register loads only in the states READY and
KERNEL, held in flops of their own that the reset can only clear, so a reset
in HELD, where the completion level is high, leaves the read data as it was.

Register-port reset alone
-------------------------

``reg_rst_n`` clears ``reg_ack``, ``reg_rdata`` and the front end state,
including its request level. The core keeps running, the stream is not
disturbed and the registers keep their values. A request that the core has
already seen completes in the core intact and only its acknowledge is lost. A
request the core has not yet seen may or may not be performed, at most once
and always with whole data, because the holding registers are not
reset. After release the front end takes a new request only when the
completion level is low. The master must lower ``reg_req`` during the reset
and treat the interrupted transfer as unknown.

When both resets overlap, each behaves as above, and after both are released
the block is in its reset state with no access outstanding.

Minimum length
--------------

Both resets must be held for at least 4 ``reg_clk`` periods (100 ns) with both
clocks running. The flops clear at once, but a reset must also last until the
handshake levels that cross between the domains have settled. The longest
chains are:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Chain
     - Worst case
   * - ``rst_n``: the front end's synchronizer samples it at the next ``reg_clk`` edge and passes it at the second, the request level falls at the third, and the core sees it low after two ``clk`` edges
     - 92 ns
   * - ``rst_n``: the completion level, cleared by the reset, passes two ``reg_clk`` edges
     - 50 ns
   * - ``reg_rst_n``: the core sees the cleared request after two ``clk`` edges and drops completion at the third
     - 25.5 ns
   * - ``reg_rst_n``: the completion level passes two ``reg_clk`` edges
     - 75.5 ns

The longest chain is 92 ns, which four ``reg_clk`` periods exceed by 8 ns.
A kernel access in flight adds a few core cycles to the 75.5 ns chain of
``reg_rst_n``, which four periods exceed by about 24 ns. The release
then takes a further two edges of each clock. After a reset of this
length the block behaves the same wherever in a transfer the reset came.


Clocking
========

The block has three clocks, all asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 8.51 ns
     - Core, all of the datapath and the register file
   * - ``reg_clk``
     - 25 ns
     - Register-port front end only
   * - ``scan_clk``
     - 40 ns
     - Scan shift

Two ``skc_clk_mux`` cells select ``scan_clk`` in scan mode, one at the root of
the core tree and one at the root of the register tree, with ``scan_mode`` as
the select. The sign-off modes are ``func`` (``scan_mode`` and ``scan_en`` 0)
and ``shift`` (both 1, all registers clocked by ``scan_clk``).

Clock gates (``skc_icg``, test enable from ``scan_en``) are placed on the
coefficient staging registers, the kernel staging register and the datapath
pipeline. The datapath has at least four gates, one each for lane 0 spectral,
lane 1 spectral, the window and crossbar, and the spatial filters, so that
each gate serves one tap region of the tree. A datapath gate is enabled while
a row read is active or any stage it feeds holds valid data, so each row
drains completely even when the next row is late.

Between ``clk`` and ``reg_clk`` only the request level, the completion level
and the copy of ``rst_n`` cross through synchronizers. No scan chain ends on
the first stage of a synchronizer.

Scan
----

Full scan uses eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), declared in
the RTL and stitched by the flow. A chain does not mix the core and register
trees, so no lockup latch is needed and shift hold stays within one tree.

Clock tree
----------

The core clock enters at the southwest corner beside the chip's clock pad, but
most of its loads, the row banks and the sixteen multipliers, lie far from it.
A stock tree with 200 um buffer spans reaches 2.8 to 3.4 ns across the die,
against a limit of 3.0 ns. We therefore place the trunk by hand. It runs from
the corner along the central channel on Metal5 with a non-default rule, with
an ``sg13g2_buf_16`` about every 400 um, out to tap points, and the tree
below the taps is built by the tool. The macros' clock pins face the channel,
so no branch crosses a macro.

The estimate below uses the slow-corner library tables and about 0.15 fF/um
for the wide Metal5 wire. The farthest tap lies about 2.5 mm of route from the
pin (0.6 mm north to the channel, 1.9 mm east), which takes seven trunk
stages.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Estimate
   * - Clock mux
     - 0.28 ns
   * - Seven ``sg13g2_buf_16`` stages, 400 um each (wire RC about 5 ps a stage)
     - 1.05 ns
   * - Datapath clock gate at the tap
     - 0.25 ns
   * - Two buffer levels and leaf wiring below the tap
     - 0.6 ns
   * - Total
     - 2.2 ns

The insertion delay is checked at the floorplan stage against 2.7 ns, which is
the 3.0 ns limit less 0.3 ns of margin, and measured after the tree by the
clock report script at the slow corner. Skew must stay within 0.6 ns.

As built
^^^^^^^^

The flow builds the core tree in three steps, each a script of its own.

1. Plan (``flow/ihp/clock_plan.tcl``, before the tree). The die is cut into
   four columns by two rows of tap regions. Each clock gate on the core clock
   is cloned so that every region holding sinks of that gate has gates of its
   own, one for each part of at most 64 sinks; a gate sits at the centre of
   its sinks. An ``sg13g2_buf_16`` beside the clock mux feeds two spines, one
   on the centre line of each row of regions: up the west side, then east, a
   buffer at most every 700 um, placed by the script. Each region has two tap
   buffers on its spine: one drives the region's clock gates, the
   other the region's registers and SRAM clock pins. ``scan_clk`` reaches the
   core mux straight from its pin and the register-port mux in the northeast
   through a buffer run of its own.
2. Tree (the tool's builder), below each register tap and below each clock
   gate, and from each gate tap to its gates, without delay buffers of its
   own. The trunk and the ``scan_clk`` run are passed to it as nets to skip.
   (Driving the gates straight from their tap, as run r3 did, saved about
   0.1 ns but gave the tap buffers up to 23 loads against the library's
   fanout limit of 8.) Before the tree, the clones' enable nets are repaired
   with 20% margin on slew and capacitance. After it, any tree buffer that
   drives more than 8 pins (the builder's first buffer below a gate drove 16
   in run r4) gets a twin of the same size on the same input, and the two
   share its loads (``flow/ihp/clock_tree.tcl``).
3. Balance (``flow/ihp/clock_balance.tcl``). Below each gate tap, a gate whose
   latest sink is early gets ``sg13g2_buf_4`` stages ahead of its clock pin;
   then every tap gets stages ahead of it until its latest sink is level with
   the latest tap's; then, for shift mode, the register-port tree gets stages
   ahead of its mux's ``scan_clk`` input until its registers are level with the
   core tree's. Arrivals are the late slow-corner arrivals with placement
   parasitics.

The SRAM clock pins hang on the register tap of their region, so they are
balanced with the registers around them. The trunk nets (the mux to the
taps, and the ``scan_clk`` run) carry the non-default rule ``skc_trunk``:
twice the minimum width and spacing on Metal4 and Metal5. In global routing
every clock net above the leaves (trunk, taps and the builder's inner nets)
is held to Metal4 and Metal5 (``flow/ihp/global_route.tcl``), so the trunk runs
east-west on Metal5 and north-south on Metal4; only the pin stubs at each
trunk buffer drop to Metal2 and Metal3. Routed in runs r5 and r6, the two spines'
east-west segments are about 510 um each on Metal5.

Two departures from the plan remain. The trunk buffers stand at most 700 um
apart rather than about 400 um: each extra stage costs about 0.13 ns of
insertion at the slow corner, and a Metal5 span of 700 um at double width adds
only a few picoseconds of wire delay. The clock gates are cloned per region
and also cut into parts of at most 64 sinks, so a region may hold more than
one copy of a gate, where the plan asks for one datapath gate per tap region:
with one copy per region (trial e7) the arrivals below the gates spread by
0.327 ns at the tree, against 0.255 ns with parts of 64 (trial e8), and the
routed spread has run about 0.26 ns above the figure at the tree.

Memories and budgets
====================

.. list-table::
   :header-rows: 1

   * - Use
     - IHP SG13G2
     - sky130 reference
   * - Row store
     - six RM_IHPSG13_1P_512x32_c2_bm_bist, bank = ring mod 6
     - five sky130_sram_2kbyte_1rw1r_32x512_8, bank = ring mod 5
   * - Kernel bank (x4)
     - one RM_IHPSG13_1P_256x48_c2_bm_bist
     - two sky130_sram_1kbyte_1rw1r_32x256_8, 24 bits of each used
   * - Clock gate
     - sg13g2_slgcp_1
     - sky130_fd_sc_hd__sdlclkp
   * - Clock mux
     - sg13g2_mux2_1
     - sky130_fd_sc_hd__clkmux2

Both row store wrappers deliver read data two cycles after the address, and
both kernel bank wrappers two cycles after the enable. The IHP macros are
single-port. The read schedule does not read the bank being written in the
same cycle. Inside the wrapper the bit mask is all ones, ``A_DLY`` is tied high and
the BIST inputs are tied off.

Read timing at the slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - 512 x 32
     - 256 x 48
   * - Clock period
     - 8.51 ns
     - 8.51 ns
   * - Setup uncertainty
     - 0.26 ns
     - 0.26 ns
   * - Read access with 5% derate (6.4 ns and 5.3 ns)
     - 6.72 ns
     - 5.57 ns
   * - Setup of the read register
     - about 0.3 ns
     - about 0.3 ns
   * - Left for skew and wire
     - about 1.2 ns
     - about 2.4 ns

The row store read is the tighter one, so its read register is placed beside
the macro pins.

The SRAM inputs need up to 1.1 ns of hold at the slow corner. A launching flop
gives about 0.35 ns of clock-to-output, so clocking the SRAMs early would need
about 0.75 ns of advance, which is more than the 0.6 ns skew limit. The SRAM
clock pins therefore stay balanced with their registers, and hold is met with
one or two ``sg13g2_dlygate4sd3_1`` cells on each SRAM input pin. The
address, data and control pins come to 264 on the row store and 236 on the
kernel banks, so we count 500 to 1,000 delay cells (8,200 to 16,300 um2) in
the cell area. Hold is checked at both corners.


Floorplan
=========

The block is one flat level, ``skc``. Its outline is a 1.6:1 rectangle with the
long side east-west, sized to 53% utilization counting standard cells and
macros over the core.

Core size
---------

The macro areas from the LEF are:

* RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um = 79,719.9 um2, six of them 478,319 um2
* RM_IHPSG13_1P_256x48_c2_bm_bist, 596.48 x 118.78 um = 70,849.9 um2, four of them 283,400 um2

The total is 761,719 um2. The figure of 761,720 um2 in the architecture plan
is the same sum with each macro rounded to the square micron, so it stands.
With a cell area A_cells the core is::

    A_core = (A_cells + 761,719 um2) / 0.53
    W      = sqrt(1.6 * A_core)
    H      = W / 1.6

With the plan's first guess of 0.56 mm2 of cells, delay cells included,
A_core = 2.494 mm2, W = 1,997.5 um and H = 1,248.5 um.

R is set once, from the first synthesis, to come nearest 31,000 placed
cells. The first synthesis gave 42,657 cells (553,056 um2, buffers inserted by
ABC left out) at R = 12 and 40,249 cells (526,758 um2) at R = 8, so even the
smallest reach is well above the planned size and R = 8 is used. The four
filters take about two thirds of the cells, because each 16 x 12 multiplier
maps to about 1,300 IHP cells. With A_cells = 526,758 um2 the core comes to
A_core = 2.431 mm2, rounded to the site and row grid as 1,972.3 x 1,232.3 um,
and the die with its power ring margins (20.16 um east and west, 22.68 um
north and south) to 2,012.6 x 1,277.6 um, 2.571 mm2. The width check below
was made with the first guess and holds with margin at this smaller core.

Placement
---------

::

   +--------------------------------------------------------------------+
   | RB0 R0   RB1 R0   RB2 R0            reg_* pins                       |
   |   lane 0 row select   lane 0 spectral     window    lane 0 spatial   |
   W  pix_in  ring ctl      [KP0 MX]           and       [KS0 MX]     out  E
   |   smile eval           [KP1 R0]          crossbar   [KS1 R0]     reg  |
   |   lane 1 row select   lane 1 spectral     keystone  lane 1 spatial   |
   | clk corridor  RB3 MX   RB4 MX   RB5 MX                              |
   +--------------------------------------------------------------------+

The six row banks form two strips, three against the north edge (R0) and
three against the south edge (MX), all on the western part of the core. All
their signal pins lie on one long edge, and the orientation turns that edge
towards the central channel. The four kernel banks form two islands on the
channel's centre line, the spectral banks (KP0 over KP1) and further east the
spatial banks (KS0 over KS1). The two banks of an island sit back to back with
their pins facing outward, so lane 0 works in the north half and lane 1 in the
south half. The window and the crossbars sit in the gap between the islands,
where both lanes meet. Flat synthesis must keep the two lanes' pipeline
registers apart, since they are placed in different halves.

No macro is boxed in. Channels are at least 40 um wide, 80 um where two halos
meet, and all macro pin edges face placeable rows. A corridor of at least
60 um free of macros is kept at the southwest corner for the clock entry, and
another east of the spatial island for the output path.

Width check
-----------

At the first guess the core is 1,997.5 um wide. The checks are:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Row of objects
     - Needed
     - Available
   * - North strip, 3 x 416.64 + 2 x 80 um
     - 1,410 um
     - 1,997.5 um
   * - South strip with the 60 um clock corridor
     - 1,470 um
     - 1,997.5 um
   * - Channel, two islands 2 x 596.48 um, 80 um between them, 60 um east corridor
     - 1,333 um
     - 1,997.5 um
   * - Channel height, H less two strips of 191.34 um
     - 398 um (two kernel banks, island and strip halos)
     - 865.8 um

In the channel this leaves about 665 um for the logic west of the spectral
island (input, ring control, smile evaluator and row selects) and any widening
of the gap between the islands. We plan about 500 um west of the spectral
island and about 150 um between the islands. Across the channel, about 234 um
of placeable rows remain on each side of the islands for the lane logic. The budget is tight, so the
check is repeated with the first synthesis. The islands may turn or move, but
no channel may drop below 40 um. The floorplan check script in CI holds the
placed design to these rules (macros, halos, channels, pin sides and
orientation).

As built, the spectral island starts at x = 492 um, with 471.84 um of the
629.36 um that the islands and their 150 um gap leave lying west of it (75%)
and 157.52 um east of the spatial island (25%). The placer puts both spectral
filters in that western part, next to the row selects and the row store's
read registers, beside their banks rather than in front of their pins: in
run r11 10.5% of the lane 0 spectral filter's cell area and 19.6% of lane
1's lay in front of their banks' pin edges. The lane 0 spatial filter lies
south of the spatial island, round the gap, while its bank faces north (0%),
because the register file and both evaluators, which the register port on
the north edge draws there, fill the rows north of that island.

Moving the spectral island 252 um west (35% of the width west of it) was
tried after release 1.0.1. Both spectral filters then lay over their banks'
pins (56.9% and 64.9% in trial t10), but the build of it, run r14, failed
the ECO stage: each round's partial route left clock trunk nets open, and
four rounds did not clear them. The release 1.0.1 floorplan stands until the
ECO holds the trunks (``runs/runs.rst``, After release 1.0.1).

Pins
----

``pix_in_*`` are placed on the west edge, centred on the channel, and
``pix_out_*`` on the east edge, centred, reached through the corridor east of
the spatial island. The register port (``reg_*``, 85 pins including ``reg_clk``
and ``reg_rst_n``) is placed on the north edge east of RB2, where about 550 um
remain beyond the macro halo. ``clk`` and
``scan_clk`` are placed on the south edge at the southwest corner, and
``rst_n`` and the scan pins on the west edge near that corner. Every pin's
edge, layer and position is in the pin order table
(``constraints/ihp/skc_pin_order.csv``), which the floorplan script reads.

Power and routing layers
------------------------

The power grid uses Metal5 and TopMetal1. The block's supply pins are the
TopMetal1 straps, which the chip's TopMetal2 grid reaches. Metal5 straps cross
every SRAM and connect to its Metal4 supply pins. Static IR drop must stay
within 3% per rail, with feed points assumed at the chip's TopMetal2 pitch.
Signals are routed on Metal1 to Metal5, and TopMetal2 is left to the chip.
Over the SRAMs, which block Metal1 to Metal4, only Metal5 is available.


sky130 reference
================

The sky130 build uses the same common RTL and differs only in its wrappers,
constraints and floorplan. It is synthesized against its own 105 MHz (9.52 ns)
constraints and is not placed. Its row store has five 1RW+1R banks, one fewer
than the IHP store, so the incoming row overwrites the oldest row while that
row may still be read. The wrapper delays its writes by one stage so that each
read of an address comes at least one cycle before the overwrite. Each kernel
bank is a pair of 256 x 32 macros with 24 bits of each used. Both wrappers keep
the IHP ports and read latencies, so the reference netlist passes the same
testbench, and on the sustained 48-row workload its output stream must equal
the IHP netlist's bit for bit and cycle for cycle.
