# Kettering-SKC

Kettering-SKC is the smile and keystone resampler of a hyperspectral
spectrometer processor. It takes a pushbroom stream of 256-band frames, 1,024
columns a row, two 16-bit pixels a cycle, and corrects each pixel with a 4-tap
interpolation across bands (smile) followed by a 4-tap interpolation along the
row (keystone), at the same rate, because the sensor cannot stall. This
repository holds the IHP SG13G2 implementation at 117.5 MHz (8.51 ns), one
flat block `skc` with ten SRAM macros, and the sky130 reference synthesis at
105 MHz whose output must match it beat for beat.

![Floorplan of the routed skc: SRAM macros, placed cells and the clock trunk (run r7)](runs/skc_layout.png)

**Release 1.0's sign-off did not hold on a clean rebuild.** Run r7 gave
SIGNOFF PASS, but a clean `make signoff` of the same flow inputs on another
machine of the same kind (run b1) gave SIGNOFF FAIL: setup -0.170 ns, one
capacitance and two slew pins over (`runs/b1_signoff.txt`). Release 1.0.1
answers it with a readback copy of each kernel read register, an ECO that
repairs with wires on every net and checks its own route in rounds, and
clock estimates on Metal5's rules. Its clean build r10 (flow inputs of
73b5e52, 8 threads, empty build folder) gave **SIGNOFF PASS** (setup
+0.205 ns, hold +0.0814 ns, no electrical pin over), and the build of the
same inputs at 4 threads (r9) gave SIGNOFF PASS too (+0.212 and
+0.0676 ns). The sky130 comparison passed on both, and `make handoff`
passed on r10. **Release 1.0.1 is not tagged:** one own check fails on
both builds. The floorplan's utilization is 57.13% against the check's
ceiling of 57.0%, because the readback copies (192 scan flops, 13,587 um2)
went into an outline that is fixed at RTL freeze (the die is at the
specification's maximum). The ceiling was not raised. The release run
(`signoff run --release`) on r10's database gave SIGNOFF PASS, 30 groups
(`runs/r10_release.txt`).

A second picture shows the clock tree: the trunk, the taps and the eight tap
regions ([runs/skc_clock.png](runs/skc_clock.png)).

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns, setup met | +0.231 ns worst slack | r7 sign-off | 82b034d (v1.0) |
| Hold, slow and fast corners | met | +0.0132 ns worst (shift, fast); functional +0.090 ns (fast) | r7 sign-off | 82b034d (v1.0) |
| Clock insertion from the pin | at most 3.0 ns | 2.882 ns (2.907 ns with sign-off's slow SPEF) | r7, `scripts/clock_report.tcl` | 82b034d (v1.0) |
| Clock skew | at most 0.6 ns | 0.590 ns arrival spread (0.571 ns with sign-off's slow SPEF; `doc/checks.rst`, Skew figures) | r7, `scripts/clock_report.tcl` | 82b034d (v1.0) |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over at every corner; SRAM input slews at most 0.157 ns against 0.595 ns | r7 sign-off | 82b034d (v1.0) |
| Core clock, slow corner (release 1.0.1 build) | 8.51 ns, setup met | +0.205 ns worst slack (r9: +0.212 ns) | r10 sign-off | 73b5e52 flow inputs (b127460) |
| Hold, slow and fast corners (release 1.0.1 build) | met | +0.0814 ns worst (fast, both modes); r9 +0.0676 ns | r10 sign-off | 73b5e52 flow inputs (b127460) |
| Clock insertion and skew (release 1.0.1 build) | at most 3.0 ns and 0.6 ns | 2.548 ns and 0.251 ns slow, 1.112 ns and 0.111 ns fast, with sign-off's SPEF | r10, own clock check | 73b5e52 flow inputs (b127460) |
| Slew, capacitance, fanout (release 1.0.1 build) | Liberty's limits | 0 pins over at every corner; worst capacitance 259.9 fF against 300 fF | r10 sign-off | 73b5e52 flow inputs (b127460) |
| Utilization at the floorplan (release 1.0.1 build) | own check: 52% to 57% with scan flops | **57.13%, FAIL** (readback copies; outline fixed at RTL freeze); 61.51% routed | r10 and r9, `scripts/utilization.tcl` | 73b5e52 flow inputs (b127460) |
| Throughput, cycles a band row | at most 520 | 512 | bench `+test=workload`, r7 sign-off | 82b034d (v1.0) |
| Latency, input row b+3 to output row b | at most 24 cycles | 18 | bench `+test=workload`, r7 sign-off | 82b034d (v1.0) |
| Standard cells | about 31,000 (ceiling 62,000) | 40,223 logic cells by sign-off's count (buffers and ties aside); 51,433 placed in r7 | r7 sign-off | 82b034d (v1.0) |
| Outline and utilization | 1.6:1 at 53% at the start; die at most 2,571,430 um2 | 2,571,429 um2; 53.0% by netlist, 56.6% placed with scan flops, 61.03% routed | r7 sign-off, `scripts/utilization.tcl` | 82b034d (v1.0) |
| Global route overflow | none | 0 | r7 | 82b034d (v1.0) |
| Detailed route violations, DRC, LVS | none | 0 (router); routing check passed; DRC decks 0 markers (density not checked); LVS clean | r7 sign-off | 82b034d (v1.0) |
| Static IR drop | at most 3% per rail (1.0% is the block's share) | 0.107% (1.29 mV, VDD); 0.083% (VSS) | r7 sign-off | 82b034d (v1.0) |
| Power, 48-row workload | none set | 35.0 mW at the typical corner | r7 sign-off | 82b034d (v1.0) |
| sky130 output against IHP | equal on the 48-row workload | 25,088 of 25,088 beats equal, cycle for cycle; all eleven bench runs pass on the sky130 netlist | r7 final netlist, `scripts/compare_sky130.sh` | 82b034d (v1.0) |
| sky130 reference timing | 105 MHz (9.52 ns) | +1.527 ns setup slack at the slow corner without wires (an estimate: the sky130 SRAMs have typical Liberty only) | `make sky130` in r7 | 82b034d (v1.0) |

The rows marked release 1.0.1 build come from runs r10 and r9 (`runs/r10_signoff.txt`, `runs/r9_signoff.txt`); every other figure comes from run r7, on 2026-12-23 from 15:39 to 19:48 UTC at 8
threads: a clean clone with an empty build folder, where `make final` on
433da14 built the flow stages, and `make signoff SIGNOFF_CORES=8` on
82b034d, which changes no input of a flow stage, found them unchanged and ran
the sign-off, the own checks and the comparison (`runs/runs.rst`, r7). Its
sign-off figures are recorded in `runs/signoff.csv`, and run records and
report excerpts are in `runs/`. The block is one flat
level, so its sign-off timing is its flat timing.

## Closed and open

Closed:

- Specification, interface and integration notes, review table (`doc/`),
  reference model and generated cases.
- RTL at R = 8, frozen, and the testbench: eleven runs pass on the RTL and
  the netlists; coverage 99.5% of lines and 99.4% of branches; mutants 29 of
  30 caught.
- Constraints by mode and the IHP flow from synthesis to GDS as `make`
  stages, every estimate from placement on at sign-off's corner capacitance,
  a post-route ECO stage, and a buffer at every SRAM input that logic drives.
- The clock tree of the plan: a hand-placed sg13g2_buf_16 trunk from the
  clock mux to two taps in each of eight regions, on Metal5 east-west and
  Metal4 north-south with a rule of double width and spacing, balancing by
  script (`doc/plan.rst`, Clock tree).
- Scan: eight chains by location, shifted through by the own scan check.
- Sign-off of release 1.0.1's flow inputs: SIGNOFF PASS on r10 and r9, sky130 comparison PASS on both, `make handoff` passed on r10 (`runs/r10_handoff.txt`).
- Sign-off of r7: SIGNOFF PASS, 29 groups passed, among them timing at
  three corners in both modes, electrical, routing, antennas, IR drop, LVS
  and the DRC decks (`runs/r7_signoff.txt`), and the release run on the same
  database (`runs/r7_release.txt`). The own checks passed
  (`runs/r7_own_checks.txt`).
- The hand-off views and the pin order.

Open or known. `signoff/pending` holds no row: r9 and r10 passed every sign-off group.

- Own check `scripts/utilization.tcl` fails on r9 and r10: 57.13% at the
  floorplan against its 57.0% ceiling (see above). Release 1.0.1 waits on
  it: the copies need less area, or the outline a new sizing.


- Placement by data flow (the ask of the b1 review, `doc/design_review.rst`,
  I7) is not done. Each lane's filters still lie where the placer puts them,
  the lane 0 spectral filter west of its kernel bank and the lane 0 spatial
  filter round the east island (`runs/skc_units.png`, run r8). Placement
  regions in front of each bank's pins were tried five ways and not taken:
  they split the keystone evaluator, whose accumulators then missed setup by
  up to 0.985 ns, or the placer stopped (`runs/runs.rst`, Release 1.0.1).
- The ECO now routes only the nets it changed (c8a722e, after r10): the
  earlier trials failed because extraction in the same session rewrote the
  wires. Tried on r8's routed database (trial e1, clean in two rounds); no
  full build or sign-off has used it yet, and its fanout repair after
  antenna diodes has not run on a real case.
- Builds differ from the clock tree on, machine to machine (b1 against d1
  and d2) and run to run: r10 and r8a, same inputs, same machine, both at 8
  threads, differ from the tree step on, while d1 and d2 agreed. The thread
  count changes it too (r9).
- Mutant 10 (bit 2 of the frame drain count's decrement inverted) survives
  every test. It is equivalent: from its load value the mutant count reaches
  1 in the same cycle as the correct one and never again before a reload.
- The SRAM fast Liberty is characterized at -55 C against the -40 C corner,
  so fast-corner figures at SRAM pins are estimates.
- The decks did not check density; fill is left to the chip.

Not as the plan asked (`doc/plan.rst`, Clock tree, As built):

- Trunk buffers stand up to 700 um apart rather than about 400 um.
- Large clock gates are cloned per region and also cut into parts of at
  most 64 sinks, so a region may hold more than one copy of a gate, where
  the plan asked for one datapath gate per tap region.

## Hand-off views

`make handoff` builds the views for the chip from the final database into
`build/handoff/` and reads each one back with a tool, which fails the target
on a view that can't be read. The list, with the integration notes that go
with it (clock entry and insertion, resets, scan, supply straps, IR-drop
share, decoupling, density), is in `doc/interface.rst`, Integration notes.
The pin order is `constraints/ihp/skc_pin_order.csv`, which the floorplan
script places the pins from.

| View | Files in `build/handoff/` |
|---|---|
| GDS with the SRAM layouts merged | `skc.gds` |
| LEF abstract (signal pins on Metal2/Metal3, TopMetal1 supplies, no TopMetal2) | `skc.lef` |
| Liberty timing models, slow and fast, one session a corner | `skc_slow.lib`, `skc_fast.lib` |
| Verilog netlist, without and with supply pins | `skc.v`, `skc_pwr.v` |
| SPEF at the slow and fast corners, as sign-off extracts | `skc_slow.spef`, `skc_fast.spef` |
| Stand-alone SDC by mode and corner, budgets as numbers | `skc_func_slow.sdc`, `skc_func_fast.sdc`, `skc_shift_slow.sdc`, `skc_shift_fast.sdc` |

On r7 the target took 12.5 minutes at one thread and every read-back passed;
the models' port arcs equal the block's own timing without OCV and clock
uncertainty (`runs/r7_handoff.txt`).

## Releases

| Release | Commit | Run | Sign-off | Note |
|---|---|---|---|---|
| 1.0 | 82b034d, tag `v1.0` | r7 | SIGNOFF PASS on r7, and on r7's database with `--release` | A clean rebuild of its flow inputs (e81226e) on another machine of the same kind, run b1, gave SIGNOFF FAIL: setup -0.170 ns at the slow corner, one pin 311.6 fF against 300 fF, two pins 2.559 ns against a 2.507 ns slew limit (`runs/b1_signoff.txt`). Its own checks and sky130 comparison passed. Release 1.0's sign-off does not hold on a rebuild. |
| 1.0.1 | 73b5e52 flow inputs, built from b127460 (not tagged) | r10 (8 threads), r9 (4 threads) | SIGNOFF PASS on r10 (+0.205 ns setup, +0.0814 ns hold) and on r9 (+0.212, +0.0676); r8a (4625497) failed hold by 8.1 ps in shift mode before the fix | Own utilization check fails on both (57.13% against 57.0%); sky130 comparison, hand-off and the release run (`runs/r10_release.txt`) pass on r10. Not tagged. |

Release 1.0's figures, from r7: setup +0.231 ns, hold +0.0132 ns, clock
insertion 2.882 ns and arrival spread 0.590 ns by the own check, 51,433
placed cells, 35.0 mW (`runs/runs.rst`, r7).

## Building

The tools the project needs are the `signoff` command (the sign-off, installed
on the machine; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and the IHP SG13G2 and sky130 kits in `$PDK_ROOT`.
`build/` is a plain folder or a link to one; every stage restarts when the
content of its inputs changes.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | `signoff run signoff/skc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its self-test |
| `make place`, `make route`, `make eco`, `make final` | The IHP flow to placement, to the routed database, to the ECO's repaired and re-routed database, or to the final database and GDS in `build/skc/` |
| `make handoff` | The hand-off views in `build/handoff/`, each read back |
| `make picture RUN=name` | The layout and clock tree pictures in `runs/` |
| `make sky130` | The sky130 reference netlist and its timing at 105 MHz |
| `make signoff` | Everything from a clean checkout to GDS, then the whole `signoff run` (with `--record` into `runs/signoff.csv`, `SIGNOFF_CORES` cores, 8 by default), the project's own checks (`doc/checks.rst`) and the sky130 comparison |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` from the reference model |

## RTL freeze

The RTL was frozen at the RTL of ca2a857 (`rtl/`, reach R = 8), which every
run from p2 to r7 was built from. From there an RTL change needs a reason
from a report, a review or a failing test, named in its commit. Two changes
have been made since, and the outline was not resized for either. The
kernel banks' readback copy (`rtl/skc_kernel_copy.sv`, 4625497), for the
failure of run b1, where a kernel read register's one net fed both its
multiplier and the register port across the die: it added 192 flops and
took the floorplan's utilization to 57.13%, over the own check's ceiling of
57.0% (runs r9 and r10). The copy was then cut to the 24-bit half word that
a register read returns, chosen by the access's address bit 0 in front of
the copy, beside the bank, in place of the half select in the register
file: 96 flops, and 56.82% at the floorplan (`make floorplan` on the
change). Neither change alters a cycle of the function.

The outline comes from the frozen netlist: 526,758 um2 of standard cells
(synthesis without ABC's buffers) and 761,720 um2 of macros at 53% of the core,
a 1.6:1 rectangle with the long side east-west (`flow/ihp/config.mk`, stage
floorplan): core 1,972.32 x 1,232.28 um, die 2,012.64 x 1,277.64 um,
2.571 mm2. The die area is one of the locked limits.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, handshakes, pin order and integration notes
- `doc/design_review.rst`: the review table
- `doc/checks.rst`: the project's own checks
- `runs/runs.rst`: the table of runs and their records
