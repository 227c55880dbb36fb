=====================================
Kettering-SKC interface specification
=====================================

Kettering-SKC takes a stream of band rows on its west edge, corrects smile and
keystone, and sends the corrected rows out of its east edge in the same
format. Software sets it up through a register port on its own clock on the
north edge. This document gives what is seen at the ports and registers. The
function behind them is given in the design specification.


Ports
=====

All outputs are registered. ``pix_out_sof``, ``pix_out_sol`` and
``pix_out_data`` are 0 whenever ``pix_out_valid`` is 0. ``reg_rdata`` is 0
whenever ``reg_ack`` is 0 and during the acknowledge of a write.

.. list-table::
   :header-rows: 1
   :widths: 28 7 7 12 10 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - southwest
     - Core clock, 8.51 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``pix_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - Input beat valid
   * - ``pix_in_sof``
     - in
     - 1
     - ``clk``
     - west
     - First beat of a frame
   * - ``pix_in_sol``
     - in
     - 1
     - ``clk``
     - west
     - First beat of a row
   * - ``pix_in_data``
     - in
     - 32
     - ``clk``
     - west
     - Two pixels
   * - ``pix_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - Output beat valid
   * - ``pix_out_sof``
     - out
     - 1
     - ``clk``
     - east
     - First beat of output row 0
   * - ``pix_out_sol``
     - out
     - 1
     - ``clk``
     - east
     - First beat of an output row
   * - ``pix_out_data``
     - out
     - 32
     - ``clk``
     - east
     - Two corrected pixels
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - Register-port clock, 25 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - Register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - Request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - north
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - Read data
   * - ``scan_clk``
     - in
     - 1
     -
     - southwest
     - Scan shift clock, 40 ns, next to ``clk``
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - Test mode, selects ``scan_clk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - Shift enable, also the test enable of all clock gates
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - west
     - Chain inputs, connected when the flow stitches the chains
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - west
     - Chain outputs, tied to 0 in the RTL until the chains are stitched

The ``skc`` module has one parameter, ``R``, the keystone reach in columns (8
to 16, 8 as delivered).


Pixel streams
=============

Input and output use the same format. A beat carries two adjacent pixels of a
band row as unsigned 16-bit values:

.. list-table::
   :header-rows: 1

   * - Bits of ``pix_*_data``
     - Content of beat m
   * - 15:0
     - Column 2m
   * - 31:16
     - Column 2m + 1

A row has 512 beats and a frame 256 rows. ``sol`` is 1 on the first beat of
every row and ``sof`` on the first beat of row 0. On the input a beat with sof
and without sol is taken as if sol were 1. Markers and data are ignored while
``pix_in_valid`` is 0. The input has no backpressure and may have idle cycles
anywhere, inside a row or between rows.

On the output each row leaves as 512 beats on consecutive cycles. Rows are
separated by idle cycles whenever the input is slower than one beat per cycle.
The cycle of each output beat follows from the input timing, as given in the
design specification, section Sequencing. Protocol errors are given in its
section Input protocol.


Register port
=============

Handshake
---------

The port uses a four-phase request and acknowledge on ``reg_clk``. One
transfer moves one 32-bit word at a word address.

* The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
  ``reg_wdata`` valid, and changes them only while ``reg_req`` is low or
  together with its rise.
* The block raises ``reg_ack``, together with ``reg_rdata`` for a read.
* The master lowers ``reg_req``.
* The block lowers ``reg_ack`` and returns ``reg_rdata`` to 0.
* The master may raise ``reg_req`` again once ``reg_ack`` is low.

Cycle by cycle, a transfer goes as follows, counting ``reg_clk`` edges from the
edge E0 that first samples ``reg_req`` high while the completion level is low:

#. At E0 the front end loads address, direction and write data into its
   holding registers. It raises its request level towards the core at E1, so
   the holding registers have settled for a whole period before the core can
   see the level.
#. The core sees the level after two ``clk`` edges in its synchronizer and
   performs the access at the next edge, 17 to 26 ns after E1. A kernel access
   takes a few more core cycles. At the same edge the core raises its
   completion level, with the read data already in its registers.
#. The completion level passes two ``reg_clk`` flops, and at the next edge the
   front end asserts ``reg_ack`` and drives ``reg_rdata``. This is usually E4,
   or E5 when the core finished just after E2.
#. At the first edge that samples ``reg_req`` low the front end lowers
   ``reg_ack``, clears ``reg_rdata`` and lowers its request level.
#. The core sees the level low, lowers its completion level and is ready for
   the next access. The front end takes the next request only when it sees the
   completion level low, about three edges after it lowered ``reg_ack``.

A whole transfer therefore takes about nine ``reg_clk`` periods (225 ns), so
writing the 2,048 kernel half words takes about half a millisecond. The edge
counts vary with the phase between the two clocks and are not part of the
interface. A master must wait for ``reg_ack`` and must not count edges, but
it can set a time-out, since ``reg_ack`` rises at most 12 ``reg_clk`` edges
after ``reg_req`` rises, or after the release of a reset that held the
transfer back.

Register map
------------

Addresses are word addresses. Unused addresses read 0, ignore writes and
acknowledge normally.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 14 32

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x534B4301
     - "SKC" in ASCII and version 1
   * - 0x0001
     - CTRL
     - RW
     - 0x00000000
     - Control, see below
   * - 0x0002
     - STATUS
     - RO, W1C
     - 0x00000001
     - Status, see below
   * - 0x0003
     - FRAMES
     - RO
     - 0x00000000
     - Completed output frames, wrapping at 32 bits
   * - 0x0010 to 0x0013
     - SMILE_EVEN_Y, SMILE_EVEN_D1, SMILE_EVEN_D2, SMILE_EVEN_D3
     - RW
     - 0x00000000
     - Staging, smile even engine, Q8.24
   * - 0x0014 to 0x0017
     - SMILE_ODD_Y, SMILE_ODD_D1, SMILE_ODD_D2, SMILE_ODD_D3
     - RW
     - 0x00000000
     - Staging, smile odd engine, Q8.24
   * - 0x0020 to 0x0023
     - KEY_SHIFT_Y, KEY_SHIFT_D1, KEY_SHIFT_D2, KEY_SHIFT_D3
     - RW
     - 0x00000000
     - Staging, keystone shift, Q12.20
   * - 0x0024 to 0x0027
     - KEY_SCALE_Y, KEY_SCALE_D1, KEY_SCALE_D2, KEY_SCALE_D3
     - RW
     - 0x00000000
     - Staging, keystone scale, Q12.20
   * - 0x1000 to 0x17FF
     - KERNEL
     - RW
     - undefined
     - Kernel banks 0 to 3, see below

Reads of the coefficient registers return the staging set. The active set,
which the datapath uses, cannot be read.

.. list-table:: CTRL fields
   :header-rows: 1
   :widths: 10 14 14 62

   * - Bit
     - Name
     - Access
     - Function
   * - 0
     - ENABLE
     - RW
     - Frames are accepted while 1. Sampled at each input sof.
   * - 1
     - COMMIT
     - W1S
     - Writing 1 requests a copy of the staging set into the active set at the start of output row 0 of the next frame. Reads 1 until the copy, which clears it.
   * - 2
     - ABORT
     - W1S
     - Writing 1 drops the frame in progress and cancels all output rows not yet started. Reads 1 until the datapath is empty.
   * - 31:3
     -
     - RO
     - Read 0

A CTRL write sets ENABLE to ``wdata[0]`` and sets COMMIT and ABORT where
``wdata[1]`` and ``wdata[2]`` are 1. Writing 0 to COMMIT or ABORT has no
effect.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bit
     - Name
     - Access
     - Set when
   * - 0
     - IDLE
     - RO
     - Level, 1 when ENABLE is 0, no frame is open, no output row is started or pending and the datapath is empty
   * - 1
     - KERNEL_BUSY
     - W1C
     - A kernel access arrived while IDLE was 0
   * - 2
     - SMILE_CLAMP
     - W1C
     - A smile offset was clamped
   * - 3
     - KEYSTONE_CLAMP
     - W1C
     - A keystone displacement was clamped
   * - 4
     - SATURATED
     - W1C
     - A filter result of a row that runs was clamped to 0..65535, whether or not an output pixel uses it
   * - 5
     - ERR_SHORT
     - W1C
     - An input row ended before 512 beats
   * - 6
     - ERR_LONG
     - W1C
     - An input row had more than 512 beats
   * - 7
     - ERR_SOF
     - W1C
     - A sof arrived inside a frame
   * - 8
     - ERR_NOSOF
     - W1C
     - A beat arrived outside a frame while ENABLE was 1
   * - 31:9
     -
     - RO
     - Read 0

Bits 1 to 8 are sticky and are cleared by writing 1 to them.

With the cycle numbering of the design specification, section Sequencing, an
input error bit reads 1 from cycle k+3 for a beat driven in cycle k. A clamp
or saturation flag of a beat that leaves in cycle S reads 1 from cycle S+1 at
the latest, and not before its row starts. KERNEL_BUSY reads 1 from the cycle
that begins at the edge where the refused access lands. Where L is the cycle
of the last output beat of a frame, FRAMES takes its new value in cycle L+1,
and IDLE rises and ABORT clears in cycle L+2.

Kernel banks
------------

The kernel address is ``0x1000 + 0x200 * bank + 2 * phase + half`` with bank 0
to 3 and phase 0 to 255. Banks 0 and 1 are the spectral banks of lanes 0 and
1, banks 2 and 3 their spatial banks. Each 48-bit word is written in two
halves:

* a write to half 0 stores ``wdata[23:0]`` (taps 0 and 1) in a 24-bit staging
  register,
* a write to half 1 writes ``{wdata[23:0], staged}`` as the whole word
  (taps 2 and 3 above taps 0 and 1) into the bank at that phase.

A read of half h returns bits ``24h+23`` to ``24h`` of the stored word,
zero-extended. Software writes half 0 and then half 1 of each phase, because
a single staging register serves all banks and phases and half 1 uses
whatever was staged last.

For example, an identity word (tap 1 = 0x400) at phase 0 of bank 0 is
loaded by writing 0x00400000 to 0x1000 and 0x00000000 to 0x1001. Phase 128 of
bank 2 lies at 0x1500 and 0x1501.

Kernel access is performed only while STATUS.IDLE is 1. Otherwise a write has
no effect, including a write to half 0, a read returns 0, KERNEL_BUSY is set
and the port acknowledges as usual.


Where requests meet
===================

The register port is the only master of the registers, so two register
accesses cannot meet. They can meet the stream and the resets. A register
access lands on the core clock edge at which the core performs it, and that
edge varies by a few core cycles with the phase of the two clocks. Where the
outcome depends on the order of an access and a stream event within that
window, either order is correct, and the testbench keeps such accesses at
least 200 core cycles away from sof beats, row 0 starts and ENABLE sampling.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Staging write in the cycle of the COMMIT copy
     - The write lands after the copy. The copied set holds the old value, and the new value waits in staging for the next COMMIT.
   * - Staging write while COMMIT is pending
     - The write is part of the copy, which takes whatever staging holds at the copy edge.
   * - CTRL write setting COMMIT in the cycle of the copy
     - The set wins. COMMIT stays 1 and the next frame copies again.
   * - ABORT while COMMIT is pending, or both in one write
     - COMMIT stays pending. If ABORT cancels a row 0 that has not started, no copy is made then, and the copy takes place at the row 0 of the next frame that starts. If ABORT lands at the edge that ends cycle T(0), row 0 has started, the copy is made and row 0 completes.
   * - ABORT during a flush
     - Flush rows not yet started are cancelled and the row in progress completes. FRAMES counts that frame only if the row in progress is row 255.
   * - ABORT in the cycle of an input sof
     - A sof captured in the cycle in which the abort lands, or earlier, belongs to the dropped frame. A beat sampled at the edge at which the abort lands is discarded and raises no error. A later sof opens a new frame when ENABLE is 1. The order is free within the synchronizer window.
   * - CTRL write changing ENABLE in the cycle of an input sof
     - The sof uses ENABLE as the register holds it in that cycle. A write that lands at the edge ending that cycle affects only later sof beats. The order is free within the synchronizer window.
   * - W1C and a status set in the same cycle
     - The set wins and the bit reads 1.
   * - Read of STATUS or FRAMES in the cycle it changes
     - The read returns the value held in the cycle of the access.
   * - Kernel access while IDLE is 0
     - No effect, a read returns 0, KERNEL_BUSY is set and the port acknowledges.
   * - Kernel access in the cycle IDLE rises
     - The access uses IDLE as held in that cycle, so it is refused. The order is free within the synchronizer window.
   * - Register access while ``rst_n`` is asserted
     - No acknowledge after the second ``reg_clk`` edge of the reset. An access that the core completed before the reset may be acknowledged at the first or second edge, with the whole value read; any other access waits, with ``reg_rdata`` at 0, and is performed once after the reset. A transfer already acknowledged keeps ``reg_ack`` and ``reg_rdata`` until ``reg_req`` falls.
   * - Register access while ``reg_rst_n`` is asserted
     - The request is not taken and ``reg_ack`` stays 0. A request the core had already seen completes in the core without an acknowledge.
   * - Register access in the first ``reg_clk`` cycle after either reset ends
     - Taken normally. The acknowledge can come later than usual, because the front end first waits for the completion level to be low.
   * - Kernel writes interrupted by ``rst_n``
     - Every bank and the staged half word are lost, including a word whose half 1 was in flight.

The reset cases are described in full in the design specification, section
Resets.


Integration notes
=================

The block is handed to the chip as one hard macro. The figures below come from
run r7, the signed-off database of release 1.0. Each figure names the check
that measured it.

Clocks
------

``clk`` enters on the south edge near the southwest corner, on Metal2, with its
pin centred 40.32 um east of the die's southwest corner. ``scan_clk`` enters
on the same edge 9.6 um further east (49.92 um), and ``reg_clk`` enters on
the north edge at 1,551.84 um. Inside the block ``clk`` goes through the clock
mux to a hand-placed trunk and the tap regions described in the design
specification, section Clock tree.

.. list-table:: Insertion of ``clk`` from its pin, slow corner (run r7, ``scripts/clock_report.tcl``)
   :header-rows: 1

   * - Figure
     - Routes extracted at nominal capacitance
     - Sign-off's slow SPEF
   * - Latest sink
     - 2.882 ns
     - 2.907 ns
   * - Earliest sink
     - 2.292 ns
     - 2.336 ns
   * - Mean over 3,887 sinks (registers and SRAM clock pins)
     - 2.570 ns
     - 2.605 ns
   * - Spread between latest and earliest
     - 0.590 ns
     - 0.571 ns

These are late arrivals with the 5% derate of the constraints. Sign-off takes
the mean arrival at the registers as the reference for the port budgets
listed below, and gives it per clock and corner:

.. list-table:: Mean clock arrival at the registers (run r7, sign-off, clocks group)
   :header-rows: 1

   * - Clock (mode)
     - Slow
     - Typical
     - Fast
   * - ``clk`` (func)
     - 2.480 ns
     - 1.582 ns
     - 1.083 ns
   * - ``reg_clk`` (func)
     - 0.639 ns
     - 0.412 ns
     - 0.279 ns
   * - ``scan_clk`` (shift)
     - 2.553 ns
     - 1.626 ns
     - 1.113 ns

The chip's clock tree must treat the block's ``clk`` pin as a sink that
already carries this insertion. The input and output budgets count from the
mean arrival inside the block, so the chip has to deliver the edge to the
``clk`` pin earlier than to the deserializer and framer registers by about
2.5 ns at the slow corner and 1.1 ns at the fast corner. The same holds for
``reg_clk`` against the register master, with the smaller figures of its
short tree. The delay of the chip's own tree up to the pin comes on top of the
block's 3.0 ns limit, which is counted from the pin.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer in their own domain, and ``rst_n`` also reaches the
register-port front end as a level through a two-flop synchronizer on
``reg_clk``, which the front end reads at its clock edges. The chip may
therefore assert and release both at any time, but it must drive them free of
glitches, since any low pulse resets flops at once. Each reset must be held
for the minimum length given in the design specification, section Resets,
Minimum length, with both clocks running. What a reset of one domain alone
does to the other, and what the register master must do meanwhile, is given
in the same section. In scan mode the reset synchronizers are bypassed and both pins
reach the flops' reset inputs directly.

Scan
----

In functional operation ``scan_mode`` and ``scan_en`` are held at 0. The flow
stitches the eight chains by location, seven on the core tree and one on the
register-port tree, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains (runs r6 and r7)
   :header-rows: 1

   * - Chain
     - Tree
     - Flops
   * - 0 to 5
     - ``clk``
     - 554 each
   * - 6
     - ``clk``
     - 553
   * - 7
     - ``reg_clk``
     - 92
   * - Total
     -
     - 3,969

The lengths were counted on r6's ``build/skc/final.odb`` by a short OpenDB
query, not part of the repository, that follows each ``scan_out[i]`` back through
the scan data pins (``SCD``) and the port buffers to ``scan_in[i]``. They
agree with the trace of the project's scan shift check on the same database
(document Project checks, section Scan shift), which also shifted a pattern
through all eight chains, and with that check's lengths on r7 (554, 554,
554, 554, 554, 554, 553 and 92).

For shift the tester sets ``scan_mode`` and ``scan_en`` to 1 and clocks
``scan_clk`` at 40 ns (25 MHz). A full load takes 554 shifts, 22.2 us. Sign-off
times shift with every input changing up to a quarter period (10 ns) after the
mean ``scan_clk`` arrival of the table above and every output strobed in the
last quarter period before the next edge. Capture uses ``scan_mode`` 1 and
``scan_en`` 0. During a scan test the tester must hold the following static:

* ``scan_mode`` at 1 for the whole test. Its paths to the clock muxes and the
  reset bypasses are not timed, so it may change only while no clock runs.
* ``scan_en``, which sign-off holds by case analysis in each mode, so it has
  no timed path. It changes between shift and capture only while
  ``scan_clk`` is stopped low.
* ``rst_n`` and ``reg_rst_n`` at 1 during shift, because in scan mode they
  reach the flops without their synchronizers.

``clk`` and ``reg_clk`` may keep running in scan mode, since the muxes then
pass only ``scan_clk``. Capture timing and stuck-at coverage were not
analysed.

Supply
------

The block's only supply pins are its TopMetal1 straps. They run north-south,
2.2 um wide, with one VDD and one VSS strap in every 75.6 um. The first VSS
strap is centred 13.6 um east of the core's west edge (33.76 um from the die
corner), and each VDD strap lies 37.8 um east of a VSS strap (first at
71.56 um). The straps run from y = 6.18 um to 1,271.46 um. Both nets also
have a 5 um wide TopMetal1 side of the core ring at the west and east edges,
so each net has 28 TopMetal1 pin shapes, 26 straps and two ring sides. Metal5
carries the ring's north and south sides and the straps over the SRAMs.
Signals use Metal2 to Metal5, and TopMetal2 is free for the chip.

The chip's TopMetal2 grid has to land on these straps with TopVia2. For the
IR analysis we assumed that grid to run east-west with one VDD and one VSS
strap every 151.2 um, which is twice the TopMetal1 pitch and puts the two
rails 75.6 um apart. In block coordinates the VDD straps lie at
y = 60.48 um + k x 151.2 um and the VSS straps at y = 136.08 um + k x 151.2 um,
for k = 0 to 7, joined by TopVia2 at every crossing with a TopMetal1 strap of
their own net. That gives 208 VDD and 216 VSS feed points, listed in the
sign-off configuration. A chip grid with a coarser pitch or other offsets
changes the feed points, and the block's drop must then be analysed again
with the chip's points.

IR drop
-------

The specification limits the static drop to 3% per rail. In a hierarchy the
drops of the levels add, so the limit is shared out between them. The block's
share is 1.0%, and the chip's grid gets the other 2.0% from its supply down to
the TopMetal2 straps.

.. list-table:: Static drop at 1.2 V with the feed points above (run r7, sign-off, ir group)
   :header-rows: 1

   * - Rail
     - Block, measured
     - Block share
     - Chip share
   * - VDD
     - 0.107% (1.29 mV)
     - 1.0% (12 mV)
     - 2.0% (24 mV)
   * - VSS
     - 0.083% (0.99 mV)
     - 1.0% (12 mV)
     - 2.0% (24 mV)

The per-instance power comes from the 48-row workload. Sign-off judges the
block against the whole 3%, and the 1.0% share holds with a wide margin only
as long as the feed points are as assumed. Dynamic drop was not analysed.

Decoupling
----------

The block holds no decap cells. The flow fills the rows with
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only (flow configuration, route
stage), on the grounds that the kit's decap cells break the Metal1 rule M1.b.
The rule is defined in the KLayout DRC deck of the IHP SG13G2 PDK, section
5.16 Metal1 (``libs.tech/klayout/tech/drc/rule_decks/beol/5_16_metal1.drc``),
with the value 0.18 um from the deck's default rule table::

    # Rule M1.b: Min. Metal1 space or notch is 0.18µm
    m1_b_l = metal1_drw.space(m1_b_value.um, euclidian)
    m1_b_l.output('M1.b', "5.16. M1.b: Min. Metal1 space or notch: #{m1_b_value}μm.")

Note that this conflict has not been reproduced. The deck's rules gave no
M1.b marker on ``sg13g2_decap_4`` and ``sg13g2_decap_8`` abutted to every cell
of the library in both row orientations, nor on two windows of r6's layout
(300 x 300 um and 450 x 450 um) whose filler had been replaced by 6,064 decap
cells. Runs r6 and r7 were routed and checked without them in any case.

The chip must therefore supply the decoupling for the block on its own grid,
near the block, sized by the chip team. As a starting point, the block draws
35.0 mW at the typical corner on the 48-row workload (run r7, sign-off, power
group), which is an average current of 29 mA at 1.2 V and a charge of about
0.25 nC per core clock cycle. The clock network accounts for 13.4 mW of it.

Density and fill
----------------

The block carries no fill shapes on any layer, and the DRC decks run in
sign-off did not check density. Fill and the density rules over the block's
area are left to the chip. The decks and LVS also treated the ten SRAM macros
as black boxes, so their interiors were not checked at block level.

SRAM fast corner
----------------

The kit characterizes the SRAMs' fast Liberty at 1.32 V and -55 C, while the
block's fast corner is 1.32 V and -40 C. Sign-off reads that model for the
fast corner, so every fast-corner figure at an SRAM pin, the hold of its
inputs among them, is an estimate. The fast Liberty view rests on the same
model, the only fast one the kit provides for these macros.

Port budgets
------------

The block is timed against the following port budgets, counted from the mean
clock arrival given under Clocks:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``pix_in_*``
     - Input delay 3.4 ns from the adjacent deserializer
   * - ``pix_out_*``
     - Output delay 4.3 ns to the framer across the die, 50 fF load
   * - ``reg_*``
     - Input and output delay 11 ns on ``reg_clk``
   * - Clock inputs
     - Driven by an ``sg13g2_buf_8``
   * - Other inputs and outputs
     - Driven by an ``sg13g2_buf_2``, 10 fF load

Pin order
---------

Every signal port has a fixed edge, layer and position, given in the pin
order table ``constraints/ihp/skc_pin_order.csv``. The floorplan script places
the pins from it, and the floorplan check holds the placed pins to it, so the
table below is the layout's pin order. Positions are the centre of the pin
along its edge, in um from the die's southwest corner (y on the west and east
edges, x on the north and south edges), and the order counts from the south
on the west and east edges and from the west on the north and south edges.
Pins are 0.3 um wide and reach 1 um into the die. The supply pins are the
TopMetal1 straps given under Supply.

.. csv-table:: Pin order
   :file: ../constraints/ihp/skc_pin_order.csv
   :header-rows: 1
   :widths: 30 15 15 15 25

Hand-off views
--------------

``make handoff`` builds the views from the final database in ``build/skc/``
into ``build/handoff/`` and reads each one back with a tool (logs in
``build/handoff/logs/``). A view that can't be read fails the target.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Content
   * - GDS
     - ``skc.gds``
     - Layout of the block with the ten SRAM layouts merged in
   * - LEF
     - ``skc.lef``
     - Abstract with the outline, the signal pins on their edges and layers, the TopMetal1 supply pins, and obstructions on Metal1 to Metal5 and TopMetal1 with the pins cut out. Nothing on TopMetal2.
   * - Liberty
     - ``skc_slow.lib``, ``skc_fast.lib``
     - Timing models of mode ``func`` at 1.08 V and 125 C, and at 1.32 V and -40 C (the SRAMs' -55 C data), written in a session per corner from the routed database with its extracted parasitics
   * - Verilog
     - ``skc.v``, ``skc_pwr.v``
     - Gate-level netlist without and with supply pins
   * - SPEF
     - ``skc_slow.spef``, ``skc_fast.spef``
     - Parasitics extracted as sign-off extracts them, with the slow and fast corners' capacitance
   * - SDC
     - ``skc_func_slow.sdc``, ``skc_func_fast.sdc``, ``skc_shift_slow.sdc``, ``skc_shift_fast.sdc``
     - Constraints of each mode and corner that need no file of an installed tool. The port budgets that the project's SDC computes from the mean clock arrival are written out as numbers, with a comment naming the database and run they come from.

The models carry the block's own timing without the 5% OCV and the clock
uncertainty, which the chip applies in its own analysis. Each model's port
arcs were compared with the block's timing of the same ports; the
comparison is in ``build/handoff/skc_model_check.txt`` and in the run record.
Each output pin's capacitance in a model is the wire of that port inside the
block (from 1.8 fF at ``pix_out_data[16]`` to 48.4 fF at ``reg_rdata[27]`` in
run r8's slow model, 15.7 fF at ``reg_ack``),
and the chip's timing adds it to its own load at the port. The block is
compared at the same sum: OpenSTA, timing the block alone with its extracted
parasitics, loads an output's driver with the larger of the port's wire and
the SDC's ``set_load`` instead of their sum, which at ``reg_ack`` reads 45 ps
early at the slow corner.
Each clock-to-output arc gives the latest arrival only, so a hold check at the
chip that uses it is optimistic by the spread between the block's earliest and
latest clock-to-output (up to 0.18 ns at the slow corner in run r7).
