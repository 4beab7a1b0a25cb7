# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run route-1](runs/images/routed.png)

The block is **not signed off**. The RTL is frozen (commit ee716f9, see
[runs/freeze.rst](runs/freeze.rst)) with its outline: die 2136.70 x
1651.04 um, core 2116.46 x 1629.28 um. The full design is placed on the
designed floorplan and has its own clock structure. Routing, the GDS and the
whole sign-off run are not done yet: the global routes of this pass
overflowed and led to three floorplan changes (runs grt-2 to grt-8, the
last one, 140 um bus gaps, in place-7), and the clock trees meet their skew
target but miss the insertion delay target (runs cts-5 and cts-6).

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)); the
figures of this table come from commits 44cf5df to db1d42a. Clock figures
rest on placement parasitics and are estimates until the routed database is
extracted. "Not measured" means that the run which measures it has not been
made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, clk_adc (placed, ideal clocks) | >= 0 | +1.190 ns | place-7 |
| Setup slack at ss, clk_pkt (placed) | >= 0 | +2.019 ns | place-7 |
| Hold slack at ff (placed) | >= 0 | +0.101 ns | place-7 |
| Recovery and removal at ss and ff, both modes | >= 0 | met on all 2,264 asynchronous pins, worst removal +0.157 ns at ff | cts-5 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.261 and 0.292 ns, both modes | cts-5 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | 4.786 and 3.683 ns in func, 4.965 and 3.864 ns in shift (**miss**) | cts-5 |
| Utilization at the floorplan | 45% | 44.7% (outer-row taps gone) | place-7 |
| Outline | about 1.3 : 1 | core 2116.46 x 1629.28 um (1.299) | place-7 |
| Static IR drop per rail | <= 3% | not measured | |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 103,353 without buffers and ties | place-4 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | function-1 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | function-1 |
| Restart run: cycles | < 50,000 | 37,819 | function-1 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | function-1 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 | function-1 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | pass (3 of 3 items) | `signoff --only coverage`, d574a2c |
| Mutants caught | 26 of 30 and 14 of 20 | 26 and 17 | function-2 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,329 flops, 0 errors | `make scan-sim` on place-6 and cts-6 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | `make reset-sim` |

SRAM timing and power rest on the macros' typical-corner model alone and
are estimates.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/), the review table, the reference model and its
vectors, the full RTL (frozen), the self-checking testbench (12 runs, all
passing through the sign-off command, with line and branch coverage and both
mutant bars met), constraints for the `func` and `shift` modes, the flow
through detailed placement with scan replacement and eight stitched chains,
the scan shift simulation, the four-state reset simulation, and the clock
figures and reset timing scripts.

Open, each listed in [signoff/pending](signoff/pending) where it is a
miss: the clock trees' insertion delay, a global route without overflow
on place-7 (its first run was under way at this commit), detailed routing, GDS, IR drop, the whole sign-off run and `make
signoff` from a clean checkout.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off (only `SIGNOFF PASS` is signed off), and OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, and the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, unit testbenches, `signoff` lock, design, bench, mutants and coverage, the flow through placement with its floorplan check, and `signoff --early` on the placed database |
| `make bench` | the testbench on the RTL through `signoff` |
| `make unit` | the unit testbenches |
| `make cases` | regenerates the test vectors from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow stages, to GDS; each reruns only when its inputs' content changes, and `make eco` is the timing ECO on the routed database |
| `make handoff` | the hand-off views of the finished block in `build/handoff/`: GDS, abstract LEF, netlists, SPEF and a timing model and SDC for each mode and corner, and the pin order |
| `make signoff` | the flow to GDS, then the whole `signoff` run and the project's own checks (floorplan, clock figures, scan shift, four-state reset) |
| `make clock-figures`, `make scan-sim`, `make reset-sim` | the project's own checks on one database (`CLOCK_DB=`, `SCAN_DB=`) |

The test command, which `.ci/run` calls, is `make ci`. Build products go to
`build/`.
