# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run make-signoff-10](runs/images/make-signoff-10.png)

The block is **not signed off**, and release 1.0 is not made. The RTL was
frozen at commit ee716f9 ([runs/freeze.rst](runs/freeze.rst)) with its
outline, die 2136.70 x 1651.04 um and core 2116.46 x 1629.28 um. It changed
twice after that because a bench check failed on it
([runs/function-5.rst](runs/function-5.rst)), and again for five repairs
([runs/function-6.rst](runs/function-6.rst)): a change of the whole delay W
by more than one now restarts the channel, bank loads are taken while the
clk_adc domain is in reset, the output pair at a repeat keeps its timing,
the packet FIFO publishes a packet only once its last word is in the SRAM,
and the reference time is captured and loaded once after lost clk_adc
edges. Since then the reference time carries a tick number, announced to
clk_adc by a 3-bit Gray tick count in place of the toggle, and a slip starts
at the first comparison out of range and is loaded from a confirmed tick.
The tick count into clk_adc has a 3 ns bound of its own.
The bench passes 18 of 18 items on the head, and its twelve runs now hold
five new tests, each of which fails on the RTL from before the repairs.

The latest full run to sign-off is make-signoff-10
([runs/make-signoff-10.rst](runs/make-signoff-10.rst)): `make signoff` and
`make handoff` of commit b66873a from a clean checkout at 8 threads, which
has the RTL from before the repairs. Its sign-off ended SIGNOFF OPEN with 28
checks passing, and only electrical open: 17 slew pins and 2 capacitance
pins at ss, all on two nets of the monitor bus. Our own checks passed 5 of
5, and the clk_adc insertion delay now meets its limit (3.349 ns at ss).
The repaired RTL has been routed twice, by make-signoff-11
([runs/make-signoff-11.rst](runs/make-signoff-11.rst), commit 43a9411) and
make-signoff-12 ([runs/make-signoff-12.rst](runs/make-signoff-12.rst), commit
a8d11ff, the same flow inputs), with the same figures: the detailed route
ended with no violation after three antenna rounds, with setup +0.261 ns and
hold +0.059 ns at ss on the ECO's extraction before any change, and the ECO's
first round left setup +0.253 ns, hold +0.107 ns and two nets over their
limits. make-signoff-12 then ran to the end: its sign-off passed 28 checks and
failed electrical only because the pending row for electrical had nothing
left under it, and our own checks passed 4 of 4. The row is removed, and
sign-off of that database has not been run again, so the block is still
not signed off. No routed figure in the table below is of the
head's RTL. Every miss is listed in [signoff/pending](signoff/pending).

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)).
make-signoff-10 ran commit b66873a, whose RTL is that from before the five
repairs, so its layout figures are not of the head. function-6 ran the
bench and unit testbenches of commits 3fd9aac and 6d4c612, which have the
repairs and the head's RTL, and takes coverage and mutants from the landing
check of commit ea1eaa8. SRAM timing and power rest on the macros' typical-corner model
alone and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, func (routed, extracted) | >= 0 | +0.555 ns | make-signoff-10 |
| Setup slack at tt and ff, func, and shift at every corner | >= 0 | met, +3.419 ns at tt and +4.116 ns at ff in func, +14.790 ns in shift at ss | make-signoff-10 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met, +0.084 ns at the worst (shift, ff), +0.097 ns in func at ff | make-signoff-10 |
| Recovery and removal at ss and ff, both modes | >= 0 | met, removal +0.141 ns at the worst (func, ff) | make-signoff-10 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.434 and 0.293 ns (both modes), routed and extracted | make-signoff-10 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | clk_adc 3.349 ns in func and 3.278 ns in shift, clk_pkt 2.980 and 3.047 ns | make-signoff-10 |
| Reference tick count into clk_adc (the toggle in make-signoff-10), with both trees | within half a clk_adc period (6.104 ns) | 0.051 ns late and 0.549 ns early at ss, -0.081 and -0.293 ns at ff (the check was run after the run, on its database) | make-signoff-10 |
| Slew and capacitance at ss | within limits | 17 and 2 pins over, on two monitor bus nets (**miss**); none at tt and ff | make-signoff-10 |
| Antenna rule | no net | none | make-signoff-10 |
| Outline (die area goal) | die 2136.70 x 1651.04 um | 2136.70 x 1651.04 um | make-signoff-10 |
| Utilization at the floorplan | 45% | 45.0% on the frozen outline with the RTL of commit 1448f91 | function-5 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check, floorplan check) | make-signoff-10 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS 11 of 11 (SRAMs as black boxes) | make-signoff-10 |
| Static IR drop per rail | <= 3% | 0.039% (0.696 mV) on VDD and 0.036% (0.642 mV) on VSS, fed over every met5 pin shape of the block, so the top's own drop comes on top (an estimate, 3 mW a macro) | make-signoff-10 |
| Power, workload at R = 16 | none | 130.3 mW at tt over the whole workload (an estimate for the SRAMs) | make-signoff-10 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 106,872 | make-signoff-10 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | function-6 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | function-6 |
| Restart run: cycles | < 50,000 | 38,097 | function-6 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | function-6 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.391 at the worst (each event in [doc/restart_results.rst](doc/restart_results.rst)) | function-6 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | 97.8% and 97.1% | function-6 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | function-6 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,351 flops, 0 errors on the final netlist | make-signoff-10 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | make-signoff-10 |

The integration notes quote make-signoff-3 and the hand-off views that
`make handoff` built from its database, except for the pin spans, which are
make-signoff-8's. `make handoff` built every view from make-signoff-10's
database too, and none of them was read.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/); the review table; the reference model and its
vectors; the RTL with its changes after freeze, the five repairs of
function-6 among them; the self-checking testbench (18 of 18 items pass on
the head); constraints for the `func` and `shift` modes, with the reference
tick count's own bound; the flow to GDS with scan replacement, eight stitched
chains, our own clock trees with their upper nets held to met3 and met4,
buffers beside the SRAM pins, repair on the global route's parasitics before
and after the antenna repair, and a timing ECO stage of two to four rounds that
routes clean; setup, hold, recovery and removal at every corner in both
modes; the clock insertion and skew targets; DRC and LVS of the GDS; the
hand-off target; the frozen outline and a buffer at every port; the scan
shift and four-state reset simulations; and the release notes, which say
what release 1.0 will hold.

Open: the sign-off of the repaired RTL. make-signoff-12 reached the end with
every check passing except electrical, which failed only on a pending row
that no longer had a miss under it; the row is removed and sign-off has not
been run again on that database. A full run needs about 6.5 h on this
machine, and the ECO's first two rounds are now stages of their own, so a
stopped run starts again at the round it had not finished.
Release 1.0 waits for a `make signoff` of one commit from a clean checkout
whose sign-off passes with every project check.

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
