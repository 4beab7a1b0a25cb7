# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run closure-1](runs/images/closure-1.png)

The block is **not signed off**. The RTL was frozen at commit ee716f9
([runs/freeze.rst](runs/freeze.rst)) with its outline, die 2136.70 x
1651.04 um and core 2116.46 x 1629.28 um, and changed once since then: a
reload of FIR_TAPS alone now restarts the running channels, as the
interface specification says, because a bench check failed on it.

The latest full run is closure-1 ([runs/closure-1.rst](runs/closure-1.rst)):
the present flow from synthesis through the ECO to the sign-off command and
the project's checks, at 8 threads, from the clock tree on at commit
657257e. It is not a clean checkout of one commit, and its die is one site
(0.46 um) wider than the frozen outline, because the floorplan script then
still sized the core from the cell area. That script now sets the frozen
outline (commit dd546b4, checked through placement in place-11). In
closure-1 the sign-off command ends SIGNOFF FAIL with 25 checks passing.
Setup and hold are met in both modes at every corner, the ECO routes clean
with no antenna net, and DRC, LVS, IR drop, power, crossings, equivalence,
the bench, coverage and mutants pass. Open: 243 slew and 16 capacitance
pins at ss, three scan inputs without a port buffer, the die area (the
outline above), and clk_adc insertion delay at ss (3.639 ns against
3.5 ns). Every miss is listed in [signoff/pending](signoff/pending).

Since closure-1 the flow has changed where those misses start, each change
tried in a trial run on closure-1's or place-11's databases, and none yet in a
full run. The ECO keeps the old guides of nets that its incremental global
route sent round the die: on closure-1's routed database that cut the slew
misses to 193 pins and the capacitance misses to 9 (eco-7, partial
sign-off). Port buffers now sit at their pins, each scan input gets its own
buffer, and clock balancing puts no delay cell in front of a group fed
across a macro (place-13, through the clock tree). A repair of slew and
capacitance on the global route's parasitics was tried in three trial runs and
is not in the flow (grt-16 to grt-18).

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)). closure-1
ran commit 657257e from the clock tree on, place-11 commit dd546b4, and
make-signoff-2 commit 89d506a. SRAM timing and power rest on the macros'
typical-corner model alone and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, func (routed, extracted) | >= 0 | +0.086 ns (SRAM read data paths +1.881 ns at the worst, an estimate) | closure-1 |
| Setup slack at tt and ff, func, and shift at every corner | >= 0 | +3.148 ns at tt, +4.131 ns at ff, shift +14.933 ns or more | closure-1 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met, worst +0.007 ns (shift, ff) | closure-1 |
| Recovery and removal at ss and ff, both modes | >= 0 | met (sign-off slack check) | closure-1 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.495 and 0.339 ns (both modes), routed and extracted | closure-1 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | clk_adc 3.639 ns in func and 3.524 ns in shift (**miss**), clk_pkt 2.963 and 2.970 ns | closure-1 |
| Clock pin slew at tt | <= 150 ps | 127.5 ps | closure-1 |
| Slew and capacitance at ss | within limits | 243 and 16 pins over (**miss**); 661 and 238 in make-signoff-2; 193 and 9 with the ECO's guide fix on closure-1's routed database | closure-1, eco-7 |
| Port buffers | every switching port | scan_in[5] to scan_in[7] without one (**miss**); fixed in the stitching script, checked at placement | closure-1, place-13 |
| Antenna rule | no net | none | closure-1 |
| Outline (die area goal) | die 2136.70 x 1651.04 um | 2137.16 x 1651.04 um (**miss**, fixed in the floorplan script) | closure-1 |
| Utilization at the floorplan | 45% | 44.8% on the frozen outline | place-11 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check) | closure-1 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS 11 of 11 (SRAMs as black boxes) | closure-1 |
| Static IR drop per rail | <= 3% | 0.036% (0.646 mV), fed over every met5 pin shape of the block, so the top's own drop comes on top (an estimate, 3 mW a macro) | closure-1 |
| Power, workload at R = 16 | none | 128.7 mW over the whole workload, of which 39.1 mW SRAM (an estimate) | closure-1 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 106,550 | closure-1 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | closure-1 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | closure-1 |
| Restart run: cycles | < 50,000 | 37,819 | closure-1 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | closure-1 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 at the worst (each event in [doc/restart_results.rst](doc/restart_results.rst)) | closure-1 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | 97.3% and 96.6% | closure-1 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 18 with a bench check of a reload during an evaluation (27 and 17 in closure-1) | function-4 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,338 flops, 0 errors on the routed netlist | closure-1 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | closure-1 |

The restart table in [doc/restart_results.rst](doc/restart_results.rst) is
generated by `scripts/restart_table.py` from the bench's restart run at
commit 2c6ffed.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/), including the order of a restart context and its
data, control writes during a stop or start, a full data queue at a restart
and a register written twice; the review table; the reference model and its
vectors; the RTL with the FIR_TAPS restart; the self-checking testbench (12
runs, all passing through the sign-off command, with line and branch
coverage and both mutant bars met); constraints for the `func` and `shift`
modes; the flow to GDS with scan replacement, eight stitched chains, our own
clock trees, buffers beside the SRAM pins, antenna repair and a timing ECO
stage that routes clean (the router's tile-edge stop is found and avoided,
[runs/eco-6.rst](runs/eco-6.rst)); setup on the SRAM read data; the
hand-off target with timing reports for both modes at every corner and the
reset timing report; the integration notes; the rtl comparison; and the
scan shift and four-state reset simulations.

Open, each listed in [signoff/pending](signoff/pending): a clean
`make signoff` of one commit on the frozen outline, which is the next run
and the first with the fixes of eco-7 and place-13; slew and capacitance at
ss; clk_adc insertion delay at ss, where the trunk from the west pin runs
round the coefficient SRAM and is not fixed; a restart context that a full
context queue drops; and a packet finished across a slip. Shift-mode hold at
ff was thin in closure-1 (+0.007 ns), and the ECO now treats links within
30 ps as misses. Release 1.0 waits for sign-off.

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
| `make handoff` | the hand-off views of the finished block in `build/handoff/`: GDS, abstract LEF, netlists, SPEF, a timing model, SDC and timing report for each mode and corner, the reset timing report, and the pin order |
| `make signoff` | the flow to GDS, then the whole `signoff` run and the project's own checks (floorplan, clock figures, scan shift, four-state reset) |
| `make clock-figures`, `make scan-sim`, `make reset-sim` | the project's own checks on one database (`CLOCK_DB=`, `SCAN_DB=`) |
| `make reset-report` | recovery and removal of every reset endpoint group, both modes at ss and ff (`RESET_DB=`); a report for the hand-off, judged by `signoff` |

The test command, which `.ci/run` calls, is `make ci`. Build products go to
`build/`.
