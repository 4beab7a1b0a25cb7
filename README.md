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
1651.04 um, core 2116.46 x 1629.28 um. The full design is routed (route-1,
no router violation) and streamed to GDS (finish-1), and the sign-off
checks have run on that database in parts (signoff-1). DRC, LVS,
placement, the grid, the macros, routing, IR drop, power, gate simulation,
equivalence with the synthesized netlist, the crossings and every
constraint check pass. Setup
misses by 0.790 ns on one clk_adc path, shift-mode hold misses on the ADC
and stream input registers, slew and capacitance are over on nets that
the antenna diodes loaded after the last repair, 22 SRAM input nets break
the antenna rule, and the rtl comparison fails on a register pair that
synthesis merged (synthesis now keeps it apart, and the comparison passes
on the new synthesized netlist, see [runs/rtl-1.rst](runs/rtl-1.rst)). The timing ECO stage that
addresses the first three has not yet run on a database that was then
signed off. The clock trees miss their insertion delay target. The
routed database carries the tree of cts-7, and the flow now builds the
inverter trees of cts-8, which are 0.9 ns faster and still 0.25 ns over.

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)). The
routed figures (route-1, finish-1, signoff-1) come from commit 815affd, the
clock figures of cts-8 from 2027604, and the rest from commits 44cf5df to
db1d42a. Clock figures of cts-8 rest on placement parasitics, and those of
finish-1 on the flow's nominal extraction.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, clk_adc and clk_pkt (routed, extracted) | >= 0 | -0.790 ns (**miss**, 44 endpoints) and +1.272 ns | signoff-1 |
| Hold slack at ss, tt and ff (routed, extracted) | >= 0 | met in func; -0.240 ns in shift (**miss**, input to port register) | signoff-1 |
| Recovery and removal at ss and ff, both modes | >= 0 | met on all 2,264 asynchronous pins, worst removal +0.229 ns at ff | finish-1 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.383 and 0.271 ns (finish-1); 0.483 and 0.290 ns (cts-8) | finish-1, cts-8 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | 4.750 and 3.864 ns (finish-1); 3.746 and 3.592 ns in func, 3.924 and 3.775 ns in shift (cts-8) (**miss**) | finish-1, cts-8 |
| Utilization at the floorplan | 45% | 44.7% (outer-row taps gone) | place-7 |
| Outline | about 1.3 : 1 | core 2116.46 x 1629.28 um (1.299) | place-7 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check) | signoff-1 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS 11 of 11 (SRAMs as black boxes) | signoff-1 |
| Static IR drop per rail | <= 3% | 0.034% (0.618 mV), fed over every met5 pin shape of the block, so the top's own drop comes on top | signoff-1 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 103,344 logic cells | signoff-1 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | function-1 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | function-1 |
| Restart run: cycles | < 50,000 | 37,819 | function-1 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | function-1 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 | function-1 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | pass (3 of 3 items) | `signoff --only coverage`, d574a2c |
| Mutants caught | 26 of 30 and 14 of 20 | 26 and 17 | function-2 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,329 flops, 0 errors | `make scan-sim` on finish-1 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | `make reset-sim` |

SRAM timing and power rest on the macros' typical-corner model alone and
are estimates.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/), the review table, the reference model and its
vectors, the full RTL (frozen), the self-checking testbench (12 runs, all
passing through the sign-off command, with line and branch coverage and both
mutant bars met), constraints for the `func` and `shift` modes, the flow to
GDS with scan replacement, eight stitched chains, our own clock structure,
antenna repair and a timing ECO stage, the hand-off views target, the scan
shift simulation, the four-state reset simulation, and the clock figures and
reset timing scripts.

Open, each listed in [signoff/pending](signoff/pending): the setup, shift
hold, slew, capacitance and antenna misses of signoff-1, which the ECO
stage is to close; the rtl comparison; the clock slew and clk_scan port skew
of the cts-7 tree; the insertion delay target; the whole sign-off run on
one database;
and `make signoff` from a clean checkout.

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
