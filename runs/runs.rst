====
Runs
====

Every figure below comes from the run named in its row, at the slow corner
(1.08 V, 125 C) unless the row says otherwise. Setup and hold are in ns, area
is standard-cell area in um2 without the macros (761,719 um2). The flow ran
with 8 threads throughout.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 10 10 10 20

   * - Run
     - Stage and settings
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - s1
     - Synthesis, R = 12
     -
     -
     -
     -
     -
     - 591,086 (45,277 cells)
   * - s2
     - Synthesis, R = 8
     -
     -
     -
     -
     -
     - 560,299 (42,608 cells)
   * - p1
     - Placement, R = 8, outline from the R = 12 area
     - 0.000
     - 0.000
     - -0.50 (ideal clocks)
     - 0
     -
     - 646,942 (48,345 cells)
   * - c1
     - Clock tree, stock builder with its delay buffers
     - +0.010
     - 0.000
     - -0.190
     -
     -
     -
   * - c2
     - Clock tree, ``-no_insertion_delay`` (trial on p1)
     - +0.006
     - 0.000
     - 0.000 (1,932 hold buffers)
     -
     -
     -
   * - r1
     - Route of c1, sign-off run
     - -0.594
     - see r1 record
     - -0.476 (fast)
     - 0
     - 0 (router)
     - 733,713
   * - p2
     - Placement, R = 8, outline from the R = 8 area (``make place``)
     - 0.000
     - 0.000
     - -0.50 (ideal clocks)
     - 0
     -
     - 645,665 (48,271 cells)
   * - r2
     - ``make final`` on p2 (stock tree), sign-off logic, timing and layout
     - -0.730
     - -4.55 (31 endpoints)
     - -0.347 (fast)
     - 0
     - 0 (router)
     - 727,598

What each run was built from: s1 is the RTL of ca2a857 with the reach set to
12 by the flow; s2, p1, c1, c2 and r1 use the RTL of ca2a857 and the flow
scripts that were committed later in 7d643e4, with the outline sized from the
R = 12 area, a setting that was never committed; p2 and r2 are ``make final``
on 7d643e4. The layout picture, ``skc_layout.png``, is r2 (Metal3 to
TopMetal1), drawn by ``scripts/layout_picture.py``.

Records
=======

s1 and s2: choice of the keystone reach
---------------------------------------

The first synthesis of the whole block at the planned reach of 12 gave 45,277
cells, 42,657 without the buffers that ABC inserts (``REMOVE_ABC_BUFFERS``
takes those out again in the flow). The plan expected about 31,000 placed
cells. The four filter units take about two thirds of the cells: each 16 x 12
multiplier maps to about 1,300 IHP cells, and each lane's crossbar to about
3,800 at R = 12.

.. code-block:: text

   R = 12   45,277 cells   591,086 um2   4,110 flops
   R = 8    42,608 cells   560,299 um2   3,969 flops

R may be set anywhere from 8 to 16 and is chosen to come nearest 31,000 placed
cells, so R = 8 is used. The block still places at about 48,300 cells, 56%
above the plan's estimate and within the specification's ceiling of 62,000.
The latency drops from 20 to 18 cycles. The bench's case files are generated
for R = 8.

p1: first placement
-------------------

Placement met setup with ideal clocks, scan flops, the 23 clock gates, 5% OCV
and 0.26 ns uncertainty. The worst path was the read of row bank 5 into its
read register (+0.32 ns in p2), whose read register was placed near the row
select rather than beside the bank. The floorplan's trunk estimate gave
0.77 ns from the clock pin to the farthest kernel bank (six buf_16 about
380 um apart), well under the 2.7 ns that the plan allows before the tree.

.. code-block:: text

   Clock trunk: 2274 um to u_datapath/kernel\[2\].u_bank/u_sram, 6 x sg13g2_buf_16, 379 um apart on Metal5
   Clock trunk: stage 0.120 ns buffer and 0.008 ns wire, insertion 0.768 ns, limit 2.70 ns

c1 and r1: stock clock tree, route and first sign-off run
---------------------------------------------------------

The stock tree builder built one tree for the ten SRAM clock pins and the 23
clock gates and another for the ungated flops, then balanced them by adding
delay buffers. It overshot on the macro tree: 16 buffers (3.2 ns) sit ahead
of kernel bank 2's clock pin, which is clocked 1.6 ns after its registers.

.. code-block:: text

   3.115 ^ u_datapath/access_wdata[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   ...
   13.280 ^ u_datapath/kernel[2].u_bank/u_sram/A_CLK   (edge at 8.51)
   CLOCK insertion_max_ns 5.272 skew_ns 2.410

Global routing had no overflow (26% of the Metal2 to Metal5 resources used),
and detailed routing finished with no violations in 31 minutes. The
sign-off run on this database then showed what the late SRAM clocks cost:
the kernel bank read missed setup by 0.59 ns, and the SRAM address and data
pins missed hold by up to 0.48 ns at the fast corner, despite chains of up to
six delay cells the repair had already added.

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.59426 ns, kernel[2].u_bank/u_sram/A_DOUT[42] to kernel[2].u_bank/rdata[42]; 110 of 8466 endpoints miss
   hold/func/fast_1p32V_m40C: -0.47579 ns, u_keystone/phase[5] to kernel[2].u_bank/u_sram/A_ADDR[5]; 198 of 7912 endpoints miss
   output_hold/shift/slow_1p08V_125C: -1.7294 ns, u_reg_if.reg_rdata[14] to reg_rdata[14]

The insertion delay of 5.27 ns and the arrival spread of 2.41 ns are far
over the specification's 3.0 ns and 0.6 ns. Without the delay buffers the
ungated flops still see 2.4 ns: 0.6 ns in the clock mux, which drives two
tree roots at 0.66 ns slew, and ten levels of buf_16.

c2: tree without insertion-delay balancing
------------------------------------------

A trial on p1 with ``-no_insertion_delay`` removed the delay buffers, but the
gated branches then arrived 2.2 ns after the ungated flops (4.58 ns against
2.39 ns), and hold repair needed 1,932 delay cells. It was not taken.

The fix that follows from c1 and c2 is the plan's own structure, not a
builder setting: the hand-placed Metal5 trunk to tap points, one datapath gate
for each tap region with its tree below it, the SRAM clock pins taken off the
macro tree and hung on the register tree next to their read registers, and a
stronger clock mux. That is the next run.

p2: placement with the outline from the R = 8 synthesis
-------------------------------------------------------

``make place`` sizes the outline from the R = 8 area (526,758 um2 without
ABC buffers): core 1,972.3 x 1,232.3 um, die 2,012.6 x 1,277.6 um
(2.571 mm2), 53.0% starting utilization by netlist and 56.6% after scan
replacement. Setup is met with ideal clocks (worst +0.32 ns).

r2: the committed flow to GDS
-----------------------------

``make final`` took p2 through the same stock tree, routing and GDS. Global
routing again had no overflow (26.8% of the resources), and detailed routing
ended with no violations. The sign-off run covered logic, timing and layout
and wrote ``runs/signoff.csv``; the testbench and the decks were left out to
save time. Equivalence, crossings, structure, grid, IR drop (0.20%),
antennas, placement and routing passed. The misses are the same family as in
r1, with a new worst setup path on the register-port crossing bound:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.73023 ns, u_reg_if.hold_addr[0] to u_regs/rdata[23]; 31 of 8462 endpoints miss
   hold/func/fast_1p32V_m40C: -0.34725 ns, u_datapath/access_wdata[40] to kernel[3].u_bank/u_sram/A_DIN[40]
   CLOCK insertion_max_ns 4.935 skew_ns 2.020
   UTILIZATION floorplan_pct 56.57 final_pct 61.28

The crossing path is bounded at one core period from the holding registers to
the core's read-data multiplexer, which lies across the die from the front
end. It was not seen in r1, and its cause (placement of the read multiplexer
or a bound that the flow SDC does not repair) is not yet found.

c3 trials: the hand-placed trunk, step by step
-----------------------------------------------

Each trial took the placed database p2 through the tree step only (4
threads), with the clock scripts of 184b831 at the stage they had reached;
the figures are late slow-corner arrivals with placement parasitics, as
printed by ``flow/ihp/clock_balance.tcl`` or the clock report script.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Trial
     - What changed
     - Latest sink
     - Spread
   * - e2
     - Trunk with a buffer at each tap, gates cloned per region (4 x 2), one
       tap a region, builder with its own delay buffers (304 of them)
     - 4.183 ns
     - 0.411 ns
   * - e4
     - Builder without delay buffers, two taps a region (gates, registers),
       700 um trunk spans; own tap balancing, which overshot (a stage is
       0.128 ns, not the 0.08 ns assumed, and each pass raised the target)
     - 2.814 ns before balancing
     -
   * - e5
     - Balancing to a fixed target, corrected twice
     - 2.877 ns
     - 0.497 ns
   * - e6
     - 8 x 2 regions instead of 4 x 2
     - 3.030 ns before balancing
     -
   * - e7
     - Gates levelled below their taps before the taps
     - 2.942 ns
     - 0.327 ns
   * - e8
     - Gates cut into parts of at most 64 sinks
     - 2.869 ns
     - 0.255 ns
   * - e10
     - Parts of at most 32 sinks
     - 2.996 ns
     - 0.254 ns
   * - e9
     - Parts of 64; gate taps drive the gates straight; ``scan_clk`` gets its
       own buffer run to the register-port mux (it had been balanced 1.3 ns
       late against the register-port mux input by the builder)
     - 2.755 ns
     - 0.270 ns

e9 is what the committed flow does. Cutting the die finer (e6) or the gates
finer (e10) lengthened the trunk or the gate taps' trees more than it
shortened the trees below the gates.

Post-route hold ECO: tried on r2's routed database, not taken
-------------------------------------------------------------

A scripted ECO stage was written for the last hold misses: extract the
routed database, repair hold with delay cells only, legalize the new cells
with every old cell locked, strip the wires of the nets whose pins changed,
route them again incrementally and fill. Tried on r2's routed database (4
threads), the repair stopped short (RSZ-0064, 258 endpoints on a tree that
was still the stock one), and the detailed router then stopped on reading
back wires: first those that incremental global routing left on the changed
nets, then its own first run's jogs at off-grid macro and port pins
(DRT-1010). With those nets' wires removed too (2,707 nets), it read the
database but began with 315,634 violations, and the trial was stopped. The
stage was taken out of the flow; the route stage's own repair at global
route (setup, hold and electrical, with global-route parasitics) is the last
repair, and whatever it leaves is listed in ``signoff/pending``.

What was not run
----------------

No run has yet built the hand-placed trunk. The sky130 comparison ran against
r2's final netlist: both benches passed and all 25,088 workload beats were
equal, cycle for cycle (``runs/r2_compare_sky130.txt``). The decks ran on r1 only: LVS
passed, and six of the seven DRC decks finished clean while the seventh was
still running when the records were written (``runs/r1_signoff.txt``). That
seventh deck, extra4, finished afterwards, in 3,970 s, with 0 errors (read
from its log; the run's verdict had already been taken without it). The
testbench, gate-level simulation and mutants were not rerun on r2.
