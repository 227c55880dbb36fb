# Kettering-SKC

Kettering-SKC is the smile and keystone resampler of a hyperspectral
spectrometer processor. It takes a pushbroom stream of 256-band frames, 1,024
columns a row, two 16-bit pixels a cycle, and corrects each pixel with a 4-tap
interpolation across bands (smile) followed by a 4-tap interpolation along the
row (keystone), at the same rate, because the sensor cannot stall. This
repository holds the IHP SG13G2 implementation at 117.5 MHz (8.51 ns), one
flat block `skc` with ten SRAM macros, and the sky130 reference synthesis at
105 MHz whose output must match it beat for beat.

![Routed layout of skc, Metal3 to TopMetal1 (run r4)](runs/skc_layout.png)

The block is **not signed off**. The latest routed database (run r4) meets
the clock insertion and skew targets with a hand-placed trunk, and misses
setup by 0.371 ns on one kernel bank's read path, hold by 0.108 ns at one
SRAM data pin at the fast corner, and a few slew, capacitance and fanout
limits. Every miss is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run | Commit built |
|---|---|---|---|---|
| Core clock, slow corner | 8.51 ns, setup met | -0.371 ns WNS, 9 endpoints (kernel bank 0 read register to the multipliers) | r4 sign-off | 575b1dd |
| Hold, slow and fast corners | met | -0.108 ns at the fast corner, -0.017 ns at the slow one (one SRAM data pin); shift-mode reset removal -0.008 ns | r4 sign-off | 575b1dd |
| Clock insertion from the pin | at most 3.0 ns | 2.791 ns | r4, `scripts/clock_report.tcl` | 575b1dd |
| Clock skew | at most 0.6 ns | 0.520 ns (arrival spread) | r4, `scripts/clock_report.tcl` | 575b1dd |
| Throughput, cycles a band row | at most 520 | 512 | bench, `+test=workload`, r4 sign-off | 575b1dd |
| Latency, input row b+3 to output row b | at most 24 cycles | 18 | bench, `+test=workload`, r4 sign-off | 575b1dd |
| Placed standard cells | about 31,000 (ceiling 62,000) | 48,536 at R = 8 (50,760 routed) | p3, r4 | 184b831, 575b1dd |
| Starting utilization | 53% | 53.0% by netlist, 56.6% with scan flops, 60.8% routed | p3, r4, `scripts/utilization.tcl` | 184b831, 575b1dd |
| Global route overflow | none | 0 | r4 | 575b1dd |
| Detailed route violations, DRC, LVS | none | 0 (router); DRC decks 0 markers; LVS clean | r4 sign-off | 575b1dd |
| Static IR drop | at most 3% per rail | 0.11% (1.32 mV, VDD) | r4 sign-off | 575b1dd |
| sky130 output against IHP | equal on the 48-row workload | 25,088 of 25,088 beats equal, cycle for cycle; all ten bench runs pass on the sky130 netlist | r4 final netlist, `scripts/compare_sky130.sh` | 575b1dd, 7162b07 |
| Power, 48-row workload | none set | 34.9 mW at the typical corner | r4 sign-off | 575b1dd |

"Commit built" is the commit whose RTL and flow produced the run. Run r4 is
`make final` on 575b1dd from placement p3 (`make place` on 184b831; the
placement stage has not changed since), and its sign-off is the whole
`signoff run` on that database. Run r3, the one before, is `make signoff` on
021b455 end to end (every stage's inputs unchanged since `make final`, then
the whole sign-off, the own checks and the sky130 comparison). The bench
figures are the same in every run since ca2a857, whose RTL is frozen. The
sky130 netlist is `flow/sky130/synth.tcl` of 7162b07. The block is one flat
level, so its sign-off timing is its flat timing. Run records and report
excerpts are in `runs/`.

## Status

Closed, as of this commit:

- Specification, interface and review table (`doc/`), reference model and
  generated cases.
- RTL at R = 8, frozen, and the testbench: ten runs pass; coverage and
  mutants pass in sign-off, and coverage runs in CI.
- Constraints by mode and the IHP flow from synthesis to GDS as `make`
  stages, with no routing overflow or router violations.
- The clock tree of the plan: a hand-placed sg13g2_buf_16 trunk to two taps in
  each of eight regions, every clock gate cloned per region, the SRAM clock
  pins on their region's register tree, and balancing by script
  (`doc/plan.rst`, Clock tree). Insertion and skew are met (r3 and r4).
- Scan: eight chains by location with a buffer at every scan port, shift
  timing and port skew met (r4).
- In the whole sign-off run of r4: bench, gate-level simulation, coverage
  (99.5% of lines, 98.7% of branches), mutants, equivalence, RTL match,
  crossings, structure, grid, IR drop, antennas, placement, routing, power,
  macros, constraints, clocks, LVS and the DRC decks (density is not checked
  by the decks). The run's verdict is FAIL only because of the slack and
  electrical misses below and of pending rows that its previous pending list
  still held for misses it had fixed; those rows are gone now.
- The project's own checks for scan shift, unknown values after reset,
  utilization and the clock.
- The sky130 reference netlist, which passes the bench and matches the routed
  IHP netlist on the workload.

Open, each in `signoff/pending` with its figure:

- Setup on kernel bank 0's read path (-0.371 ns) and the 334 fF its read
  register drives across the channel.
- Hold at one SRAM data pin at the fast corner (-0.108 ns), and slew at a few
  SRAM address pins behind their hold cells.
- A fanout of 16 at the tree builder's first buffer below five clock gates.
- Reset removal in shift mode on `reg_rst_n` (-0.008 ns).
- The trunk is placed by hand but not held to Metal5 with a non-default rule,
  as the plan asked; the router takes it on Metal2 to Metal5.
- Large clock gates are cloned per region and also cut into parts of at
  most 64 sinks, so a region may hold more than one copy of a gate, where
  the plan asked for one datapath gate per tap region.
- No post-route ECO stage: the one written for hold could not be routed
  again by the detailed router (`runs/runs.rst`).

## RTL freeze

The RTL is frozen at the RTL of ca2a857 (`rtl/`, `design.json`, reach R = 8),
which every run since p2 was built from. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The clock,
hold and electrical work after the freeze is in the flow (`flow/ihp/`), not in
the RTL. Coverage (`signoff run --only coverage`, at least 90% of lines and
of branches) runs in CI from the freeze on.

The outline comes from the frozen netlist: 526,758 um2 of standard cells
(synthesis without ABC's buffers) and 761,720 um2 of macros at 53% of the core,
a 1.6:1 rectangle with the long side east-west (`flow/ihp/config.mk`, stage
floorplan): core 1,972.32 x 1,232.28 um, die 2,012.64 x 1,277.64 um,
2.571 mm2.

## Building

The tools the project needs are the `signoff` command (the sign-off, installed
on the machine), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 and
sky130 kits in `$PDK_ROOT`. `build/` is a plain folder or a link to one; every
stage restarts when the content of its inputs changes.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: `make ci` |
| `make ci` | `signoff run signoff/skc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its self-test |
| `make place`, `make final` | The IHP flow to placement, or to the routed database and GDS in `build/skc/` |
| `make sky130` | The sky130 reference netlist and its timing at 105 MHz |
| `make signoff` | Everything from a clean checkout to GDS, then the whole `signoff run` (with `--record` into `runs/signoff.csv`, `SIGNOFF_CORES` cores, 8 by default) and the project's own checks (`doc/checks.rst`) |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` from the reference model |

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, handshakes and integration notes
- `doc/design_review.rst`: the review table
- `doc/checks.rst`: the project's own checks
