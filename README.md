# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run make-signoff-6](runs/images/make-signoff-6.png)

The block is **not signed off**, and release 1.0 is not made. The RTL was
frozen at commit ee716f9 ([runs/freeze.rst](runs/freeze.rst)) with its
outline, die 2136.70 x 1651.04 um and core 2116.46 x 1629.28 um, and changed
twice since then, each time because a bench check failed on it: a reload of
FIR_TAPS alone now restarts the running channels, and since commit 1448f91
the context queue keeps a slot for each channel's restart context and a
slip discards the data packet in assembly
([runs/function-5.rst](runs/function-5.rst)).

The latest full run is make-signoff-7
([runs/make-signoff-7.rst](runs/make-signoff-7.rst)): `make signoff` from a
clean checkout of commit 2b07c60, at 8 threads, from 11:14 UTC. Every stage
up to the ECO gave make-signoff-6's figures, and the landing stopped it in
the ECO, so it has no sign-off verdict. The latest sign-off figures are
therefore make-signoff-6's (commit cb6313e): SIGNOFF FAIL on setup at ss in
func (-1.289 ns on 114 endpoints), with electrical open (192 slew and 7
capacitance pins at ss) and DRC unfinished; every other check that it
reported passes, LVS, antenna, IR drop, power, clocks, crossings,
equivalence, gate simulation, the bench, coverage and mutants among them.
make-signoff-3 (commit 18beb7a) ended SIGNOFF OPEN with setup met and
electrical open.

The head differs from make-signoff-7's commit in three ways that no full run
has yet, each judged at the global route:

* the macro top edges sit 0.1 um below a line of the global route's 6.9 um
  grid (commit eaf8ce1), which took the main route's overflow from 214 to 0
  ([runs/grt-20.rst](runs/grt-20.rst));
* the global route stage repairs slew, capacitance and setup on its own
  parasitics and stops unless setup at ss is met and at most 50 nets are
  over their limits (commit e8e444a); trial-1, a flow from the floorplan
  with both changes, reached detailed routing with no overflow, setup
  +0.156 ns at ss and 26 nets over their limits on the route's parasitics,
  and 52 detoured nets against 103 in make-signoff-6
  ([runs/grt-21.rst](runs/grt-21.rst));
* the RTL change above (106,879 cells against 106,557).

A global route report now runs after every global route. Every miss is
listed in [signoff/pending](signoff/pending).

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)).
make-signoff-6 ran commit cb6313e and make-signoff-3 commit 18beb7a, both
from a clean checkout, and function-5 ran the RTL and bench of commit
1448f91 through the sign-off command's bench, mutants and coverage, with
its synthesis and floorplan in the landing checks' flow of commit 26ac004.
The layout figures are those of the RTL before commit 1448f91. SRAM timing and
power rest on the macros' typical-corner model alone and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, func (routed, extracted) | >= 0 | -1.289 ns on 114 endpoints (**miss**); +0.168 ns in make-signoff-3 | make-signoff-6 |
| Setup slack at tt and ff, func, and shift at every corner | >= 0 | met (44 of the 45 slack items pass; only setup at ss in func fails) | make-signoff-6 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met in every mode and corner (figures not read before this commit; worst +0.003 ns at shift, ff in make-signoff-3) | make-signoff-6 |
| Recovery and removal at ss and ff, both modes | >= 0 | met in every mode and corner | make-signoff-6 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.429 and 0.408 ns (both modes), routed and extracted | make-signoff-6 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | clk_adc 3.400 ns in func and 3.332 ns in shift, clk_pkt 3.043 and 3.080 ns | make-signoff-6 |
| Slew and capacitance at ss | within limits | 192 and 7 pins over (**miss**); 136 and 6 in make-signoff-3 | make-signoff-6 |
| Antenna rule | no net | none | make-signoff-6 |
| Outline (die area goal) | die 2136.70 x 1651.04 um | 2136.70 x 1651.04 um | make-signoff-6 |
| Utilization at the floorplan | 45% | 45.0% on the frozen outline with the RTL of commit 1448f91 (46.1% after placement) | function-5 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check, floorplan check) | make-signoff-6 |
| DRC and LVS of the GDS | clean | LVS 11 of 11 (SRAMs as black boxes); DRC had not finished when this was committed (0 markers in make-signoff-3) | make-signoff-6 |
| Static IR drop per rail | <= 3% | 0.04% (0.775 mV) on VDD and 0.03% (0.617 mV) on VSS, fed over every met5 pin shape of the block, so the top's own drop comes on top (an estimate, 3 mW a macro) | make-signoff-6 |
| Power, workload at R = 16 | none | 132.4 mW over the whole workload, of which 39.1 mW SRAM (an estimate); the power check passes in make-signoff-6, whose figure was not read | make-signoff-3 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 106,879 (106,557 in make-signoff-6) | function-5 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | function-5 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | function-5 |
| Restart run: cycles | < 50,000 | 37,819 | function-5 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | function-5 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 at the worst (each event in [doc/restart_results.rst](doc/restart_results.rst)) | function-5 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | 97.7% and 96.9% | function-5 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | function-5 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,338 flops, 0 errors on the routed netlist | make-signoff-3 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | make-signoff-3 |

The restart table in [doc/restart_results.rst](doc/restart_results.rst) is
generated by `scripts/restart_table.py` from the bench's restart run in
make-signoff-6. The integration notes quote make-signoff-3 and the hand-off
views that `make handoff` built from its database (41 minutes); no hand-off
views were built from make-signoff-6's database.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/), including the order of a restart context and its
data, a full context queue, a slip with a data packet open, control writes
during a stop or start, a full data queue at a restart and a register
written twice; the review table, with the reading of the changed floorplan
section (rows F1 to F4); the reference model and its vectors; the RTL with
its two changes after freeze; the self-checking testbench (18 of 18 items
pass through the sign-off command in function-5, with line and branch
coverage); constraints for the `func` and `shift` modes; the flow to GDS
with scan replacement, eight stitched chains, our own clock trees, buffers
beside the SRAM pins, macro edges on the global route's grid, repair on the
global route's parasitics, antenna repair and a timing ECO stage that
routes clean; the global route report; the clk_adc insertion delay and skew
on both trees (make-signoff-6); the hand-off target with timing reports for
both modes at every corner and the reset timing report, built from
make-signoff-3's database; the integration notes from that run; the frozen
outline and a buffer at every port; and the scan shift and four-state reset
simulations.

Open, each listed in [signoff/pending](signoff/pending): setup at ss in
func and slew and capacitance at ss, whose causes in make-signoff-6 were
the global route's detours and the ECO's repair without parasitics. The
head removes the detours at their cause (no overflow, no net over 1,697 um
of guides in trial-1) and repairs on the global route's parasitics, but no
full run has it yet. The ECO now reports setup, hold and the nets over their
limits on its own extraction after its reroute (read on make-signoff-6's
ECO result: -1.278 ns against the sign-off's -1.289 ns), in no full run
yet. The integration notes give the pin positions of
make-signoff-3, and every west and east pin now sits 0.68 um lower (review
row F3). Release 1.0 waits for a `make signoff` of one commit whose
sign-off has no miss beyond the pending rows' best figures.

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
