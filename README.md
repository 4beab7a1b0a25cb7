# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run make-signoff-12](runs/images/make-signoff-12.png)

The layout of make-signoff-12 ([runs/make-signoff-12.rst](runs/make-signoff-12.rst))
is **signed off**: its second sign-off pass gave `SIGNOFF PASS` with 29
checks, and our own four checks passed. That layout is of the RTL with the
five repairs of function-6 ([runs/function-6.rst](runs/function-6.rst)),
from commit a8d11ff. Three more faults were found in that RTL and repaired
since ([runs/function-7.rst](runs/function-7.rst)): a channel that is
stopping at a jump of the whole delay W now restarts and stops, so its open
packet is discarded; each channel keeps the FIR tap count of its restart, so
a reload of `FIR_TAPS` never mixes two counts or drops an output; and the
reference time now carries a tick number announced by a Gray tick count, so
that a slip starts at the first reference time out of range and is loaded
once, from a confirmed tick. **The head's RTL (commit 3c76cf8 and later) is
not signed off**: its full run, make-signoff-13, was started from a clean
checkout of 3c76cf8 and has not ended
([runs/make-signoff-13.rst](runs/make-signoff-13.rst)). Release 1.0 is not made. The outline
was frozen at commit ee716f9 ([runs/freeze.rst](runs/freeze.rst)), die
2136.70 x 1651.04 um and core 2116.46 x 1629.28 um.

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)). The layout
figures are make-signoff-12's, whose RTL lacks the three repairs of
function-7, so they are not of the head. The bench figures are function-7's,
on the head's RTL (commit 3c76cf8). SRAM timing and power rest on the
macros' typical-corner model alone and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, func (routed, extracted) | >= 0 | +0.253 ns | make-signoff-12 |
| Setup slack at tt and ff, func, and shift at every corner | >= 0 | met, +2.087 ns at tt and +2.441 ns at ff in func, +15.104 ns in shift at ss | make-signoff-12 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met, +0.050 ns at the worst (shift, ff), +0.095 ns in func at ff | make-signoff-12 |
| Recovery and removal at ss and ff, both modes | >= 0 | met, removal +0.129 ns at the worst (func, ff) | make-signoff-12 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.530 and 0.336 ns (both modes), routed and extracted | make-signoff-12 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | clk_adc 3.354 ns in func and 3.448 ns in shift, clk_pkt 2.896 and 3.026 ns | make-signoff-12 |
| Reference crossing into clk_adc (the toggle in make-signoff-12), with both trees | within half a clk_adc period (6.104 ns) | 0.413 ns late and 0.285 ns early at ss, 0.019 and 0.217 ns at ff | make-signoff-12 |
| Slew, capacitance and fanout, every corner | within limits | met, no pin over | make-signoff-12 |
| Antenna rule | no net | none | make-signoff-12 |
| Outline (die area goal) | die 2136.70 x 1651.04 um | 2136.70 x 1651.04 um | make-signoff-12 |
| Utilization at the floorplan | 45% | 45.0% on the frozen outline with the RTL of commit 1448f91 | function-5 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check, floorplan check) | make-signoff-12 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS clean (SRAMs as black boxes) | make-signoff-12 |
| Static IR drop per rail | <= 3% | 0.059% (1.07 mV) on VDD and 0.035% (0.629 mV) on VSS, fed over every met5 pin shape of the block, so the top's own drop comes on top (an estimate, 3 mW a macro) | make-signoff-12 |
| Power, workload at R = 16 | none | 131.3 mW at tt over the whole workload (an estimate for the SRAMs) | make-signoff-12 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 107,573 (make-signoff-12); 108,191 in the flow's count for the head (make-signoff-13) | make-signoff-12, make-signoff-13 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | function-7 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | function-7 |
| Restart run: cycles | < 50,000 | 38,097 | function-7 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | function-7 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.391 at the worst (each event in [doc/restart_results.rst](doc/restart_results.rst)) | function-7 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | 98.0% and 97.3% | function-7 (landing check of 643da1d) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 (one more proved equivalent) and 18 of 20 | function-7 (landing check of 643da1d) |
| Scan shift through every chain | no wrong bit | 8 chains, 13,483 flops, 0 errors on the final netlist | make-signoff-12 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | make-signoff-12 |

The integration notes quote make-signoff-3 and the hand-off views that
`make handoff` built from its database, except for the pin spans, which are
make-signoff-8's. `make handoff` built every view from make-signoff-12's
database too, and none of them was read.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/); the review table; the reference model and its
vectors; the RTL with its changes after freeze, the eight repairs of
function-6 and function-7 among them; the self-checking testbench (18 of 18
items pass on the head, in twelve runs that hold the eight repairs' tests);
constraints for the `func` and `shift` modes, with the reference tick
count's own bound; the flow to GDS with scan replacement, eight stitched
chains, our own clock trees with their upper nets held to met3 and met4,
buffers beside the SRAM pins, repair on the global route's parasitics before
and after the antenna repair, and a timing ECO stage of two to four rounds
that routes clean; the sign-off of make-signoff-12's layout, with every
target in the table met; the hand-off target; the frozen outline and a
buffer at every port; the scan shift and four-state reset simulations; and
the release notes, which say what release 1.0 will hold.

Open: the layout and sign-off of the head's RTL. make-signoff-13
([runs/make-signoff-13.rst](runs/make-signoff-13.rst)) runs `make signoff`
from a clean checkout of commit 3c76cf8, which has all eight repairs. It
routed with no violation, at +0.614 ns setup and +0.102 ns hold on the
ECO's extraction. The ECO's first round left +0.612 ns setup, +0.076 ns
hold and three nets over their slew or capacitance limits, and the run was
in the second round when this README was written. Every stage, the ECO's first two rounds included, restarts where a
stopped run left off.
Release 1.0 waits for that run's `SIGNOFF PASS` with every project check.
The weaknesses that function-7 lists for the sample time (edges lost just
before a slip's load start a second slip) stay as they are.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow stages, to GDS; each reruns only when its inputs' content changes, and `make eco` is the timing ECO on the routed database, whose first two rounds are stages of their own (`make eco-first`, `make eco-second`), so that a stopped run starts again at the round it had not finished |
| `make route-report` | the global route report, which `make route` also runs: detoured nets, overflow edges by floorplan region and layer, and a picture of each layer's use, in `build/flow/route_report/` (`make flow-route-report-fault` shows it failing on a database without guides) |
| `make handoff` | the hand-off views of the finished block in `build/handoff/`: GDS, abstract LEF, netlists, SPEF, a timing model, SDC and timing report for each mode and corner, the reset timing report, and the pin order |
| `make signoff` | the flow to GDS, then the whole `signoff` run and the project's own checks (floorplan, clock figures, scan shift, four-state reset) |
| `make clock-figures`, `make scan-sim`, `make reset-sim` | the project's own checks on one database (`CLOCK_DB=`, `SCAN_DB=`) |
| `make reset-report` | recovery and removal of every reset endpoint group, both modes at ss and ff (`RESET_DB=`); a report for the hand-off, judged by `signoff` |

The test command, which `.ci/run` calls, is `make ci`. Build products go to
`build/`.
