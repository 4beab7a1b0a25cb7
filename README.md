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
1651.04 um, core 2116.46 x 1629.28 um. The full design is routed and
streamed to GDS, and the whole sign-off run has been made on one database
(signoff-3, on finish-3, which is route-1 after the timing ECO). It ends
SIGNOFF OPEN: 24 checks pass, among them DRC, LVS, hold in both modes at
every corner, IR drop, power, equivalence, gate simulation, the crossings,
the testbench, coverage and mutants. Five checks fail there: setup misses by 1.01 ns on four SRAM
read endpoints at ss, slew and capacitance are over on nets loaded by
antenna diodes, the cts-7 clock tree of that database breaks the clock slew
limit at tt, 23 nets break the antenna rule, and the rtl comparison fails
on a register pair that synthesis merged. The misses that the present flow
still has are listed in [signoff/pending](signoff/pending).

The flow has moved on since route-1. A buffer now sits beside every SRAM
input, the clock trees of cts-9 replace the cts-7 tree, synthesis keeps the
merged register pair apart, and the ECO repairs setup by sizing alone.
`make signoff` from a clean checkout with all of this routed the block in
2 h 26 min with no antenna net left (route-2), and stopped in its ECO stage
at the end of this pass (make-signoff-1). The sign-off checks that judge a
routed database ran on route-2 before its ECO: antenna, clock slew, port
skew, routing and parasitics pass there, setup misses by 0.081 ns, hold in
shift mode by 0.047 ns on the ADC input registers (which the ECO's delay
cells cover), and slew and capacitance are still over on diode-loaded nets
and on some SRAM read data outputs.

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)). The
routed figures (route-1, finish-1, signoff-3) come from the database of
commit 815affd, with the ECO scripts of commit 22e5dff for finish-3. The
figures of cts-10, grt-14 and route-2 come from commit c394338, and the rest from
commits 44cf5df to db1d42a. Clock figures of cts-10 rest on placement
parasitics, and those of finish-1 on the flow's nominal extraction.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, clk_adc and clk_pkt (routed, extracted) | >= 0 | -1.01 ns (**miss**, 4 SRAM read endpoints) and met (signoff-3); -0.081 ns (**miss**, 19 endpoints) before the ECO (route-2) | signoff-3, route-2 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met | signoff-3 |
| Recovery and removal at ss and ff, both modes | >= 0 | met on all 2,264 asynchronous pins, worst removal +0.229 ns at ff (finish-1); met in cts-10 | finish-1, cts-10 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.341 and 0.491 ns routed (route-2, same caveat); 0.257 and 0.221 ns at placement (cts-10) | route-2, cts-10 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | 3.409 and 3.125 ns in func, 3.434 and 3.357 ns in shift, routed and extracted (route-2), but the script fails there on 209 drivers without parasitics (**not a pass**); 3.112 and 2.944 ns at placement (cts-10) | route-2, cts-10 |
| Clock pin slew at tt | <= 150 ps | met on the cts-9 trees (route-2); 372.1 ps on the cts-7 tree (**miss**, signoff-3) | route-2, signoff-3 |
| Utilization at the floorplan | 45% | 44.7% (outer-row taps gone) | place-7 |
| Outline | about 1.3 : 1 | core 2116.46 x 1629.28 um (1.299) | place-7 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check) | signoff-3 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS 11 of 11 (SRAMs as black boxes) | signoff-3 |
| Static IR drop per rail | <= 3% | 0.03% on VDD (0.595 mV) and 0.618 mV on VSS, fed over every met5 pin shape of the block, so the top's own drop comes on top | signoff-3 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 106,508 | signoff-3 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | function-3 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | function-3 |
| Restart run: cycles | < 50,000 | 37,819 | function-3 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | function-3 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 | function-3 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | pass (3 of 3 items) | signoff-3 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 17 | function-3 |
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
GDS with scan replacement, eight stitched chains, our own clock trees,
buffers beside the SRAM inputs, antenna repair and a timing ECO stage, the
hand-off views target, the whole sign-off run on one routed database, the
scan shift simulation, the four-state reset simulation, and the clock
figures and reset timing scripts.

Open, each listed in [signoff/pending](signoff/pending): setup, slew and
capacitance, which miss on route-2 and on finish-3; the rtl comparison on a
routed database of the present synthesis; the insertion delay after
routing, whose script fails on route-2; a reload of FIR_TAPS alone, which does not
restart a running channel as the specification says (the RTL is frozen);
and `make signoff` from a clean checkout to the end.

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
