# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run make-signoff-8](runs/images/make-signoff-8.png)

The block is **not signed off**, and release 1.0 is not made. The RTL was
frozen at commit ee716f9 ([runs/freeze.rst](runs/freeze.rst)) with its
outline, die 2136.70 x 1651.04 um and core 2116.46 x 1629.28 um, and changed
twice since then, each time because a bench check failed on it
([runs/function-5.rst](runs/function-5.rst)).

The latest full run is make-signoff-8
([runs/make-signoff-8.rst](runs/make-signoff-8.rst)): `make signoff` from a
clean checkout of commit 1e45ceb at 8 threads. Its global route stage
stopped at -0.229 ns after the antenna repair, and the same build folder was
resumed at the global route with commits 94cb703 and 97a4c1b, which repair
again after the antenna repair in a session of their own and give the
incremental reroutes a congestion report of their own. It is therefore not
a sign-off from a clean checkout. Its sign-off ended SIGNOFF FAIL with 26
checks passing, DRC, LVS, antenna, IR drop, every slack item (setup +0.457
ns, hold +0.032 ns), clocks, crossings, equivalence, the bench, coverage
and mutants among them. What did not pass:

* electrical is open with 8 slew pins (1.552 ns at the worst) and 1
  capacitance pin (119.3 fF against 115.4 fF) at ss, against 192 and 7 in
  make-signoff-6;
* slack failed only on its pending row for setup, under which nothing fails
  any more, and that row is gone;
* lock failed only because the clone's neighbouring lock folder was an older
  copy; with a current copy the lock check passes on the same build;
* our clock figures fail on clk_adc: 3.620 ns of insertion delay in func and
  3.501 ns in shift at ss, against 3.5 ns, with the skew at 0.575 ns.

The next full run, make-signoff-9 ([runs/make-signoff-9.rst](runs/make-signoff-9.rst)),
`make signoff` of commit 728dd1e from a clean checkout, stopped after 47
minutes in the global route report, before detailed routing, so it gave no
verdict. The main route had listed one edge over the layers' summed tracks
while its table by layer showed no overflow. The head keeps the main
route's congestion report apart from the reroutes' and reports such edges
apart. It also holds the tree's upper clock nets to met3 and met4 after the
global route and in the ECO (clock-route-1,
[runs/clock-route-1.rst](runs/clock-route-1.rst)). Rerouted so,
make-signoff-8's ECO result reads 3.469 ns of clk_adc insertion at ss
instead of 3.613 ns. A trial of the head in make-signoff-9's build folder,
resumed at the global route (make-signoff-9b,
[runs/make-signoff-9b.rst](runs/make-signoff-9b.rst)), routed to 0
violations and read 3.347 ns in func and 3.270 ns in shift, skew 0.434 ns,
on its routed extraction before the ECO; the landing stopped it in the
ECO, so it has no sign-off. The clock tree rules of cts-13
([runs/cts-13.rst](runs/cts-13.rst)) and the second ECO round of eco-13
([runs/eco-13.rst](runs/eco-13.rst)) are in no full run yet either. Every
miss is listed in [signoff/pending](signoff/pending).

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)).
make-signoff-8 ran commit 1e45ceb to the clock tree and 97a4c1b from the
global route on. function-5 ran the RTL and bench of commit 1448f91, which
make-signoff-8 has too. SRAM timing and power rest on the macros'
typical-corner model alone and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, func (routed, extracted) | >= 0 | +0.457 ns (-1.289 ns in make-signoff-6) | make-signoff-8 |
| Setup slack at tt and ff, func, and shift at every corner | >= 0 | met, +3.641 ns at tt and +4.252 ns at ff in func, +15.181 ns in shift at ss | make-signoff-8 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met, +0.032 ns at the worst (shift, ff), +0.054 ns in func at ff | make-signoff-8 |
| Recovery and removal at ss and ff, both modes | >= 0 | met, removal +0.172 ns at the worst (func, ff) | make-signoff-8 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.575 and 0.240 ns (both modes), routed and extracted | make-signoff-8 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | clk_adc 3.620 ns in func (**miss**) and 3.501 ns in shift (**miss**), clk_pkt 2.941 and 2.942 ns | make-signoff-8 |
| Slew and capacitance at ss | within limits | 8 and 1 pins over (**miss**); none at tt and ff | make-signoff-8 |
| Antenna rule | no net | none | make-signoff-8 |
| Outline (die area goal) | die 2136.70 x 1651.04 um | 2136.70 x 1651.04 um | make-signoff-8 |
| Utilization at the floorplan | 45% | 45.0% on the frozen outline with the RTL of commit 1448f91 (46.1% after placement in make-signoff-8) | function-5 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check, floorplan check) | make-signoff-8 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS 11 of 11 (SRAMs as black boxes) | make-signoff-8 |
| Static IR drop per rail | <= 3% | 0.033% (0.592 mV) on VDD and 0.035% (0.629 mV) on VSS, fed over every met5 pin shape of the block, so the top's own drop comes on top (an estimate, 3 mW a macro) | make-signoff-8 |
| Power, workload at R = 16 | none | 130.3 mW at tt over the whole workload (an estimate for the SRAMs) | make-signoff-8 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 106,872 | make-signoff-8 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | make-signoff-8 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | make-signoff-8 |
| Restart run: cycles | < 50,000 | 37,819 | make-signoff-8 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | make-signoff-8 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 at the worst (each event in [doc/restart_results.rst](doc/restart_results.rst)) | make-signoff-8 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | 97.7% and 96.9% | make-signoff-8 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | make-signoff-8 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,351 flops, 0 errors on the final netlist | make-signoff-8 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | make-signoff-8 |

The integration notes quote make-signoff-3 and the hand-off views that
`make handoff` built from its database, except for the pin spans, which are
make-signoff-8's.
`make handoff` built every view from make-signoff-8's database; of them only the abstract (for the pin spans) and two timing reports, which agree with the sign-off, were read.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/); the review table, with row F3 now fixed in the
documents; the reference model and its vectors; the RTL with its two
changes after freeze; the self-checking testbench (18 of 18 items pass
through the sign-off command in make-signoff-8, with line and branch
coverage); constraints for the `func` and `shift` modes; the flow to GDS
with scan replacement, eight stitched chains, our own clock trees, buffers
beside the SRAM pins, macro edges on the global route's grid, repair on the
global route's parasitics before and after the antenna repair, antenna
repair and a timing ECO stage that routes clean; setup, hold, recovery and
removal at every corner in both modes; DRC and LVS of the GDS; the global
route report; the hand-off target; the frozen outline and a buffer at every
port; the scan shift and four-state reset simulations; and the release
notes, which say what release 1.0 will hold.

Open, each listed in [signoff/pending](signoff/pending): the clk_adc
insertion delay at ss (3.620 ns in make-signoff-8), whose latest sink sat
behind a root net that the global route had spilled onto met1 and met2,
which the head now moves back to met3 and met4 (clock-route-1, 3.469 ns on
make-signoff-8's ECO result); and slew and capacitance at ss on the few
nets that the ECO's reroute leaves over their limits, which a second ECO
round now repairs (eco-13, on make-signoff-8's ECO result). Neither fix is
in a full run yet. Release 1.0 waits for a `make signoff` of one commit
from a clean checkout whose sign-off passes with every project check.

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
| `make route-report` | the global route report, which `make route` also runs: detoured nets, overflow edges by floorplan region and layer, and a picture of each layer's use, in `build/flow/route_report/` (`make flow-route-report-fault` shows it failing on a database without guides) |
| `make handoff` | the hand-off views of the finished block in `build/handoff/`: GDS, abstract LEF, netlists, SPEF, a timing model, SDC and timing report for each mode and corner, the reset timing report, and the pin order |
| `make signoff` | the flow to GDS, then the whole `signoff` run and the project's own checks (floorplan, clock figures, scan shift, four-state reset) |
| `make clock-figures`, `make scan-sim`, `make reset-sim` | the project's own checks on one database (`CLOCK_DB=`, `SCAN_DB=`) |
| `make reset-report` | recovery and removal of every reset endpoint group, both modes at ss and ff (`RESET_DB=`); a report for the hand-off, judged by `signoff` |

The test command, which `.ci/run` calls, is `make ci`. Build products go to
`build/`.
