# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run make-signoff-3](runs/images/make-signoff-3.png)

The block is **not signed off**. The RTL was frozen at commit ee716f9
([runs/freeze.rst](runs/freeze.rst)) with its outline, die 2136.70 x
1651.04 um and core 2116.46 x 1629.28 um, and changed once since then: a
reload of FIR_TAPS alone now restarts the running channels, as the
interface specification says, because a bench check failed on it.

The latest run that reached sign-off is make-signoff-3
([runs/make-signoff-3.rst](runs/make-signoff-3.rst)): `make signoff` from a
clean checkout of commit 18beb7a, at 8 threads, in 4 h 55 min. The sign-off
command ends SIGNOFF OPEN with 28 checks passing and one open, electrical.
Setup, hold, recovery and removal are met in both modes at every corner, the
outline is the frozen one, and DRC, LVS, antenna, IR drop, power, crossings,
equivalence, gate simulation, the bench, coverage and mutants pass. Open:
136 slew and 6 capacitance pins at ss, and clk_adc insertion delay at ss
(3.522 ns against 3.5 ns), which the project's clock figures check fails.
Every miss is listed in [signoff/pending](signoff/pending).

Since commit 18beb7a the ECO keeps the weakest buffers out of its own
repair, gives each net still over its slew or capacitance limit a buf_16 at
its driver (eco-8, eco-9), and splits each net over its limits with more
than 1,500 um of route guides halfway along them (eco-10, make-signoff-5).
On make-signoff-3's routed database that ECO leaves 6 slew pins and 1
capacitance pin over at ss, and none at tt or ff, with setup at +0.179 ns
(eco-11, sign-off's parasitics, slack and electrical checks only).
The clk_adc pin now sits north of the coefficient SRAM's rows, so the trunk
to the root mux is a clear L of about 1,285 um, and the trunk keeps one
repeater stage up to 1,400 um (clock-trunk-1, make-signoff-4).

Two later full runs stopped before sign-off. make-signoff-4 (commit 14a1f29)
was stopped after its clock tree because the new trunk had two repeater
stages. make-signoff-5 (commit 6ed25d3, 14 threads) routed the trunk over
1,368 um in place of 1,906 um, and on its routed database the latest clk_adc
sink is at 3.340 ns at ss before the ECO (3.491 ns in make-signoff-3), but
its ECO stopped at the placement check on an antenna diode that the route
stage had placed against a tie cell. The ECO frees such cells since commit
b447d6a, whose ECO and sign-off have not been run. Release 1.0 is not made,
because no `make signoff` of one commit has ended in a sign-off verdict with
these changes.

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)).
make-signoff-3 ran commit 18beb7a from a clean checkout, and function-4
commit 44fc3eb. SRAM timing and power rest on the macros' typical-corner
model alone and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, func (routed, extracted) | >= 0 | +0.168 ns | make-signoff-3 |
| Setup slack at tt and ff, func, and shift at every corner | >= 0 | +3.324 ns at tt, +4.112 ns at ff, shift +14.755 ns or more | make-signoff-3 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met, worst +0.003 ns (shift, ff) | make-signoff-3 |
| Recovery and removal at ss and ff, both modes | >= 0 | met, removal +0.456 ns at ss and +0.161 ns at ff (func) | make-signoff-3 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.348 and 0.283 ns (both modes), routed and extracted | make-signoff-3 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | clk_adc 3.522 ns in func (**miss**) and 3.339 ns in shift, clk_pkt 3.104 and 3.108 ns | make-signoff-3 |
| Clock pin slew at tt | <= 150 ps | 138.9 ps | make-signoff-3 |
| Slew and capacitance at ss | within limits | 136 and 6 pins over (**miss**); 243 and 16 in closure-1 | make-signoff-3 |
| Port buffers | every switching port | every port | make-signoff-3 |
| Antenna rule | no net | none | make-signoff-3 |
| Outline (die area goal) | die 2136.70 x 1651.04 um | 2136.70 x 1651.04 um | make-signoff-3 |
| Utilization at the floorplan | 45% | 44.8% on the frozen outline | place-11 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check, floorplan check) | make-signoff-3 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS 11 of 11 (SRAMs as black boxes) | make-signoff-3 |
| Static IR drop per rail | <= 3% | 0.037% (0.657 mV), fed over every met5 pin shape of the block, so the top's own drop comes on top (an estimate, 3 mW a macro) | make-signoff-3 |
| Power, workload at R = 16 | none | 132.4 mW over the whole workload, of which 39.1 mW SRAM (an estimate) | make-signoff-3 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 106,550 | make-signoff-3 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | make-signoff-3 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | make-signoff-3 |
| Restart run: cycles | < 50,000 | 37,819 | make-signoff-3 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | make-signoff-3 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 at the worst (each event in [doc/restart_results.rst](doc/restart_results.rst)) | make-signoff-3 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | 97.3% and 96.6% | make-signoff-3 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 18 with a bench check of a reload during an evaluation (27 and 17 in make-signoff-3) | function-4 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,338 flops, 0 errors on the routed netlist | make-signoff-3 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | make-signoff-3 |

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
reset timing report; the integration notes; the rtl comparison; the frozen
outline and a buffer at every port (make-signoff-3); and the scan shift and
four-state reset simulations.

Open, each listed in [signoff/pending](signoff/pending): slew and
capacitance at ss, whose fixes in the ECO await a full run; clk_adc
insertion delay at ss, 22 ps over in make-signoff-3, whose trunk fix has not
yet reached a final database; a restart context that a full context queue
drops; and a packet finished across a slip. Shift-mode hold at ff is met by
3 ps in make-signoff-3. The integration notes still quote make-signoff-2's
figures. Release 1.0 waits for a `make signoff` of one commit with the new
ECO and clock trunk.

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
