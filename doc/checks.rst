==============
Project checks
==============

The sign-off run judges timing, layout, power and the testbench, but it does
not shift the scan chains, look for unknown values after reset, measure the
core clock's insertion delay against its limit or hold the utilization to the
floorplan. Four short scripts of our own cover these. Each prints one result
line, exits 0 only when it passes, and fails when it cannot run, for example
on a missing tool, file or verdict. Each has a self-test that shows it failing
on a bad input. Work files go to ``build/own/``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Script
     - Checks
     - Runs on
   * - ``scripts/scan_shift.sh``
     - The eight scan chains
     - Layout netlist, Verilator
   * - ``scripts/xcheck.sh``
     - Unknown values at the outputs after reset
     - Synthesized or layout netlist, Icarus Verilog
   * - ``scripts/clock_report.tcl``
     - Insertion delay and skew of ``clk`` at the slow corner
     - Database after the clock tree, OpenROAD
   * - ``scripts/utilization.tcl``
     - Standard cells and macros over the core
     - Floorplan and final databases, OpenROAD

``scripts/own_checks.sh`` runs all four on ``build/skc/final.odb`` (or on a
database given as its argument) in the order of the table, the X check on the
synthesized netlist and on the layout netlist. It prints one line per check
and stops at the first failure. With ``--selftest`` every check runs its
self-test as well::

    scripts/own_checks.sh --selftest build/skc/final.odb


Scan shift
==========

The script writes the netlist of a database with OpenROAD's
``write_verilog`` (default ``build/skc/final.odb``, else
``build/skc/placed.odb``). ``scripts/scan_chains.py`` then follows each chain
from ``scan_in[i]`` through the scan data pins (``SCD``), buffers and
inverters to ``scan_out[i]`` and counts its flops. The trace fails when a
chain forks, breaks, ends on the wrong port or leaves a scan flop unused. It
also follows every flop's clock back through the tree, the clock gates and
input ``A0`` of the clock muxes to its port, and fails when a chain holds
flops of both the ``clk`` and the ``reg_clk`` tree. A chain must not end on a
synchronizer first stage. These are the ``meta`` registers of ``skc_sync``
and the first of the two ``stages`` of ``skc_reset_sync``, as well as any flop
that takes D from the other tree and feeds only the D input of one flop on
its own tree.

The testbench ``tb/skc_scan_tb.sv`` then runs the netlist in Verilator with
``scan_mode`` and ``scan_en`` at 1, ``scan_clk`` at 40 ns and both resets
released. The cell models come from the slow-corner Liberty through Yosys'
``read_liberty``, with a latch model for ``sg13g2_slgcp_1``, which
``read_liberty`` leaves out, and the SRAMs use the PDK's functional model.
``clk`` and ``reg_clk`` keep running, so a clock mux that still passes them
in scan mode shows up as a broken chain. Every flop starts at a random value.
A random pattern of twice the longest chain plus 64 bits is shifted into all
eight chains at once, and each ``scan_out`` must return it exactly after as
many shifts as the trace counted. If it does not, the bench reports the
length at which the pattern does come out, if any.

::

    scripts/scan_shift.sh [--selftest] [DATABASE]

The self-test makes three broken copies of the netlist and expects each to
fail. One has a link of the register chain swapped with one of a core chain,
so both chains end on the other's port and mix the two trees, which the trace
catches. One has a chain cut, with one flop's ``SCD`` tied low, which the
trace catches too. One has a flop's scan enable tied low, which only the
shift simulation catches.

The check covers shift only. Capture, the shift timing and the stuck-at
coverage are not simulated, and lockup latches are not looked for because no
chain crosses between the trees.


X check
=======

``tb/skc_xcheck_tb.sv`` runs in Icarus Verilog on the synthesized netlist
(default ``build/skc/synth.v``) or on the netlist written from a database
given to the script. The kit's own cell models are used, since their UDPs
keep the four-state behaviour of each cell. Icarus cannot read their specify
blocks, so the script uses a copy without them. That copy also gives every
flop and latch output a delay of 0.1 ns. The clock reaches the flops through
muxes, gates and tree buffers in different delta cycles, and without the delay
a flop that feeds another directly, as in a synchronizer, could pass its new
value on through the same edge. No flop or memory is initialized.

The bench drives every input to a known value, asserts ``rst_n`` and
``reg_rst_n`` together for their minimum length of 100 ns with both clocks
running, and releases them. Four ``reg_clk`` cycles later it starts watching
the outputs at every falling clock edge until the end of the run. It reads
ID, writes CTRL and reads STATUS. Then it performs the setup writes of a
short case (default ``tests/cases/reg_reset.case``), which load the kernels,
coefficients and ENABLE, since the kernels are undefined after reset. It
drives the case's input rows and register accesses at the case's cycles. Any
X or Z on ``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol``,
``pix_out_data``, ``reg_ack`` or ``reg_rdata`` fails the check. The output
rows are also compared with the case's CRCs, so the check cannot pass on an
idle or garbled stream. The run takes about a minute.

::

    scripts/xcheck.sh [--case NAME] [--selftest] [NETLIST | DATABASE]

The self-test runs the bench once more with the monitors armed before the
reset, when every flop is still X, and once on a copy of the netlist whose
``reg_ack`` flop has its ``RESET_B`` tied to ``1'bx``. Both must fail.

The check covers the reset state and one short case. It does not start from
a state reached by earlier traffic, does not apply either reset alone, and
cannot see an unknown that the models resolve optimistically, such as an X
on an SRAM enable, which the SRAM model treats as 0.


Clock insertion and skew
========================

``scripts/clock_report.tcl`` loads a database after the clock tree (default
``build/skc/final.odb``, else ``build/skc/cts.odb``), the slow-corner Liberty
of the cells and both SRAMs, and the functional constraints with
``::clock_tree_built`` set, so every clock is propagated. Parasitics are read
from a SPEF when one is given, extracted from the wires of a routed database,
or estimated from placement otherwise. For every register and SRAM clock pin
that ``clk`` reaches, the script takes the late arrival of the rising clock.
These arrivals include the constraints' 5% late derate. It prints the
largest, smallest and mean insertion delay, the spread between the latest and
the earliest arrival, and the figure of ``report_clock_skew`` for
comparison, followed by one summary line::

    CLOCK insertion_max_ns <ns> skew_ns <ns>

The check fails when the largest insertion delay exceeds 3.0 ns or the spread
exceeds 0.6 ns. ``report_clock_skew`` is printed with its pair and not judged,
for the reasons given in Skew figures below. It also fails when
``clk`` does not reach all ten SRAM clock pins. Settings come from the
environment:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Use
   * - ``DATABASE``
     - Database to load
   * - ``SPEF``
     - Parasitics to read, for example those of the sign-off run
   * - ``MAX_INSERTION_NS``, ``MAX_SKEW_NS``
     - Limits in ns in place of the ones above
   * - ``SELFTEST``
     - At 1, also judge against limits at 90% of the measured figures, which
       must fail

::

    DATABASE=build/skc/final.odb openroad -no_init -no_splash -exit scripts/clock_report.tcl
    MAX_SKEW_NS=0.05 openroad -no_init -no_splash -exit scripts/clock_report.tcl

Only ``clk`` in functional mode is measured. The ``reg_clk`` and ``scan_clk``
trees, the fast corner and the clock's slew are left to sign-off.


Skew figures
============

The specification's skew limit of 0.6 ns applies to the sinks of the core
clock in functional mode, which are the register and SRAM clock pins that
``clk`` reaches. The clock report takes it as the spread of their late
arrivals at the slow corner. Every arrival carries the same 5% derate, so the
figure shows the balance of the tree alone. In run r6 it is 0.543 ns, from
``u_regs/g_stage[14].value[24]$_DFF_PN0_/CLK`` at 2.256 ns to
``u_row_store/dout_q[5][12]$_DFF_P_/CLK`` at 2.799 ns.

The ``report_clock_skew -setup`` figure that the script prints beside it
measures something else. For every register it follows the output through
the logic to each pin with a setup check, and takes the launch latency at the
late derate, less the capture latency at the early derate and the CRPR, plus
the setup uncertainty of 0.26 ns. The capture pins include the clock pin of
every clock gate (``sg13g2_slgcp_1``), because the gate's enable is checked
against it. A gate's clock pin lies above the gate's own part of the tree,
so it sees the clock earlier than the registers below it by the delay of the
gate and that tree. In runs r3, r4 and r6 the worst pair is a register whose
output reaches a gate enable, and the clock pin of that gate. The script
names the pair after the figure::

    report_clock_skew pair u_seq/row_start$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1) to u_datapath/u_gate_spatial.u_cell_r3_2/CLK (sg13g2_slgcp_1)

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 10 14

   * - Run
     - Launch, late latency
     - Capture at a gate, early latency
     - CRPR
     - Reported
   * - r3
     - ``u_pix_in/row_index[3]$_DFFE_PN0P_/CLK``, 2.544 ns
     - ``u_regs/u_active_gate.u_cell_r7_0/CLK``, 1.245 ns
     - 0.072 ns
     - 1.488 ns
   * - r4
     - ``u_seq/row_start$_DFF_PN0_/CLK``, 2.598 ns
     - ``u_datapath/u_gate_spatial.u_cell_r3_2/CLK``, 1.434 ns
     - 0.041 ns
     - 1.383 ns
   * - r6
     - ``u_seq/row_start$_DFF_PN0_/CLK``, 2.576 ns
     - ``u_datapath/u_gate_spatial.u_cell_r3_2/CLK``, 1.366 ns
     - 0.045 ns
     - 1.425 ns

In r6 the clock pin of ``u_gate_spatial.u_cell_r3_2`` has a late latency of
1.516 ns, and the 60 registers below the gate see the clock at 2.390 to
2.412 ns. The path from ``u_seq/row_start`` to the gate's ``GATE`` pin is a
clock gating check with 2.296 ns of setup slack in the same session, and
sign-off judges it with the other setup paths. It is not a skew between two
sinks, and the 0.6 ns limit does not apply to it. The SRAM Liberty has no
internal clock latency, so ``-include_internal_latency`` gives the same
figures. The same gate pair comes out for ``scan_clk`` in shift mode and at
the fast corner.
``report_clock_skew -hold`` picks ``u_datapath/access_phase[2]$_DFFE_PP_/CLK``
and ``u_datapath/kernel[1].u_bank/u_sram/A_CLK`` in r6 (0.752 ns), again with
the early launch against the late capture, while their late arrivals differ
by 0.431 ns.

We also listed the pairs of sinks that ``report_clock_skew`` forms itself,
in which a register's output reaches a checked pin of another register or an
SRAM, from its debug output (``sta::set_debug clk_skew 2``). In r6 the largest
difference of late arrivals among them is 0.458 ns, from
``u_pix_in/wr_data[5]$_DFF_P_/CLK`` at 2.789 ns to
``u_row_store/g_bank[2].u_sram/A_CLK`` at 2.330 ns on the row store write
data. With the late launch against the early capture and CRPR credited, the
same pair reads 0.641 ns, and 0.901 ns with the setup uncertainty. The
derates stand for on-chip variation in the setup and hold checks, which
sign-off makes (this path has 6.152 ns of setup slack), and they are not
held to the skew limit.


Utilization
===========

``scripts/utilization.tcl`` adds up the standard cells and macros of
``build/skc/floorplan.odb`` and of the final database (default
``build/skc/final.odb``, else ``build/skc/placed.odb``) and divides them by
the core area. Fill and decap cells, of LEF class ``CORE SPACER``, are left
out. It prints::

    UTILIZATION floorplan_pct <percent> final_pct <percent>

The outline was sized at 53% with the synthesized cells and the macros. The
scan flops are swapped in during the floorplan step and add about 2.2 points
(15 um2 on each of about 4,000 flops), so the floorplan must lie between 52%
and 57%, which leaves 1.8 points for the synthesis to grow since the outline
was fixed. The clock tree, timing repair, hold buffers and antenna diodes add
about 20% to the cell area, which takes the core to about 62%. The final
layout must lie between 53% and 72%, the ceiling that the floorplan check
sets for the placed design.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Variable
     - Use
   * - ``FLOORPLAN``, ``DATABASE``
     - Databases to measure
   * - ``FLOORPLAN_MIN_PCT``, ``FLOORPLAN_MAX_PCT``,
       ``FINAL_MIN_PCT``, ``FINAL_MAX_PCT``
     - Limits in percent in place of the ones above
   * - ``SELFTEST``
     - At 1, also judge against ceilings 1 point under the measured figures,
       which must fail

::

    openroad -no_init -no_splash -exit scripts/utilization.tcl

The figure counts area only. Local density, routing congestion and the room
left in the channels are not judged here.


sky130 comparison
=================

``scripts/compare_sky130.sh`` is not one of the four above: it judges the
sky130 reference netlist, delivered beside the IHP block. It
builds the testbench in Verilator twice, once on the sky130 netlist that
``make sky130`` writes to ``build/sky130/skc.v`` (cells from the kit's
functional models, the flops and latches with nonblocking updates, the kit's
SRAM models) and once on the IHP side: the netlist given as its argument,
or with ``--ihp-rtl`` the RTL that ``design.json`` lists. Each side runs the
workload at its own core clock period with ``+trace``, and the two lists of
output beats, counted in core cycles, must be equal line for line over the
48 rows of 512 beats. With ``--all-tests`` every other bench run must also
pass on the sky130 netlist. It also counts, over all its sky130 runs, the
kit SRAM model's warnings of a read of an address that port 0 writes in the
same cycle. The macro leaves such a read undefined, and the row store delays
its writes by one cycle so that none occurs; a read whose data no valid beat
uses would not show at the outputs, so the count is judged on its own. It
prints ``COMPARE PASS`` and exits 0 only when both workload runs and every
other run print ``BENCH PASS``, the traces are equal and the count is 0.

With ``--selftest`` it compares the IHP trace with a copy in which one beat
is changed and with a copy cut one beat short, counts the accesses in a copy
of the workload log with one such warning added, and fails unless all three
are caught.

It runs twice:

- ``make ci``: ``make sky130``, then ``--ihp-rtl --all-tests --selftest``.
  It puts the sky130 wrappers (``rtl/sky130/``) and the sky130 synthesis
  through the bench without the IHP flow. Fault run f1 removed the line that
  gives output row 1 its bank in ``rtl/sky130/skc_row_store.sv``: the sky130
  workload run failed with 10 mismatches, every other run failed as well,
  and the comparison failed (``runs/f1_sky130_fault.txt``). Probe f2 put
  eight one-line faults into the five sky130 wrappers: seven failed the
  step as it was, and the eighth, a bank read enable without ``rd_en``,
  changed no output and fails only on the access count
  (``runs/f2_sky130_probe.txt``).
- ``make signoff``: ``--all-tests --selftest`` against the final IHP netlist,
  the comparison of the two netlists that the requirements ask for.

Both sides start from the same random state of the flops and memories that
reset does not set (``+verilator+rand+reset+2``, seed 1). The comparison
does not cover sky130 timing beyond ``make sky130``'s own report at 105 MHz,
which has no wires.
