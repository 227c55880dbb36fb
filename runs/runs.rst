====
Runs
====

Every figure below comes from the run named in its row, at the slow corner
(1.08 V, 125 C) unless the row says otherwise. Setup and hold are in ns, area
is standard-cell area in um2 without the macros (761,719 um2). The flow ran
with 8 threads throughout, except the c3 trials (4 threads, tree step only)
and the first ECO's trial on r4's routed database (6 threads).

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

   * - p3
     - Placement with scan port buffers and SRAM read buffers
     - 0.000
     - 0.000
     - (ideal clocks)
     -
     -
     - 647,362 (48,536 cells)
   * - c3
     - Hand-placed trunk, cloned gates, own balancing (``make cts`` on p3)
     - +0.08 (minimum period 8.43)
     - 0.000
     - 0.000 (163 hold buffers)
     -
     -
     -
   * - r3
     - ``make final`` on c3, whole sign-off run
     - -1.293
     - -10.4 (13 endpoints)
     - -0.064 (fast)
     - 0
     - 0 (router)
     - 710,902 (50,558 cells)
   * - c4
     - Gates fed through a built tree, enables repaired first, hold margin 0.1 ns (``make cts`` on p3)
     - +0.07 (minimum period 8.44)
     - 0.000
     - 0.000 (280 hold buffers)
     -
     -
     -
   * - r4
     - ``make final`` on c4, whole sign-off run
     - -0.371
     - -2.12 (9 endpoints)
     - -0.108 (fast)
     - 0
     - 0 (router)
     - 715,146 (50,760 cells)
   * - c5
     - Trunk rule and Metal4/Metal5 clock layers, fanout twins, setup margin 0.1 ns (``make cts`` on p3)
     - +0.14 (minimum period 8.37)
     - 0.000
     - 0.000 (282 hold buffers)
     -
     -
     -
   * - r5
     - Route of c5, then the first ECO (one session, detailed route three times), whole sign-off run
     - -0.079 (before the ECO: -0.032)
     - -0.08 (1 endpoint)
     - +0.027
     - 0
     - 0 (router); 9,744 minimum-area markers in sign-off's routing check
     -
   * - r6
     - ``make eco`` and ``make final`` with the flow of ef9d560 on c5's route (detailed route in ORFS's own step), then ``make signoff``
     - +0.143
     - 0.000
     - +0.0145 (fast)
     - 0
     - 0 (router, routing check, decks)
     - 716,637 (50,890 cells)
   * - p4
     - Placement with sign-off's corner capacitance and a buffer at every driven SRAM input (``make signoff`` on 82b034d, clean clone)
     - +0.175 (worst of both corners)
     - 0.000
     - -0.295 (ideal clocks)
     - 0
     -
     -
   * - c6
     - Tree of r6's flow on p4, corner capacitance (same run)
     - +0.137 (minimum period 8.38)
     - 0.000
     - +0.094 (327 hold buffers)
     -
     -
     -
   * - r7
     - Route, ECO and final on c6, then the whole sign-off, own checks and sky130 comparison (same run)
     - +0.231
     - 0.000
     - +0.0132 (fast, shift)
     - 0
     - 0 (router, routing check, decks)
     - 721,672 (51,433 cells)
   * - b1
     - Clean rebuild of e81226e (flow inputs of release 1.0) on another machine of the same kind, ``make signoff`` at 8 threads, empty build folder
     - -0.170
     - -0.170
     - +0.0142 (fast)
     - 0
     - 0 (router, routing check, decks)
     - 721,860
   * - d1, d2
     - Two builds of e81226e on this machine, ``make route`` at 8 threads from empty build folders
     - +0.142 (routed, before the ECO)
     - 0.000
     - +0.051 (routed, before the ECO)
     - 0
     - 0 (router)
     -
   * - r8a
     - ``make signoff`` of 4625497 in a clean clone at 8 threads: placed, tree, global route, routed before the ECO
     - -0.066, +0.062, +0.156, -0.113
     -
     - -0.421 (ideal clocks), +0.095, +0.101, +0.032
     - 0
     -
     -
   * - r8
     - r8a's clone moved to 73b5e52: ECO (two rounds), final and ``make signoff``
     - +0.209 (round 2 and sign-off)
     - 0.000
     - +0.0786 (fast)
     - 0
     - 0 (router, routing check); decks still running when recorded
     -
   * - r9
     - 4625497 at 4 threads, moved to 73b5e52 before its ECO: placed, tree, global route, routed before the ECO, ECO round 2
     - -0.066, +0.062, +0.154, +0.135, +0.212
     -
     - -0.421 (ideal clocks), +0.095, +0.100, +0.033, +0.068
     - 0
     -
     -

What each run was built from: s1 is the RTL of ca2a857 with the reach set to
12 by the flow; s2, p1, c1, c2 and r1 use the RTL of ca2a857 and the flow
scripts that were committed later in 7d643e4, with the outline sized from the
R = 12 area, a setting that was never committed; p2 and r2 are ``make final``
on 7d643e4; p3, c3 and r3 are ``make final`` on 184b831 (the flow files
of 021b455 build the same stages), and r3's sign-off is ``make signoff`` on
021b455; c4 and r4 are ``make final`` on 575b1dd, started from p3 in a build
folder of their own while r3's sign-off ran; c5 and r5 are ``make route``
and ``make final`` on 460818c, from p3; r6 reruns the eco and final stages
with the flow of ef9d560 on c5's route; p4, c6 and r7 are one ``make
signoff`` in a clean clone with an empty build folder (see r7 below). The
pictures ``skc_layout.png`` and ``skc_clock.png`` are r7, drawn from its
final database by ``make picture``; ``skc_units.png`` is r8's placed
database by unit, and ``trial_regions_units.png`` trial t4's global
placement, both drawn by ``scripts/unit_picture.py``. The trunk's layers (Metal5 and Metal4
lengths of each trunk net) were read from r5's and r6's routed wires by a
short OpenDB query that is not part of the repository.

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

p3, c3 and r3: the hand-placed trunk, routed
--------------------------------------------

p3 is placement with the eight chains, sixteen scan port buffers and 384
SRAM read buffers (one at each SRAM data output). c3 built the tree as in
trial e9. Routed, the clock report gave:

.. code-block:: text

   insertion max 2.622 ns at u_datapath/u_window/beats[8][22]$_DFF_P_/CLK
   insertion min 2.067 ns at u_regs/key_shift[102]$_DFF_PN0_/CLK
   arrival spread 0.555 ns, report_clock_skew 1.488 ns
   CLOCK PASS

Both clock targets were met, the register-port crossing miss of r2 was gone
(it came from hold delay cells that the stock tree's skew had put on the
read multiplexer), and the whole sign-off run (``runs/r3_signoff.txt``)
passed everything but slack and electrical, plus rows of
``signoff/pending`` under which nothing failed any more: the DRC decks were
clean (80 minutes), LVS, gate-level simulation, mutants, equivalence,
crossings and IR drop passed. The misses were new and came from the plan
itself: the gate taps drove up to 23 gates against the fanout limit of 8, the
cloned gates' shared enables reached 3.2 ns of slew, which cost -1.29 ns on
a gate enable, and three SRAM address pins missed hold by up to 0.064 ns at
the fast corner.

c4 and r4: gates on a built tree
--------------------------------

c4 changes three settings against c3: the gate taps get a tree of their own
(8 sinks a leaf), the clones' enables are repaired before the tree, and repair
keeps 20% from the slew and capacitance limits with a hold margin of 0.1 ns.
At the tree, the balanced sinks spread from 2.610 to 2.874 ns (0.264 ns);
280 hold cells went in and setup was met (minimum period 8.44 ns). Routed:

.. code-block:: text

   insertion max 2.791 ns at u_row_store/dout_q[3][26]$_DFF_P_/CLK
   insertion min 2.271 ns at u_regs/key_scale[127]$_DFF_PN0_/CLK
   arrival spread 0.520 ns, report_clock_skew 1.383 ns
   CLOCK PASS
   setup/func/slow_1p08V_125C: -0.37115 ns, kernel[0].u_bank/rdata[20] to spectral[0].u_mac/product[1][26]; 9 of 8517 endpoints miss
   hold/func/fast_1p32V_m40C: -0.10774 ns, access_wdata[42] to kernel[3].u_bank/u_sram/A_DIN[42]; 3 of 7969 endpoints miss

The gate enables and the fanout of the gate taps are clean. What is left is
in ``signoff/pending``: a kernel bank read register that drives 334 fF to the
multipliers across the channel (setup and capacitance), one SRAM data pin's
hold at the fast corner, the address slew behind the hold cells, the tree
builder's first buffer below five gates at a fanout of 16, and 8 ps of reset
removal in shift mode. The routed spread (0.52 ns) sits well above the
0.26 ns balanced at the tree, because the balance is taken on placement
parasitics; it is within the 0.6 ns limit with 80 ps to spare.

The whole sign-off run on r4 (``runs/r4_signoff.txt``, 88 minutes at 6
cores) passed 25 groups, among them the bench, gate-level simulation,
coverage (99.5% of lines, 98.7% of branches), mutants (86.7%, control 100%),
equivalence, LVS and the DRC decks (0 markers; density not checked), with
IR drop 0.11% and 34.9 mW on the workload at the typical corner. It failed
slack and electrical on the misses above, and drc and clocks only on rows
of the pending list of 575b1dd under which nothing failed any more; that
list was then rewritten, and a run of electrical, slack and clocks alone
with the new list gave OPEN (``runs/r4_signoff.txt``, last lines). The own
checks passed (``runs/r4_own_checks.txt``, utilization 60.77% routed) and
the sky130 netlist's 25,088 workload beats equalled r4's final netlist's
(``runs/r4_compare_sky130.txt``).

c5, r5 and r6: trunk on Metal5, post-route ECO
----------------------------------------------

c5 (``make cts`` on p3 with the flow of 460818c) adds three things to c4: the
trunk nets carry a rule of double width and spacing on Metal4 and Metal5, and
global routing holds every clock net above the leaves to those two layers;
any tree buffer over the fanout limit of 8 gets a twin on the same input
(five did, each at 16); and setup repair keeps 0.1 ns in hand. At the tree the
balanced sinks spread from 2.610 to 2.874 ns, with 282 hold cells, and the
minimum period was 8.37 ns. Routed (``make route``, 0 overflow, 0 router
violations), the spines ran east-west on Metal5, about 510 um a segment, and
north-south on Metal4, with short stubs on Metal2 and Metal3 at each buffer.
Sign-off on that routed database (``--only parasitics,slack,electrical,clocks``
and, separately, ``--only routing``) gave setup -0.032 ns on one clock-gate
enable, hold +0.013 ns, shift removal met, fanout met, clocks PASS and
routing PASS; left were 13 slew pins (SRAM address and data pins, three
multiplier D pins) and 4 capacitance pins (kernel bank 0's read registers).

The flow's own timing had read setup 0.36 ns better than sign-off's on r4.
The cause is in sign-off's SPEF headers: it extracts with the kit's nominal
rules and writes the slow corner with a capacitance unit of 1.12 pF and the
fast one with 0.88 pF. With the ECO stage's SPEF read that way, the flow's
figures on the routed c5 were -0.032 ns setup and +0.013 ns hold, the same as
sign-off's to the picosecond. The global-route and tree stages still estimate
at nominal capacitance.

r5 is the first ECO stage (460818c) on that route: repair against the
extracted parasitics (a delay cell from each reset pin to its synchronizer,
electrical repair, a buffer beside the four SRAM pins still over their slew
limit, setup repair at 0.05 ns and hold repair at 0.05 ns margin), new cells
legalized with every other cell locked, incremental global routing, every
signal wire taken off, and the detailed router run again in the same
session, then twice more after antenna repair. Sign-off on r5 (the whole run, but
it was ended by mistake after the RTL match group, together with a trial
ECO job that was being stopped; the decks did not run): setup -0.079 ns (1 endpoint, a kernel bank 0
read register: the repair had reached +0.114 ns, and the new detailed
routes moved the path by 0.19 ns), hold +0.027 ns, 6 slew pins on three
multiplier nets that repair_design had left (a gate with no stronger size
driving 380 um), 2 capacitance pins, and 9,744 minimum-area markers in the
routing check on Metal2 to Metal4 that the router's own final check had not
reported. The route before the ECO passed the same check, so the repeated
detailed routes in one session are the cause.

r6 changes the ECO in three ways: the session ends with the repaired
netlist, its global routes and no detailed wires (antennas repaired on the
global routes), and ORFS's own detailed route and filler steps run on it in
sessions of their own, as in the route stage; any pin still over a slew or
capacitance limit gets a buffer (beside an SRAM pin, or beside the driver
for the whole net), once per pin; and the margins are 0.2 ns for setup,
0.08 ns for hold and 20% for slew and capacitance, after the 0.19 ns that
r5's re-route moved a path. r6 is ``make signoff`` with the flow of ef9d560
on r5's routed database (the stages up to route unchanged): the ECO found setup -0.032 ns and hold +0.013 ns, put 8 electrical buffers
in (four beside SRAM pins), repaired setup at 10 endpoints and hold at 15,
and legalized 68 new or resized cells; ORFS's detailed route then ended with
0 violations. The whole sign-off run (``runs/r6_signoff.txt``, 10 cores,
about 75 minutes, the DRC group last at 4,463 s) passed 27 groups, among them
routing, the DRC decks (0 markers; density not checked), LVS, gate-level
simulation, mutants, IR drop (0.11% on VDD) and power (34.8 mW at the
typical corner):

.. code-block:: text

   setup +0.1428 ns, hold +0.0145 ns (fast corner), reset removal met
   slew: 1 pin over, kernel[1] A_DIN[35] 0.6013 ns (at most 0.5952)
   capacitance and fanout: met
   insertion max 2.799 ns, arrival spread 0.543 ns (own clock check)
   utilization 60.83% routed

Its verdict was FAIL on slack and electrical because the pending list it
ran with still held rows for the misses of r4; with the list rewritten, a run
of slack and electrical alone gave slack PASS and electrical OPEN on the one
slew pin, which the detailed route after the repair had taken 6 ps over its
limit. The own checks passed (``runs/r6_own_checks.txt``), and the sky130
netlist's 25,088 workload beats equalled r6's final netlist's, with all ten
bench runs passing on it (``runs/r6_compare_sky130.txt``). `make signoff`
exited 1, from the sign-off verdict.

r7: the closing run
-------------------

r7 is one ``make signoff`` with an empty build folder, in a clean clone, on
2026-12-23 from 15:39 to 19:48 UTC at 8 threads. The flow stages ran as
``make final`` on 433da14 (synthesis to final database, 15:39 to 17:42 UTC); the clone was then moved on to 82b034d, whose
changes after 433da14 touch the bench, the documents, the hand-off target and
the pending list but no input of a flow stage, and ``make signoff
SIGNOFF_CORES=8`` ran from there. It ran synthesis again (``design.json``
had a new bench run), got the same netlist to the byte, and found every later
stage's inputs unchanged, so the sign-off, the own checks and the comparison
judged the database that ``make final`` had built. The same database went
through ``signoff run --release`` beside it (``runs/r7_release.txt``).

Three changes to the flow came before it, each against a finding on r6.

SRAM input slew. In r6 a ``sg13g2_buf_1`` 289 um away drove kernel bank 1's
``A_DIN[35]``, and the ECO's detailed route took it 6 ps over the pin's
0.595 ns limit, after the ECO's repair had it inside. The ECO buffered only
pins that were already over their limit before the re-route, so any pin near
its limit could cross it afterwards. The class is fixed at placement
(``flow/ihp/sram_buffers.tcl``): every SRAM address, data and enable input
that logic drives gets its own ``sg13g2_buf_2`` at the pin, and the net from
that buffer to the pin is marked don't-touch. Repair then inserts its
buffers and hold delay cells ahead of that buffer, and the long wires end on
a standard-cell input, whose limit is 2.5 ns. In r7 all 500 such pins are
driven by their own ``sg13g2_buf_2`` on a net with no other load, 54 um from
the pin on average and 76 um at most (the macro halo is 40 um), so the
router can lengthen none of them by much, and the wire it routes again in
the ECO is the long one ahead of the buffer. The ten worst SRAM pin slews at
the slow corner, read by OpenSTA on each run's final database with
sign-off's slow SPEF (limit 0.5952 ns at every pin):

.. list-table::
   :header-rows: 1

   * - r6 pin
     - Slew
     - r7 pin
     - Slew
   * - kernel[1] ``A_DIN[35]``
     - 0.6013
     - kernel[3] ``A_MEN``
     - 0.1569
   * - kernel[0] ``A_DIN[26]``
     - 0.5628
     - kernel[3] ``A_DIN[25]``
     - 0.1354
   * - row bank 4 ``A_WEN``
     - 0.5546
     - kernel[2] ``A_DIN[25]``
     - 0.1341
   * - kernel[3] ``A_MEN``
     - 0.5462
     - kernel[3] ``A_ADDR[5]``
     - 0.1340
   * - kernel[2] ``A_ADDR[1]``
     - 0.5350
     - kernel[3] ``A_DIN[24]``
     - 0.1331
   * - kernel[1] ``A_DIN[6]``
     - 0.5179
     - kernel[2] ``A_DIN[17]``
     - 0.1274
   * - kernel[0] ``A_DIN[23]``
     - 0.5157
     - kernel[2] ``A_DIN[9]``
     - 0.1263
   * - kernel[1] ``A_ADDR[2]``
     - 0.5070
     - kernel[2] ``A_DIN[24]``
     - 0.1257
   * - kernel[1] ``A_DIN[38]``
     - 0.5064
     - kernel[3] ``A_DIN[17]``
     - 0.1236
   * - kernel[1] ``A_DIN[40]``
     - 0.5044
     - kernel[3] ``A_DIN[31]``
     - 0.1235

Estimate correlation. The platform's wire rules are nominal, while sign-off
extracts the slow corner at 1.12 and the fast corner at 0.88 times the
nominal capacitance. ``flow/ihp/parasitics.tcl`` now reads the platform's
rules once per corner with those factors, for every estimate from placement
on (ORFS's ``LAYER_PARASITICS_FILE``), and each stage prints its worst setup
and hold slack (``flow/ihp/stage_timing.tcl``). On r6's placed database the
slow setup estimate moved from +0.320 to -0.010 ns with the change alone.
Worst slack over both corners, in ns, at each stage of r7 and, for the route,
of r6's route c5:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup
     - Hold
   * - Placed (p4)
     - Placement estimate
     - +0.175
     - -0.295 (ideal clocks)
   * - Tree, after repair (c6)
     - Placement estimate
     - +0.137
     - +0.094
   * - Global route, after repair
     - Global-route estimate
     - +0.100 (c5, nominal: +0.130)
     - +0.100
   * - Routed, before the ECO
     - Extraction, corner capacitance
     - +0.124 (c5: -0.032)
     - +0.064 (c5: +0.013)
   * - Final, sign-off
     - Sign-off's extraction
     - +0.231 (r6: +0.143)
     - +0.0132 (r6: +0.0145)

The route now gains 24 ps on the global-route estimate where c5 lost
162 ps, so the repair before the route works on figures close to those it
is judged by. The ECO found no setup or hold miss and repaired to its margins of 0.2 and
0.08 ns (3 cells resized, 2 hold buffers), added 7 buffers in electrical
repair and 3 more beside drivers still over the slew limit (all on product
nets of one multiplier in ``spatial[0]``), and ORFS's detailed route ended
with 0 violations.

Pending list. r6 was judged against the previous commit's list. r7's
sign-off ran with the list of its own commit, which is empty: a probe of the
slack, electrical, parasitics and clocks groups on r7 before it showed the
slew row with nothing under it, and the row was taken out.

The whole sign-off (``runs/r7_signoff.txt``, 8 cores, 84 minutes, the DRC
group last at 4,946 s) gave SIGNOFF PASS with 29 groups passed, among them
routing, the DRC decks (0 markers; density not checked), LVS, gate-level
simulation, mutants (29 of 30), equivalence, IR drop and power. The release run gave
SIGNOFF PASS as well, with 30 groups passed (its DRC group leaves out the
kit's extra rules, which a release of over 10,000 cells does not run).

.. code-block:: text

   setup +0.2314 ns (func, slow), hold +0.0132 ns (shift, fast); func hold +0.090 ns (fast)
   slew, capacitance, fanout: 0 pins over at every corner and mode
   IR drop 0.107% (1.29 mV, VDD), 0.083% (VSS); power 35.0 mW (typical, workload)
   clock insertion max 2.882 ns, arrival spread 0.590 ns (own clock check, nominal extraction)
   clock insertion max 2.907 ns, arrival spread 0.571 ns (same script, sign-off's slow SPEF)
   utilization 56.57% at the floorplan, 61.03% routed; 51,433 placed cells

The own checks passed (``runs/r7_own_checks.txt``; the eight chains hold
554, 554, 554, 554, 554, 554, 553 and 92 flops), and the sky130 netlist's
25,088 workload beats equalled r7's final netlist's, with all eleven bench
runs passing on it (``runs/r7_compare_sky130.txt``). ``make signoff`` took
107 minutes and exited 0. The clock's arrival spread rose from 0.543 ns in r6
to 0.590 ns by the own check, 10 ps inside the limit; the check extracts the
routes at nominal capacitance, and with sign-off's slow SPEF the same script
reads 0.571 ns.

What stayed near a limit: the worst slew at the slow corner is a multiplier
product bit, ``u_datapath/spatial[0].u_mac/product[3][2]$_DFF_P_/D``, at
2.506 ns against 2.507 ns. The ECO's repair reaches such a net from a gate
that has no stronger size by a buffer beside the driver, and the detailed
route that follows can move it by a few ps, as it moved the SRAM pin in r6.
The hand-off views were built from r7's database by ``make handoff``, and
every view read back (``runs/r7_handoff.txt``).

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
stage was taken out of the flow then. The ECO stage of r5 and r6 above
avoids both faults: it takes every signal wire off and routes from the
guides, and (from r6) leaves the detailed route to ORFS's own step.

Release 1.0.1: a closure that holds on a rebuild
------------------------------------------------

**b1, the rebuild that failed.** A clean ``make signoff`` of e81226e at 8
threads on another machine of the same kind (15 cores) ran end to end in
1 h 51 min and gave SIGNOFF FAIL: setup -0.170 ns at the slow corner on one
endpoint, one capacitance and two slew pins over (``runs/b1_signoff.txt``).
The own checks passed, with the clock's arrival spread at 0.599 ns against
0.6, and so did the sky130 comparison. The failing path starts at kernel
bank 0's read register ``rdata[13]`` at (663, 809) um, whose net reaches
both the lane 0 spectral multiplier, placed mostly west of the bank, and
the register port's readback mux at (1151, 457) um: one buffer, 311.6 fF
and 1.96 ns of slew across 1,000 um. The slew pins are product bits of the
lane 0 spatial filter, which the placer had wrapped round the east kernel
island (its cells from y = 397 to 820 um around an island at y = 516 to
761 um), so that an ``xor2_1`` south of the island drives a register north
of it. The ECO had judged these nets without parasitics (EST-0027 before
each repair) and then routed the whole block again without checking it.

**d1 and d2, where builds diverge.** Two builds of e81226e on this machine,
both at 8 threads from empty build folders, gave the same ORFS stage
databases to the byte at every stage up to the routed and filled one
(``5_3_fillcell``). Against b1, the stages up to ``3_5_place_dp`` are
equal too, and the first to differ is the clock tree (``4_1_cts``), with
the same worst slack to the picosecond (+0.136 and +0.094 ns). Global route
then reads +0.095 ns here and +0.049 ns in b1. So builds on one machine
repeat exactly at a fixed thread count, and builds on two machines of the
same kind differ from the clock tree on. What in the tree step depends on
the machine was not found. The hashes are the first 20 characters of the
sha1 of each ``.odb``, as ORFS prints them:

.. list-table::
   :header-rows: 1
   :widths: 26 24 24 26

   * - Stage
     - b1 (other machine)
     - d1
     - d2
   * - ``1_synth`` to ``2_floorplan``
     - eb626b1f59 ... c40483ec3e
     - same
     - same
   * - ``3_3_place_gp``
     - 6282fced34ad2f24c41b
     - 6282fced34ad2f24c41b
     - 6282fced34ad2f24c41b
   * - ``3_5_place_dp``
     - edc6a4898a963ce7483a
     - edc6a4898a963ce7483a
     - edc6a4898a963ce7483a
   * - ``4_1_cts``
     - 56a0485295aaa18631b4
     - 5ea7988a93f768192fce
     - 5ea7988a93f768192fce
   * - ``5_1_grt``
     - cc36d94f2b770c5d0309
     - d937305a3338ffd903c5
     - d937305a3338ffd903c5
   * - ``5_2_route``
     - 42b2794277709f9b7443
     - b4a54602a42a5ffda3df
     - b4a54602a42a5ffda3df
   * - ``5_3_fillcell``
     - 5be744979f93727de4b9
     - 563a32dae16d31dfd849
     - 563a32dae16d31dfd849

**Readback copy.** Each kernel bank now has a second read register
(``skc_kernel_copy``, 48 flops a bank, kept as its own module in both
syntheses so that merging equal registers can't fold it back), loaded from
the SRAM output like the first. The register port reads the copy, so the
operand registers drive their multipliers only. The bench's readback tests
read the copy: with one of its bits inverted, ``+test=regs`` and
``+test=gaps`` fail.

**Placement by data flow: five trials, not taken.** Each lane's spectral
and spatial filter was held by a placement region in front of its own kernel
bank's pin edge during global placement, with the bank's read registers
(and, in t2 to t5, the lane's crossbar), and the regions were removed before
repair. On d1's netlist, 4 threads:

- t1, four regions with 60 um past each bank end, timing-driven: placed,
  with every filter in front of its pins, but the crossbars, window,
  register file and both evaluators pushed to the die's corners (a crossbar
  from x = 72 to 1,944 um), since global placement keeps other cells out of
  a region's rows.
- t2, regions sized for the crossbars with a 60 um channel between them
  for the window, timing-driven: the placer's rebuffering stopped with
  RSZ-2008 on the ``scan_en`` net, which reaches every region.
- t3, t2 without timing-driven placement: placed, with the keystone
  evaluator and the register file in three pieces each.
- t4, t2 with ``scan_en`` held during global placement: placed and the
  filters where they belong (``runs/trial_regions_units.png``), but the
  keystone evaluator in three pieces (north-east, south-east and south-west
  corners). Its 32-bit accumulators read -0.794 ns after placement and
  -0.985 ns after the tree, and repair could not mend them; every failing
  endpoint was in the keystone evaluator.
- t5, t4 with a fifth region for the keystone evaluator east of the north
  row banks: RSZ-2008 again, on a keystone net, also with every net across
  a region's edge held; without timing-driven placement the placer diverged
  (GPL-0307), and at a density of 0.66 it placed with -2.009 ns, the smile
  and keystone accumulators failing.

The release keeps the placement of release 1.0, and the placement item
stays open (README, Open). The nets that b1 failed on are the ones the
readback copy and the ECO below address.

**ECO rounds.** The ECO stage now runs up to four rounds. Each extracts the
routes at sign-off's corner capacitance and checks setup (at least
+0.05 ns), hold (+0.02 ns), slew and capacitance (5% of the limit to spare)
and fanout (at its limit). Repair reads the extracted parasitics for every
routed net and estimates each net it makes or changes from its incremental
global route, so no repair runs on a net without parasitics:
``scripts/check_eco_log.sh`` fails the stage on an EST-0027 line, and its
self-test shows it failing on one. The stage fails if misses remain after
the last round. Tried on d1's routed database, round 1 read +0.142 and
+0.051 ns with the spatial product-bit slews 29% over; ``repair_design``,
which now sees the wires, mended every slew and capacitance pin itself, and
the hand-placed electrical buffers of release 1.0 were not needed. 176 nets
changed.

Routing again only the changed nets was tried on that database, keeping the
other 51,342 nets' wires. ORFS's detailed route step first stopped with 55
DRT-1010 errors (non-orthogonal wires read back): 53 at SRAM pin edges,
whose bit pitch of 11.24 um leaves the pins off the 0.48 um track grid, and
2 at north-edge ports. With the 2,365 nets at macro pins and ports routed
again as well, it read the database but began with 315,830 violations
(shorts and minimum area against the kept wires) and still had 313,807
after three iterations, when the trial was stopped. The pins' position is
the SRAM's own, so the cause can't be removed in this flow, and each round
routes the whole block again from the guides, as release 1.0 did, and is
then checked.

**Clock estimate.** The platform's clock wire rule (2.5 ohm/um) stands for
the signal layers, but the trunk and the tree above the leaves route on
Metal4 and Metal5. On d1's tree the estimate read an arrival spread of
0.311 ns (insertion 3.024 ns) where the routed tree read 0.596 ns
(2.885 ns). With Metal5's rules the estimate reads 0.630 ns (2.831 ns), and
with Metal4's 0.510 ns (2.965 ns). Clock nets are now estimated with
Metal5's rules in every stage, so the tree is balanced and repaired against
latencies near the routed ones. The own clock check now runs at the slow and
the fast corner on sign-off's SPEF.

**r8a, r8 and r9, release 1.0.1.** Commit 4625497 was built in two clean
clones with empty build folders, one ``make signoff`` each: r8a at 8 threads
and r9 at 4. Both builds were equal to the byte up to detailed placement
(``3_5_place_dp`` 420dce551fd167ce0f98) and differ from the clock tree on
(``4_1_cts`` 496dd1fe40cbd36bffb1 in r8a, 3a876519378220b338a0 in r9), so
the thread count perturbs the same step that differs between machines.
With the readback copy and the Metal5 clock estimate, global route read
+0.156 and +0.101 ns in r8a (+0.095 and +0.100 ns in d1). r8a's routed
database read -0.113 ns setup and +0.032 ns hold before the ECO, with slews
of the lane 0 spatial filter's product bits up to 14% over. Round 1
repaired them with wires on every net (repair's own figures: setup +0.210,
hold +0.082 ns; 15 repair buffers, 6 hold buffers, 195 nets changed) and
routed the block again, and round 2 found +0.209 and +0.078 ns and nothing
over a limit: the estimate of round 1 came within 4 ps of the route.

Sign-off of r8a passed electrical (19 of 19 items, where b1 failed four)
but failed hold by 8.1 ps at the fast corner in mode shift, on four
register-port inputs (``reg_addr[15]`` to ``u_reg_if.hold_addr[15]``; r7
had passed the same paths by 13.2 ps, ``runs/r8a_signoff.txt``). Sign-off
times those inputs in shift mode against the core tree with a minimum input
delay of 0, while the holding registers hang on the register-port tree,
later under ``scan_clk``. The flow's constraints do not time that case, so
no stage repaired it. 73b5e52 puts a delay cell at each register-port data
input in the ECO's first round, as at the resets; the register port's setup
has over 11 ns to spare. r8 is r8a's clone moved to 73b5e52, which changes
only ``flow/ihp/eco.tcl``, so ``make signoff`` kept every stage up to the
route and ran the ECO and everything after it again.

r8's ECO took two rounds again: round 1 put the 49 register-port delay
cells in beside the repairs (342 nets changed), and round 2 read +0.209 ns
setup and +0.079 ns hold on the re-routed block and nothing near a limit.
Sign-off then read the same figures: +0.209 ns setup (functional, slow) and
+0.0786 ns hold (fast), with every timing, electrical, routing, antenna, IR,
LVS, gate-level and mutant group passing (``runs/r8_signoff.txt``). The DRC
decks, the own checks and the sky130 comparison of ``make signoff`` were
still running when this record was written. The own clock check, run by
hand on r8's database with sign-off's SPEF, read an insertion of 2.538 ns
and an arrival spread of 0.248 ns at the slow corner, and 1.107 and
0.108 ns at the fast one (``runs/r8_own_checks.txt``); d1's routed tree read
2.910 and 0.577 ns on sign-off's slow SPEF, so the Metal5 estimate took the
spread from 10 ps of margin to 350 ps. ``make handoff`` on r8 built every
view and read each back, but its model check failed on one arc:
``reg_ack``'s latest clock-to-output at the slow corner is 1.249 ns in the
model and 1.275 ns in the block without OCV (``runs/r8_handoff.txt``). The
release run on r8's database (``signoff run --release``, 3 cores, beside the
sign-off) passed 29 groups, the DRC decks of a release among them, and
failed only ``record``: it compares the figures with ``runs/signoff.csv``,
which still held r7's because r8's own recorded run had not finished
(``runs/r8_release.txt``). It has to run again once r8's figures are
recorded. r9, at 4 threads, read
+0.135 and +0.033 ns before its ECO and +0.212 and +0.068 ns in round 2
(clean), and its ``make signoff`` was in the sign-off run when this record
was written.

Placement spread of each filter (5th, 50th and 95th percentile of the
cells' centres, um), before (d1) and after (r8); the whole tables are
``runs/d1_units.txt`` and ``runs/r8_units.txt``, written by
``scripts/unit_picture.py``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Filter
     - d1 x
     - d1 y
     - r8 x
     - r8 y
   * - lane 0 spectral
     - 61, 248, 616
     - 633, 818, 902
     - 69, 221, 444
     - 607, 818, 958
   * - lane 1 spectral
     - 81, 336, 636
     - 293, 387, 478
     - 106, 376, 702
     - 289, 387, 508
   * - lane 0 spatial
     - 747, 1649, 1965
     - 399, 459, 822
     - 1108, 1790, 1970
     - 372, 456, 841
   * - lane 1 spatial
     - 1392, 1743, 1945
     - 112, 259, 361
     - 1548, 1742, 1931
     - 62, 236, 353

The placement is release 1.0's, so the spread is as before: the lane 0
spectral filter lies west of its bank (which starts at x = 492 um), and the
lane 0 spatial filter reaches from south of the east island to north of it.
In trial t4 the four filters lay at x = 467 to 1,049 um (spectral) and
1,197 to 1,888 um (spatial), each in front of its own bank's pins.

Ten worst slews and capacitances at the slow corner, on sign-off's slow
SPEF and the functional constraints, before (d1's routed database, the flow
of release 1.0 before its ECO) and after (r8's final database); read with a
short OpenSTA query that is not part of the repository. The slew limit is
2.507 ns at every pin listed; the capacitance limits follow the cell.

.. list-table::
   :header-rows: 1
   :widths: 38 12 38 12

   * - Slew, d1
     - ns
     - Slew, r8
     - ns
   * - ``u_datapath/spatial[0].u_mac/product[3][4]$_DFF_P_/D``
     - 3.240
     - ``u_datapath/spatial[0].u_crossbar/taps[43]$_DFF_P_/D``
     - 1.909
   * - ``u_datapath/spatial[0].u_mac/_10864_/Y``
     - 3.236
     - ``u_datapath/spatial[0].u_crossbar/_4042_/Y``
     - 1.905
   * - ``u_datapath/spatial[0].u_mac/product[3][2]$_DFF_P_/D``
     - 3.179
     - ``u_datapath/spatial[0].u_mac/product[1][3]$_DFF_P_/D``
     - 1.866
   * - ``u_datapath/spatial[0].u_mac/_10894_/X``
     - 3.174
     - ``u_datapath/spatial[0].u_mac/_10928_/Y``
     - 1.865
   * - ``u_datapath/spatial[0].u_mac/product[3][3]$_DFF_P_/D``
     - 2.881
     - ``u_datapath/spatial[0].u_crossbar/taps[47]$_DFF_P_/D``
     - 1.807
   * - ``u_datapath/spatial[0].u_mac/_10867_/Y``
     - 2.875
     - ``u_datapath/spatial[0].u_crossbar/_5090_/Y``
     - 1.804
   * - ``u_datapath/spatial[0].u_mac/product[3][5]$_DFF_P_/D``
     - 2.841
     - ``u_regs/place13156/A``
     - 1.785
   * - ``u_datapath/spatial[0].u_mac/_10868_/Y``
     - 2.837
     - ``u_regs/place13154/A``
     - 1.785
   * - ``u_datapath/spatial[0].u_mac/product[3][6]$_DFF_P_/D``
     - 2.668
     - ``u_regs/_2037_/B2``
     - 1.785
   * - ``u_datapath/spatial[0].u_mac/_10863_/Y``
     - 2.664
     - ``u_regs/place13149/A``
     - 1.785

.. list-table::
   :header-rows: 1
   :widths: 38 12 38 12

   * - Capacitance, d1
     - fF
     - Capacitance, r8
     - fF
   * - ``scan_in_5_buffer/X`` (sg13g2_buf_2)
     - 474.5
     - ``fanout16536/X`` (sg13g2_buf_2)
     - 408.9
   * - ``scan_in_6_buffer/X`` (sg13g2_buf_2)
     - 345.5
     - ``wire12832/X`` (sg13g2_buf_8)
     - 348.8
   * - ``u_datapath/place16423/X`` (sg13g2_buf_4)
     - 341.0
     - ``u_row_store/_3571_/Y`` (sg13g2_inv_2)
     - 329.1
   * - ``scan_in_4_buffer/X`` (sg13g2_buf_2)
     - 314.3
     - ``u_datapath_kernel_2__u_bank_u_sram_A_DOUT_38_buffer/X`` (sg13g2_buf_2)
     - 323.0
   * - ``wire8438/X`` (sg13g2_buf_8)
     - 298.3
     - ``u_datapath_kernel_2__u_bank_u_sram_A_DOUT_42_buffer/X`` (sg13g2_buf_2)
     - 315.7
   * - ``u_datapath/kernel[0].u_bank/rdata[18]$_DFF_P_/Q`` (sg13g2_sdfrbpq_1)
     - 295.4
     - ``wire16442/X`` (sg13g2_buf_8)
     - 302.8
   * - ``u_datapath/place16557/X`` (sg13g2_buf_2)
     - 276.4
     - ``u_row_store/_3769_/Y`` (sg13g2_inv_2)
     - 297.4
   * - ``u_datapath/kernel[0].u_bank/rdata[19]$_DFF_P_/Q`` (sg13g2_sdfrbpq_2)
     - 275.7
     - ``u_regs/g_stage[9].value[6]$_DFF_PN0_/Q`` (sg13g2_sdfrbpq_2)
     - 282.2
   * - ``wire17278/X`` (sg13g2_buf_8)
     - 274.3
     - ``u_row_store_g_bank_5__u_sram_A_DOUT_12_buffer/X`` (sg13g2_buf_4)
     - 275.3
   * - ``wire17272/X`` (sg13g2_buf_8)
     - 272.6
     - ``u_row_store_g_bank_5__u_sram_A_DOUT_6_buffer/X`` (sg13g2_buf_4)
     - 274.5

What was not run
----------------

r7 is the only run of the current flow, and it ran everything: the flow
from an empty build folder, the whole sign-off, the release run, the own
checks, the sky130 comparison and ``make handoff``. Not run on r7: the
decks' density rules (sign-off does not run them; fill is left to the chip),
a dynamic IR-drop analysis, and any timing of the hand-off views at a chip
level. r6 also had the whole sign-off, own checks and comparison. r5's
sign-off was ended after its RTL match group (no DRC decks, and no own
checks or comparison on r5). The trials of the ECO on r4's routed database
(the first version, in a folder of its own) were judged by ``signoff run
--only parasitics,slack,electrical,clocks`` only.

r3's whole sign-off ran through ``make signoff`` (80 minutes at 8 cores),
followed by the own checks (all PASS, clock 2.622 and 0.555 ns,
utilization 60.59% routed) and the sky130 comparison against r3's final
netlist (COMPARE PASS, 25,088 of 25,088 beats identical, every bench run
passing on the sky130 netlist). The figures r3 wrote to ``runs/signoff.csv``
were replaced by r4's. r4's sign-off is the command run by hand on r4's
build folder (``-D results=...``, 6 cores, ``--record``), since ``make
signoff`` was busy with r3 at the time; its own checks and comparison ran
on ``build/skc`` once r4's results were copied there, where ``make final``
then found every stage's inputs unchanged. Earlier: the decks ran on r1 and
r3; r2's sign-off left out the bench, gate-level simulation, mutants and the
decks. r1's seventh deck, extra4, still running when r1 was recorded,
finished afterwards in 3,970 s with 0 errors (read from its log; the run's
verdict had been taken without it).
