# Kettering-SKC

Kettering-SKC is the smile and keystone resampler of a hyperspectral
spectrometer processor. It takes a pushbroom stream of 256-band frames, 1,024
columns a row, two 16-bit pixels a cycle, and corrects each pixel with a 4-tap
interpolation across bands (smile) followed by a 4-tap interpolation along the
row (keystone), at the same rate, because the sensor cannot stall. This
repository holds the IHP SG13G2 implementation at 117.5 MHz (8.51 ns), one
flat block `skc` with ten SRAM macros, and the sky130 reference synthesis at
105 MHz whose output must match it beat for beat.

![Floorplan of the routed skc: SRAM macros, placed cells and the clock trunk (run r15)](runs/skc_layout.png)

**Release 1.0's sign-off did not hold on a clean rebuild.** Run r7 gave
SIGNOFF PASS, but a clean `make signoff` of the same flow inputs on another
machine of the same kind (run b1) gave SIGNOFF FAIL: setup -0.170 ns, one
capacitance and two slew pins over (`runs/b1_signoff.txt`). Release 1.0.1
answers it with a readback copy beside each kernel bank (the half word that
a register read returns), an ECO that repairs with wires on every net,
routes again only the nets it changed and checks its own route in rounds,
open routes included, and clock estimates on Metal5's rules. Its build r11
(a clean clone of 28d985a with an empty build folder, 8 threads; the ECO,
final and sign-off redone on f21550e after its first sign-off found one
open net) gave **SIGNOFF PASS** (setup +0.2457 ns, hold +0.0703 ns, no
electrical pin over), the own checks and the sky130 comparison passed
(floorplan utilization 56.82% against the 57.0% ceiling), `make handoff`
passed, and the release run on its database gave SIGNOFF PASS
(`runs/r11_release.txt`). The same inputs built at 4 threads (r12) gave
SIGNOFF PASS too (+0.2496 ns and +0.0707 ns), with own checks and the
comparison passing (`runs/r12_signoff.txt`). Run r13, a clean `make signoff`
of the release commit (a1ca504, whose flow inputs are f21550e's) with an
empty build folder at 8 threads, ran end to end without a stop and gave
SIGNOFF PASS (+0.2448 ns setup, +0.0747 ns hold), with own checks, the
sky130 comparison, `make handoff` and the release run passing
(`runs/r13_signoff.txt`, `runs/r13_release.txt`, `runs/r13_handoff.txt`).

Release 1.0.2 mends a reset crossing in the register-port front end (review
row S4): the core reset now reaches it through a synchronizer, so no
front-end flop changes between `reg_clk` edges through `rst_n`. Its build
r15 (RTL of 9677f2f, flow inputs of 27f4824, 8 threads) gave **SIGNOFF
PASS** (setup +0.2279 ns, hold +0.0313 ns, no electrical pin over), with
the own checks and the sky130 comparison passing (`runs/r15_signoff.txt`).
The tag built again from empty folders, at 8 threads (r17) and at 4 (r18),
gave SIGNOFF PASS too (+0.2188 and +0.2248 ns setup, +0.0293 and +0.0344 ns
hold), with own checks and comparison passing (`runs/r17_signoff.txt`,
`runs/r18_signoff.txt`).

A second picture shows the clock tree: the trunk, the taps and the eight tap
regions ([runs/skc_clock.png](runs/skc_clock.png)), and a third the placed cells
coloured by unit ([runs/skc_units.png](runs/skc_units.png)); all three are run r15's.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns, setup met | +0.231 ns worst slack | r7 sign-off | 82b034d (v1.0) |
| Hold, slow and fast corners | met | +0.0132 ns worst (shift, fast); functional +0.090 ns (fast) | r7 sign-off | 82b034d (v1.0) |
| Clock insertion from the pin | at most 3.0 ns | 2.882 ns (2.907 ns with sign-off's slow SPEF) | r7, `scripts/clock_report.tcl` | 82b034d (v1.0) |
| Clock skew | at most 0.6 ns | 0.590 ns arrival spread (0.571 ns with sign-off's slow SPEF; Project checks, Skew figures) | r7, `scripts/clock_report.tcl` | 82b034d (v1.0) |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over at every corner; SRAM input slews at most 0.157 ns against 0.595 ns | r7 sign-off | 82b034d (v1.0) |
| Core clock, slow corner (release 1.0.2) | 8.51 ns, setup met | +0.2279 ns worst slack (r17 +0.2188 ns, r18 +0.2248 ns; release 1.0.1: r13 +0.2448 ns, r11 +0.2457 ns, r12 +0.2496 ns) | r15 sign-off | 8935628 for r15, 0d2d4ad (tag v1.0.2) for r17 and r18; flow inputs and RTL of 27f4824 |
| Hold, slow and fast corners (release 1.0.2) | met | +0.0313 ns worst (shift, fast); functional +0.0723 ns (fast); r17 +0.0293 ns, r18 +0.0344 ns; release 1.0.1: r13 +0.0747 ns | r15 sign-off | 8935628 for r15, 0d2d4ad (tag v1.0.2) for r17 and r18 |
| Clock insertion and skew (release 1.0.2) | at most 3.0 ns and 0.6 ns | 2.492 ns and 0.228 ns slow, 1.090 ns and 0.091 ns fast, with sign-off's SPEF; r17 2.490 and 0.228 ns, r18 2.489 and 0.227 ns slow; r13 2.366 and 0.292 ns slow | r15, own clock check | 8935628 for r15, 0d2d4ad (tag v1.0.2) for r17 and r18 |
| Slew, capacitance, fanout (release 1.0.2) | Liberty's limits | 0 pins over at every corner; worst capacitance 261.6 fF against 300 fF | r15 sign-off | 8935628 (r15; v1.0.2 has the same flow inputs) |
| Utilization (release 1.0.2) | own check: 52% to 57% at the floorplan with scan flops | 56.83% at the floorplan, 61.13% routed | r15, `scripts/utilization.tcl` | 8935628 (r15; v1.0.2 has the same flow inputs) |
| IR drop and power (release 1.0.2) | at most 3% per rail; none set | 0.1415% (1.70 mV); 34.9 mW on the 48-row workload | r15 sign-off | 8935628 (r15; v1.0.2 has the same flow inputs) |
| sky130 output and timing (release 1.0.2) | equal on the workload; 105 MHz | COMPARE PASS, 25,088 of 25,088 beats equal, all eleven bench runs pass on the sky130 netlist; +1.573 ns setup slack without wires (an estimate) | r15, `scripts/compare_sky130.sh`, `make sky130` | 8935628 (r15; v1.0.2 has the same flow inputs) |
| sky130 netlist against the IHP RTL, in CI (RTL of release 1.0.2) | passes the testbench; equal on the workload; 105 MHz | COMPARE PASS: 25,088 of 25,088 beats equal, eleven of eleven bench runs pass on the sky130 netlist, 0 same-address SRAM accesses in 11 runs; +1.573 ns setup slack without wires | ci1 (`runs/ci1_sky130.txt`), `make ci` | 384ba8a |
| Throughput and latency (release 1.0.2) | at most 520 cycles a row; at most 24 cycles | 512; 18 | bench `+test=workload`, r15 sign-off | 8935628 (r15; v1.0.2 has the same flow inputs) |
| Standard cells and outline (release 1.0.2) | about 31,000 (ceiling 62,000); die at most 2,571,430 um2 | 40,400 logic cells by sign-off's count, 51,362 placed; die 2,571,429 um2 | r15 sign-off | 8935628 (r15; v1.0.2 has the same flow inputs) |
| Global route overflow (release 1.0.2) | none | 0 on every layer | r15 | 8935628 (r15; v1.0.2 has the same flow inputs) |
| Detailed route violations, DRC, LVS (release 1.0.2) | none | 0 (router, every ECO round); routing check passed; DRC decks 0 markers (density not checked); LVS clean | r15 sign-off | 8935628 (r15; v1.0.2 has the same flow inputs) |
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

The CI row comes from ci1, `.ci/run` in a fresh clone of 384ba8a. The rows marked release 1.0.2 come from run r15 (`runs/r15_signoff.txt`), with r17 and r18 where named, and the release 1.0.1 figures named in them from r13, r11 and r12 (`runs/r13_signoff.txt`, `runs/r11_signoff.txt`, `runs/r12_signoff.txt`); every other figure comes from run r7, on 2026-12-23 from 15:39 to 19:48 UTC at 8
threads: a clean clone with an empty build folder, where `make final` on
433da14 built the flow stages, and `make signoff SIGNOFF_CORES=8` on
82b034d, which changes no input of a flow stage, found them unchanged and ran
the sign-off, the own checks and the comparison (Runs, record r7). `runs/signoff.csv`
holds r15's sign-off record (r7's until release 1.0.1, then r11's and r13's), and run
records and report excerpts are in `runs/`. The block is one flat
level, so its sign-off timing is its flat timing.

## Closed and open

Closed:

- Specification, interface and integration notes, review table (`doc/`),
  reference model and generated cases.
- RTL at R = 8, frozen, and the testbench: eleven runs pass on the RTL and
  the netlists; coverage 99.5% of lines and 99.4% of branches; mutants 29 of
  30 caught. CI also runs the eleven on the sky130 reference netlist and
  compares its workload output with the IHP RTL's (review row I12; fault
  run f1 and probe f2 in `runs/runs.rst`, The sky130 reference in CI).
- Constraints by mode and the IHP flow from synthesis to GDS as `make`
  stages, every estimate from placement on at sign-off's corner capacitance,
  a post-route ECO stage, and a buffer at every SRAM input that logic drives.
- The clock tree of the plan: a hand-placed sg13g2_buf_16 trunk from the
  clock mux to two taps in each of eight regions, on Metal5 east-west and
  Metal4 north-south with a rule of double width and spacing, balancing by
  script (design specification, Clock tree).
- Scan: eight chains by location, shifted through by the own scan check.
- The core reset's crossing into the register-port front end (review row
  S4): `rst_n` reaches the front end through a two-flop synchronizer, every
  front-end flop changes only at `reg_clk` edges or through `reg_rst_n`, and
  the bench's `+test=core_reset` puts `rst_n` at eleven points before a
  read's acknowledge edge (the RTL before the change fails it). Release
  1.0.2 (flow inputs and RTL of 27f4824): SIGNOFF PASS on r15, own checks
  and sky130 comparison PASS (`runs/r15_signoff.txt`), SIGNOFF PASS on
  its database with `--release` (`runs/r15_release.txt`), and `make handoff`
  passed (`runs/r15_handoff.txt`). The tag built again from empty folders
  at 8 and 4 threads (r17, r18): SIGNOFF PASS, own checks and comparison
  PASS (`runs/r17_signoff.txt`, `runs/r18_signoff.txt`).
- Release 1.0.1 (f21550e's flow inputs, tagged on a1ca504): SIGNOFF PASS on r13, the clean build from an empty folder, and on its release run, own checks and sky130 comparison PASS, `make handoff` passed (`runs/r13_signoff.txt`, `runs/r13_release.txt`, `runs/r13_handoff.txt`); SIGNOFF PASS on r11 and its release run, own checks and sky130 comparison PASS, `make handoff` passed (`runs/r11_signoff.txt`, `runs/r11_release.txt`, `runs/r11_handoff.txt`); the same inputs built at 4 threads (r12): SIGNOFF PASS, own checks and comparison PASS. Release 1.0.1's flow inputs of 73b5e52 also passed sign-off on r10 and r9.
- Sign-off of r7: SIGNOFF PASS, 29 groups passed, among them timing at
  three corners in both modes, electrical, routing, antennas, IR drop, LVS
  and the DRC decks (`runs/r7_signoff.txt`), and the release run on the same
  database (`runs/r7_release.txt`). The own checks passed
  (`runs/r7_own_checks.txt`).
- The hand-off views and the pin order.

Open or known. There is no `signoff/pending` file, so no pending row: r11, r12, r13, r15, r16, r17 and r18 passed every sign-off group.

- Left open by reasoning (review row S4): if `rst_n` falls within the hold
  window of the core edge that raises the completion level, a runt on that
  level could pass the front end's synchronizer ahead of the reset and
  acknowledge a read loaded at that edge. No simulation shows it.
- The bench checks the core reset's crossing only by its outcome at the
  ports: it may not look inside the design, and a zero-delay simulation
  cannot show a flop's input changing inside its setup window. The
  acknowledge's own `core_rst_n` term is not seen by any run, since the
  completion level falls through the same synchronizer depth.
- The integration notes of the interface specification give release 1.0's
  figures (run r7), as they say; they were not redrawn for 1.0.1 or 1.0.2.

- Placement by data flow (the ask of the b1 review, design review,
  I7 and I11) is not done. Each lane's filters still lie where the placer
  puts them: in r11 and r13 (the same placement) 10.5% and 19.6% of the two spectral filters' cell area
  lay in front of their banks' pins, and none of the lane 0 spatial filter
  (`runs/skc_units.png`). Three ways were tried and not taken. Placement
  regions (t1 to t5) split the keystone evaluator or stopped the placer;
  unit seeds (t6, t7) were undone by the placer or doubled the wirelength;
  moving the spectral island 252 um west (t10, run r14) put 56.9% and 64.9%
  of the spectral filters in front of their pins, and r14's routed setup
  slack after repair was about 0.08 ns above r13's, but r14's ECO left clock trunk nets open in every round and
  the stage failed, so the floorplan went back (Runs, After
  release 1.0.1). With the ECO's open-route change (5b8caca) the move built
  through its ECO: r16, the move on release 1.0.2's RTL, put 54.3% and
  63.2% of the spectral filters in front of their pins (r15: 12.1% and
  22.3%), its ECO was clean in round 3 at +0.335 ns (r15: +0.228 ns), and
  it passed sign-off (+0.3346 ns setup, +0.0187 ns hold,
  `runs/r16_signoff.txt`).
  Release 1.0.2 keeps release 1.0.1's floorplan. The lane 0 spatial filter
  stays south of its north-facing bank in every arrangement without seeds
  (0% in r15 and r16), since the register file and both evaluators fill the
  rows north of the spatial island.
- The ECO's partial route rips up and reroutes wires of nets that it did
  not touch, and has left clock trunk nets open (r11 to r16, trial e2) with
  an empty violation report. Each round counts an open route as a miss, and
  since 5b8caca a round that finds one routes every net with a non-default
  rule again, so that the trunks and the tree's upper nets are routed
  together; the stage fails if opens remain after five rounds. In r15 (2
  trunks open in round 2) and r16 (7) round 3 was clean. The notes of
  `signoff help closing` (ECOs) record the same behaviour of the detailed
  router: in an incremental route it also moves neighbouring nets and the
  clock trunks, and neither a FIXED wire type nor don't-touch holds them.
  Holding them would take a route in a scratch session from the DEF, with
  the held nets made special, which was not tried here.
- Builds differ from the clock tree on, machine to machine (b1 against d1
  and d2) and run to run: r10 and r8a, and r15 and r17, each pair the same
  inputs on the same machine at 8 threads, differ from the tree step on,
  while d1 and d2 agreed. The thread count changes it too (r9); r11 and r12
  (8 and 4 threads), and r15, r17 and r18, equal each other through
  detailed placement and differ from the tree on. The three builds of
  release 1.0.2 spread by 9 ps in setup and 5 ps in hold.
- Mutant 10 (bit 2 of the frame drain count's decrement inverted) survives
  every test. It is equivalent: from its load value the mutant count reaches
  1 in the same cycle as the correct one and never again before a reload.
- The sky130 wrappers (`rtl/sky130/`) have no mutant run: sign-off's
  mutants group draws from the IHP RTL in `design.json` only. CI runs the
  sky130 netlist through the bench and the comparison, and eight one-line
  faults tried there (probe f2) all fail it now, but other faults in those
  files are not known to.
- The SRAM fast Liberty is characterized at -55 C against the -40 C corner,
  so fast-corner figures at SRAM pins are estimates.
- The decks did not check density; fill is left to the chip.

Not as the plan asked (design specification, Clock tree, As built):

- Trunk buffers stand up to 700 um apart rather than about 400 um.
- Large clock gates are cloned per region and also cut into parts of at
  most 64 sinks, so a region may hold more than one copy of a gate, where
  the plan asked for one datapath gate per tap region.

## Hand-off views

`make handoff` builds the views for the chip from the final database into
`build/handoff/` and reads each one back with a tool, which fails the target
on a view that can't be read. The list, with the integration notes that go
with it (clock entry and insertion, resets, scan, supply straps, IR-drop
share, decoupling, density), is in the interface specification, Integration notes.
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

On r15, release 1.0.2's build, the target took 12 minutes at three threads
and every read-back passed; the models' port arcs equal the block's own
timing without OCV and clock uncertainty (`runs/r15_handoff.txt`; r7's in
`runs/r7_handoff.txt`).

## Releases

| Release | Commit | Run | Sign-off | Note |
|---|---|---|---|---|
| 1.0 | 82b034d, tag `v1.0` | r7 | SIGNOFF PASS on r7, and on r7's database with `--release` | A clean rebuild of its flow inputs (e81226e) on another machine of the same kind, run b1, gave SIGNOFF FAIL: setup -0.170 ns at the slow corner, one pin 311.6 fF against 300 fF, two pins 2.559 ns against a 2.507 ns slew limit (`runs/b1_signoff.txt`). Its own checks and sky130 comparison passed. Release 1.0's sign-off does not hold on a rebuild. |
| 1.0.1 | tag `v1.0.1` (flow inputs and RTL of f21550e) | r13 (clean, 8 threads), r11 (8 threads), r12 (4 threads) | SIGNOFF PASS on r13 (+0.2448 ns setup, +0.0747 ns hold) and on its database with `--release`; SIGNOFF PASS on r11 (+0.2457, +0.0703) and with `--release`; SIGNOFF PASS on r12 (+0.2496, +0.0707) | The copy was cut to a half word (a0d809d) after r10 and r9, built from 73b5e52's flow inputs, passed sign-off but failed the own utilization check (57.13%). r11's first sign-off failed on one open net that the ECO's partial route left; f21550e catches it. |
| 1.0.2 | tag `v1.0.2` (flow inputs and RTL of 27f4824) | r15 (8 threads), r17 (clean, 8 threads), r18 (clean, 4 threads) | SIGNOFF PASS on r15 (+0.2279 ns setup, +0.0313 ns hold) and on its database with `--release`; SIGNOFF PASS on r17 (+0.2188, +0.0293) and r18 (+0.2248, +0.0344) | Mends the core reset's crossing into the register-port front end (review row S4); a core reset that meets an acknowledge now lets it through at the first or second `reg_clk` edge of the reset, with the whole value read. The floorplan is release 1.0.1's. |

Release 1.0's figures, from r7: setup +0.231 ns, hold +0.0132 ns, clock
insertion 2.882 ns and arrival spread 0.590 ns by the own check, 51,433
placed cells, 35.0 mW (Runs, record r7).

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
| `make ci` | `signoff run signoff/skc.toml --only lock,design,bench,coverage,mutants`; the sky130 reference netlist (`make sky130`) through every bench run, its workload output compared beat for beat with the IHP RTL's (`scripts/compare_sky130.sh --ihp-rtl --all-tests --selftest`); the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its self-test |
| `make place`, `make route`, `make eco`, `make final` | The IHP flow to placement, to the routed database, to the ECO's repaired and re-routed database, or to the final database and GDS in `build/skc/` |
| `make handoff` | The hand-off views in `build/handoff/`, each read back |
| `make picture RUN=name` | The layout and clock tree pictures in `runs/` |
| `make sky130` | The sky130 reference netlist and its timing at 105 MHz |
| `make signoff` | Everything from a clean checkout to GDS, then the whole `signoff run` (with `--record` into `runs/signoff.csv`, `SIGNOFF_CORES` cores, 8 by default), the project's own checks (`doc/checks.rst`) and the sky130 comparison |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` from the reference model |

## RTL freeze

The RTL was frozen at the RTL of ca2a857 (`rtl/`, reach R = 8), which every
run from p2 to r7 was built from. From there an RTL change needs a reason
from a report, a review or a failing test, named in its commit. Three changes
have been made since, and the outline was not resized for any of them. The
kernel banks' readback copy (`rtl/skc_kernel_copy.sv`, 4625497), for the
failure of run b1, where a kernel read register's one net fed both its
multiplier and the register port across the die: it added 192 flops and
took the floorplan's utilization to 57.13%, over the own check's ceiling of
57.0% (runs r9 and r10). The copy was then cut to the 24-bit half word that
a register read returns, chosen by the access's address bit 0 in front of
the copy, beside the bank, in place of the half select in the register
file: 96 flops, and 56.82% at the floorplan (`make floorplan` on the
change). Neither change alters a cycle of the function. The third
(9677f2f, review row S4) mends a reset crossing: a lone core reset cleared
the front end's request level asynchronously, so it could change the
acknowledge decision inside the setup window of `reg_ack` and `reg_rdata`,
flops that only `reg_rst_n` clears. `rst_n` now reaches the front end
through a two-flop synchronizer and withdraws the request at a `reg_clk`
edge, and the core's read data loads under READY and KERNEL flops of their
own. A core reset that meets an acknowledge now lets it through at the
first or second `reg_clk` edge of the reset, with the whole value read
(design specification, Resets). No other cycle of the function changes.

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
