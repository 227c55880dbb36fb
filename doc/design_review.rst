============================
Kettering-SKC design review
============================

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it in
ordinary operation, at limits, errors and mode changes, and against the
budgets, and reported only faults they could show with a failing case. The
plan was fixed for each finding. Bench runs are named by their ``+test``
argument.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Output row 253 was self-timed after row 252. With 588 idle cycles between input rows it read input row 255 before it had been written, so every word came from the old row in that bank (249 on IHP, 250 on sky130), and the IHP bank saw a read and a write in one cycle.
     - High
     - Row b starts on the capture of the last beat of input row b+2. Only rows 254 and 255 are self-timed.
     - ``+test=gaps`` (at least 512 idle cycles before row 255 over a whole frame), and the sky130 netlist against IHP
   * - R2
     - Staging was copied to the active set at the input sof, while rows 253 to 255 of the previous frame were still being output. Those rows used the next frame's smile, and the keystone restarted three bands early.
     - High
     - The copy and the keystone restart take place at the start of output row 0 of the new frame.
     - ``+test=frames``
   * - R3
     - A sof during a 16-write coefficient update (about 400 core cycles) ran a frame with the new even smile and the old odd smile.
     - Medium
     - CTRL.COMMIT copies the whole set at the first frame after it is set. A staging write in the copy cycle lands after the copy.
     - ``+test=frames``
   * - R4
     - The datapath clock gate followed the read schedule. With line gaps the last 19 beats of a row waited for the next row, so a row spanned about 1,100 cycles, and IDLE could rise with the tail of row 255 still in the pipeline.
     - Medium
     - Each gate stays enabled while a read is active or any stage it feeds holds valid data. IDLE rises only after the last output beat.
     - ``+test=gaps`` (``row_cycles`` at most 520, drain before IDLE, kernel access right after IDLE)
   * - R5
     - Ring slots were taken from the band index modulo 30. Because 256 is a multiple of neither 5 nor 6, the next frame's row 0 landed on the slot of row 252 (IHP) or row 255 (sky130) while the flush still needed it.
     - Medium
     - A free-running count of accepted rows modulo 30 gives the ring number, and the sequencer keeps each frame's row 0 ring number.
     - ``+test=frames`` (three or more frames back to back) on both netlists
   * - R6
     - ``reg_rst_n`` asserted after the core had caught a request cleared the holding registers, so the core performed the access with changing address and data, possibly a write-one-to-clear of STATUS.
     - High
     - The holding registers have no reset. A request the core has seen completes intact and only its acknowledge is lost. The reset has a specified minimum length.
     - ``+test=reg_reset``, ``+test=resets``
   * - R7
     - A core reset during completion let ``reg_ack`` rise with cleared read data while the core was in reset, or replayed a write after a short reset and set ENABLE again.
     - High
     - The front end withdraws an unacknowledged request during a core reset and issues it again afterwards, and the core starts an access only after seeing the request low. The access is performed once, after the reset. The clearing of the completion path first chosen here was later replaced (S1).
     - ``+test=core_reset``, ``+test=resets``
   * - R8
     - A sof that cut row 100 short made the new row 0 overwrite the slot of row 95, which output row 97 was still reading. On IHP that is a collision in a single-port bank, on sky130 wrong data.
     - High
     - The new frame's row 0 reuses the cut row's slot. The output row in progress finishes and the rest of the old frame is dropped.
     - ``+test=errors`` on both netlists
   * - R9
     - Three row banks and one kernel bank in each edge strip made 1,846 um of macros in a 1,998 um core. With 40 um channels 31 um were left for the clock corridor, and with 80 um between halos the strip was 89 um wider than the core.
     - High
     - The edge strips hold only row banks. The kernel banks form two back-to-back islands on the channel centre line, with a corridor east of the spatial island.
     - Width check in the design specification, repeated from the first synthesis, and the floorplan check script in CI
   * - R10
     - Clock insertion from the southwest corner to the far kernel bank came to 2.8 to 3.4 ns with 200 um buffer spans, the clock mux and a single gate for the whole die, against the 3.0 ns limit.
     - Medium
     - A hand-placed Metal5 trunk with ``sg13g2_buf_16`` about every 400 um to tap points, one datapath gate per tap region, insertion checked at the floorplan with 0.3 ns of margin.
     - Trunk estimate at the floorplan stage, then the clock report script (insertion and skew at the slow corner)
   * - R11
     - Clocking the SRAMs early to cover their 1.1 ns input hold needed 0.75 ns of advance, more than the 0.6 ns skew limit.
     - Medium
     - SRAM clock pins stay balanced, and hold is met with one or two delay cells on each SRAM input pin (500 to 1,000 cells counted in the area).
     - Sign-off hold at the slow and fast corners, and skew from the clock report script

Where R10 and R11 stand after run r6 (``runs/runs.rst``): the trunk is
built on Metal5 (east-west) and Metal4 (north-south) with a rule of double
width and spacing (``doc/plan.rst``, Clock tree, As built), and the clock
report script gives 2.799 ns of insertion and 0.543 ns of arrival spread
at the slow corner, within 3.0 and 0.6 ns. The SRAM clock pins hang on their
region's register tree, hold repair put delay cells on the SRAM inputs, and
sign-off's hold is met at every corner (worst +0.0145 ns). The trunk buffers
stand up to 700 um apart, not about 400 um, and the gates are cloned per
region and per part of at most 64 sinks, not one per region (the reasons
are in the plan's As built section).

Four more failing cases were found later by working the plan's reset and error
rules through step by step, the fourth down to the flops' setup windows. The
design was fixed for each.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset arriving after the register port had acknowledged a read cleared the read data that the master was still sampling. It also cleared the completion synchronizer asynchronously, so ``reg_ack`` could fall before ``reg_req`` did, or an acknowledged access could be issued a second time.
     - High
     - A core reset never clears the front end's read data or its completion synchronizer. The core holds read data in registers without reset, ``rst_n`` reaches the ``reg_clk`` domain through a synchronizer (since S4 on both edges), and only unacknowledged accesses are issued again.
     - ``+test=core_reset``
   * - S2
     - After a core reset, software still believed the kernel banks loaded although their contents could be corrupt. A reset during a half-1 kernel write could also commit a word whose lower taps came from the cleared staging register.
     - High
     - Any core reset invalidates all kernel banks and the staged half word, and software reloads all banks before setting ENABLE. The testbench reloads the kernels after each core reset.
     - ``+test=core_reset``, ``+test=resets``
   * - S3
     - A protocol error in the next frame, arriving while a fully received frame was still flushing, dropped the flush, so that frame lost its last rows.
     - Medium
     - An error drops only the input frame in which it occurs. A frame whose 256 rows were all accepted always completes its flush.
     - ``+test=errors``
   * - S4
     - A lone ``rst_n`` asserted a few tens of picoseconds before the ``reg_clk`` edge that acknowledges a read cleared the front end's request level asynchronously, so the acknowledge decision changed inside the setup window of ``reg_ack`` and the 32 ``reg_rdata`` flops, which only ``reg_rst_n`` clears. They could resolve apart: an acknowledge with some data bits 0, data without an acknowledge, or a metastable ``reg_ack``. Zero-delay simulation cannot show it.
     - High
     - ``rst_n`` reaches the front end through a two-flop synchronizer, and the request level is cleared at ``reg_clk`` edges while it is low, so every front-end flop changes only at a ``reg_clk`` edge or through ``reg_rst_n``. An acknowledge can therefore still come at the first or second ``reg_clk`` edge of a core reset, with the whole value read before it. The core's read data now loads only under READY and KERNEL flops of its own, which the reset can only clear, so a reset in HELD cannot reload it. A Yosys query of the flattened RTL that lists each register whose next state or enable reads a register of another asynchronous reset in the same clock finds, after the fix, no such path between reset registers (before it, the request level into ``reg_ack``, ``reg_rdata`` and ``taken``). Into registers without reset it finds two kinds. The front end's ``taken`` feeds the holding registers' load, which a ``reg_rst_n`` can only turn on while ``reg_req`` still holds the request they already hold. The core reset's registers feed the datapath, row store, kernel access and read data registers, whose contents the specification gives as undefined after a core reset, apart from the read data above. Left open by reasoning: if ``rst_n`` falls within the hold window of the core edge that raises the completion level, a runt on that level could be seen ahead of the reset by the front end's two synchronizers and acknowledge a read loaded at that edge.
     - ``+test=core_reset`` (``rst_n`` at eleven points from 1 to 80 ns before the acknowledge edge of a read; the RTL before the fix fails it at each of the eight points under 50 ns), ``+test=resets``

The routed runs up to r6, and the clean rebuild b1 of release 1.0, were reviewed in the same way. Each finding below
has the test or run that covers it. The move of the spectral island after
release 1.0.1 (I11) was reviewed in the same way while its build ran. That
review found no physical fault in it. It found the plan's figures for the
shares of the channel width up to 1 um off the script's and its placement
diagram out of date, and the plan's text was corrected.
Row I12 is a fault in the sky130 wrappers that passed every CI step.

.. list-table:: Findings on the implementation
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Four mutants survived the bench: bit 2 of the frame drain count (10), the clock mux's ``clk1`` input stuck at 0 (12), the scan-mode reset bypass (16) and bit 27 of the keystone stride stuck at 0 (30). No run clocked the core from ``scan_clk`` or used a keystone scale that sets the stride's top bits.
     - Medium
     - Bench run ``+test=scan`` on ``scan_clk`` with the resets released in scan mode, and a mirrored keystone set (scale -1.0) in ``+test=clamps``. Mutant 10 is equivalent: from its load value of 17 it reaches 1 in the same cycle as the correct count and never again before a reload, so it stays listed as a survivor.
     - Sign-off mutants group, 29 of 30 caught
   * - I2
     - The tree and global-route stages estimated wires at nominal capacitance, while sign-off reads the slow corner at 1.12 times that, so repair before the route worked on figures about 0.3 ns too kind.
     - Medium
     - Every estimate from placement on reads the platform's wire rules per corner with sign-off's capacitance (``flow/ihp/parasitics.tcl``), and each stage prints its worst setup and hold.
     - Run r7, the stage-by-stage table in ``runs/runs.rst``
   * - I3
     - The clock check read a skew of 0.52 to 0.56 ns while ``report_clock_skew`` printed 1.38 to 1.49 ns on the same databases.
     - Low
     - ``report_clock_skew``'s pair is a register and the clock pin of a clock gate its output enables, which lies above the gate's own tree. The limit applies to the arrival spread of the clock's register and SRAM pins.
     - ``doc/checks.rst``, Skew figures; the clock check prints the pair
   * - I4
     - The layout picture showed mostly TopMetal1 straps, so macros, cells and the clock trunk could not be seen.
     - Low
     - Pictures drawn from the database: macros named, cells, trunk, and the tap regions in a second picture.
     - ``make picture``
   * - I5
     - Run r6 was judged against the pending list of the run before it, so its verdict was FAIL for misses it had fixed.
     - Low
     - The closing run uses the pending list of its own commit, with no row under which nothing fails.
     - Run r7's sign-off
   * - I6
     - A hold delay cell or weak buffer far from an SRAM drove the long wire into the macro pin, whose slew limit is 0.595 ns, and the last detailed route took kernel bank 1's ``A_DIN[35]`` 6 ps over it (r6).
     - Medium
     - A buffer at every SRAM address, data and enable pin that logic drives, with a don't-touch net to the pin, so that long wires end on a standard-cell input (``flow/ihp/sram_buffers.tcl``).
     - Run r7, the ten worst SRAM pin slews in ``runs/runs.rst``
   * - I7
     - The clean rebuild of release 1.0 (run b1) failed setup by 0.170 ns on a kernel read register whose one net fed the lane 0 spectral multiplier, placed west of its bank, and the register port's readback mux in the middle of the die (311.6 fF). The lane 0 spatial filter lay round the east kernel island, and two of its product bits broke the slew limit across it.
     - High
     - Each kernel bank has a copy beside it, for the register port, of the 24-bit half word that a register read returns (a0d809d; 48 bits a bank in 4625497, which broke the own utilization ceiling), so the operand registers drive their multipliers only. Placement regions in front of each bank's pins were tried five ways (t1 to t5) and not taken: with the filters held there, the keystone evaluator split and missed setup by up to 0.985 ns, and the placer stopped (RSZ-2008, GPL-0307) when it got a region too. The placement by data flow stays open.
     - Runs r8, r9, r11 and r12; the trials in ``runs/runs.rst``, Release 1.0.1
   * - I8
     - The ECO repaired with no parasitics on the nets it made (EST-0027 before each repair), so a buffer was judged without its wire.
     - High
     - Repair reads the extracted parasitics for routed nets and estimates new or changed nets from their incremental global routes. ``scripts/check_eco_log.sh`` fails the stage on an EST-0027 line.
     - Runs r8 and r9 (ECO logs); the script's self-test
   * - I9
     - After its repair the ECO routed the block again and no step checked that route, which sign-off then failed.
     - High
     - The ECO runs in rounds: each round extracts the routes at sign-off's corners and checks setup, hold, slew, capacitance and fanout against acceptance margins, and the stage fails on a miss after the fourth. Since c8a722e the round extracts in a session of its own and routes again only the changed nets (the earlier failure to converge came from extracting in the routing session), and a net that antenna diodes take over its fanout limit is buffered. Since f21550e each round also counts an open route as a miss (a driver that OpenSTA finds partially unannotated once the round's SPEF is read) and routes that net again: the partial route had left the scan clock trunk open in r11 and r12 and three core clock trunk nets in trial e2, with empty violation reports. Since 5b8caca a round that finds an open route also routes every net with a non-default rule again, since the trunks, routed one at a time among the others' wires, broke again in the next round (r14); the stage runs up to five rounds.
     - Runs r8, r9 and r10 (full re-route each round); trials e1 and e2 (partial route, on r8's and r10's databases; e2 ran the buffering after antenna diodes); r11 and r12 (the open trunk found and routed again in round 2); trial e3 and runs r15 and r16 (every non-default-rule net routed again in round 2, no open in round 3)
   * - I10
     - Builds diverged: b1's estimates equalled r7's at placement, differed by 1 ps after the tree and by 51 ps at global route, and its sign-off setup by 0.4 ns.
     - Medium
     - Two builds here (d1, d2) were equal to the byte at every stage; b1 equals them up to placement and differs from the tree on. r10 and r8a (same inputs, same machine, 8 threads) also differ from the tree on, so builds differ run to run and machine to machine from the tree step. r11 and r12 (8 and 4 threads) equal each other to the byte through detailed placement and differ from the tree on, and so do r15, r17 and r18, where r15 and r17 ran at the same thread count. Margin is shown instead on two builds of the release inputs each time: r10 and r9, r11 and r12, and for release 1.0.2 r17 and r18 beside r15.
     - Runs d1, d2, r8a, r9, r10, r11, r12, r15, r17 and r18
   * - I11
     - With 75% of the spare channel width west of the spectral island, both spectral filters lay in that western part, beside their banks: in r11 10.5% (lane 0) and 19.6% (lane 1) of their cell area lay in front of their banks' pin edges, and the lane 0 spatial filter lay south of the spatial island while its bank faces north (0%).
     - Medium
     - None taken yet. Moving the spectral island 252 um west put 56.9% and 64.9% of the spectral filters in front of their pins (trial t10), but its build r14 failed the ECO stage on clock trunk nets that each round's partial route left open, so 8394bc2 took the floorplan back. With the ECO's open-route change (5b8caca), r16, the move on release 1.0.2's RTL, passed sign-off (+0.3346 ns setup) with 54.3% and 63.2% of the spectral filters in front of their pins; release 1.0.2 keeps the old floorplan. Unit seeds for global placement (t6, t7) and other spatial bank arrangements (t8, t9) were not taken either. The lane 0 spatial filter stays south of its north-facing bank, since the register file and both evaluators fill the rows north of the spatial island. The item stays open.
     - Trials t6 to t10 and runs r14 and r16 in ``runs/runs.rst``
   * - I12
     - Removing the line that gives output row 1 its bank in the sky130 row store (``rd_bank[1]`` in ``rtl/sky130/skc_row_store.sv``) passed CI: the sky130 netlist then gives wrong rows, but CI ran the bench on the IHP RTL only, and the sky130 netlist met the bench and the comparison only in ``make signoff``, after the whole IHP flow.
     - Medium
     - ``make ci`` synthesizes the sky130 reference (``make sky130``) and runs ``scripts/compare_sky130.sh --ihp-rtl --all-tests --selftest``: every bench run on the sky130 netlist, and the workload's output beats against the IHP RTL's. No RTL was changed.
     - ``make ci``; fault run f1 (``runs/f1_sky130_fault.txt``: all eleven runs fail on the sky130 netlist, 10 mismatches in the workload, and the comparison fails); probe f2 (``runs/f2_sky130_probe.txt``: seven of eight one-line faults in the sky130 wrappers fail the step; the eighth, a bank read enable without ``rd_en``, changes no output and fails on the comparison's count of same-address SRAM accesses, added for it)
