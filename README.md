# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run make-signoff-14](runs/images/make-signoff-14.png)

The head's RTL holds two mends that no finished layout has yet: an
evaluation now takes every channel's `FREQ_OFFSET` and `CARRIER_FACTOR`
from the copy of the registers at its start (commit bb74477), and no data
packet opens while a channel's gate is closed (commit b3ce331). The last
finished layout is make-signoff-14
([runs/make-signoff-14.rst](runs/make-signoff-14.rst)), RTL of commit
a3c9d0c and flow of commit c169a20, which is **signed off** (`SIGNOFF
PASS` with 29 checks, and our own four checks passed) but lacks these two
mends. Release 1.0 is not made yet: the sign-off command's release run and
`make handoff` have not run on a signed-off build. The outline was frozen at commit ee716f9
([runs/freeze.rst](runs/freeze.rst)), die 2136.70 x 1651.04 um and core
2116.46 x 1629.28 um.

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)). The layout
figures are make-signoff-14's passing sign-off (RTL of commit a3c9d0c, flow
of commit c169a20). The bench figures are from the same sign-off, on its
RTL and bench. SRAM timing and power rest on the macros'
typical-corner model alone and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, func (routed, extracted) | >= 0 | +0.204 ns | make-signoff-14 |
| Setup slack at tt and ff, func, and shift at every corner | >= 0 | met, +2.304 ns at tt and +2.585 ns at ff in func, +15.087 ns in shift at ss | make-signoff-14 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met, +0.024 ns at the worst (shift, ff), +0.057 ns in func at ff | make-signoff-14 |
| Recovery and removal at ss and ff, both modes | >= 0 | met, removal +0.152 ns at the worst (func, ff) | make-signoff-14 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.588 and 0.574 ns (both modes), routed and extracted | make-signoff-14 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | clk_adc 3.399 ns in both modes, clk_pkt 3.002 ns in func and 3.092 ns in shift | make-signoff-14 |
| Reference tick count into clk_adc, with both trees | within half a clk_adc period (6.104 ns), spread within 1 ns | 0.283 ns early at the worst at ss, spread 0.096 ns | make-signoff-14 |
| Clock slew at register pins, tt | <= 150 ps | 148.35 ps at the worst (a clk_pkt flop), no pin over | make-signoff-14 |
| Slew, capacitance and fanout, every corner | within limits | met, no pin over | make-signoff-14 |
| Antenna rule | no net | none | make-signoff-14 |
| Outline (die area goal) | die 2136.70 x 1651.04 um | 2136.70 x 1651.04 um | make-signoff-14 |
| Utilization at the floorplan | 45% | 45.0% on the frozen outline with the RTL of commit 1448f91 | function-5 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check, floorplan check) | make-signoff-14 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS clean (SRAMs as black boxes) | make-signoff-14 |
| Static IR drop per rail | <= 3% | 0.047% (0.844 mV) on VDD and 0.041% (0.740 mV) on VSS, fed over every met5 pin shape of the block, so the top's own drop comes on top (an estimate, 3 mW a macro) | make-signoff-14 |
| Power, workload at R = 16 | none | 135.03 mW at tt over the whole workload (an estimate for the SRAMs) | make-signoff-14 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 105,140 without buffers and ties, 108,330 in all | make-signoff-14 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | make-signoff-14 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | make-signoff-14 |
| Restart run: cycles | < 50,000 | 38,097 | make-signoff-14 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | make-signoff-14 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.391 at the worst (each event in [doc/restart_results.rst](doc/restart_results.rst)) | make-signoff-14 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | 98.5% and 97.8% | make-signoff-14 |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 (one more proved equivalent) and 18 of 20 | make-signoff-14 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,675 flops, 0 errors on the final netlist | make-signoff-14 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | make-signoff-14 |

The integration notes quote make-signoff-3 and the hand-off views that
`make handoff` built from its database, except for the pin spans, which are
make-signoff-8's. No hand-off views have been built from make-signoff-14 yet.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/); the review table; the reference model and its
vectors; the RTL with its changes after freeze, the nine repairs of
function-6 to function-8 and the two of function-9
([runs/function-9.rst](runs/function-9.rst)) among them; the
self-checking testbench (18 of 18 items pass on the head, in twelve runs
that hold the repairs' tests);
constraints for the `func` and `shift` modes, with the reference tick
count's own bound; the flow to GDS with scan replacement, eight stitched
chains, our own clock trees with their upper nets held to met3 and met4,
buffers beside the SRAM pins, repair on the global route's parasitics before
and after the antenna repair, a timing ECO stage of two to four rounds that
routes clean, and a clock ECO stage after it; the sign-off of make-signoff-14's layout, with every target in the table
met; the frozen outline and a buffer at every port; the scan shift and four-state reset simulations; and
the release notes, which say what release 1.0 will hold. Every ECO script
is a stage of the flow that make-signoff-14 ran, so none is set aside.

Open: the layout and sign-off of the head's RTL with the two repairs of
function-9. Its first run, make-signoff-15
([runs/make-signoff-15.rst](runs/make-signoff-15.rst)), routed clean but
was still in the timing ECO's first round when this README was written,
so it has no verdict. The mutant bar is missed at 25 of 30
against 26 (signoff/pending): by our reading of its every use, the packet-open
repair left mutant 16 with no effect on any output, its proof does not finish, and survivors 17, 24, 25
and 29 still need better tests. Also open: release 1.0,
which waits for the sign-off command's release run and `make handoff` on a
signed-off build of the head. The clock slew margin is
thin (148.35 ps against 150 ps at a clk_pkt flop, and clk_adc skew 0.588 ns
against 0.6 ns). The weaknesses that function-7 lists for the sample time
(edges lost just before a slip's load start a second slip) stay as they
are.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco-clock`, `make finish` | the flow stages, to GDS; each reruns only when its inputs' content changes, `make eco` is the timing ECO on the routed database, whose first two rounds are stages of their own (`make eco-first`, `make eco-second`), so that a stopped run starts again at the round it had not finished, and `make eco-clock` splits the clk_ref leaves whose register pins are over 135 ps at tt and sizes up signal drivers within 3% of their slew limit |
| `make route-report` | the global route report, which `make route` also runs: detoured nets, overflow edges by floorplan region and layer, and a picture of each layer's use, in `build/flow/route_report/` (`make flow-route-report-fault` shows it failing on a database without guides) |
| `make handoff` | the hand-off views of the finished block in `build/handoff/`: GDS, abstract LEF, netlists, SPEF, a timing model, SDC and timing report for each mode and corner, the reset timing report, and the pin order |
| `make signoff` | the flow to GDS, then the whole `signoff` run and the project's own checks (floorplan, clock figures, scan shift, four-state reset) |
| `make clock-figures`, `make scan-sim`, `make reset-sim` | the project's own checks on one database (`CLOCK_DB=`, `SCAN_DB=`) |
| `make reset-report` | recovery and removal of every reset endpoint group, both modes at ss and ff (`RESET_DB=`); a report for the hand-off, judged by `signoff` |

The test command, which `.ci/run` calls, is `make ci`. Build products go to
`build/`.
