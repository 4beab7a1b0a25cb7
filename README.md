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
once since then: a reload of FIR_TAPS alone now restarts the running
channels, as the interface specification says, because a bench check
failed on it.

The latest full run is make-signoff-6
([runs/make-signoff-6.rst](runs/make-signoff-6.rst)): `make signoff` from a
clean checkout of commit cb6313e, at 14 threads, from 04:04 UTC. The sign-off command had reported every check but DRC
when this was committed, and the verdict is SIGNOFF FAIL, because setup at ss in
func fails (-1.289 ns on 114 endpoints); electrical is open. Everything
else that it reported passes, LVS, antenna, IR drop, power, clocks,
crossings, equivalence, gate simulation, the bench, coverage and mutants
among them. The project's own checks, which `make signoff` runs after the
command, had not run; the clock figures check, run by hand on the same
database and SPEF, passes.

The run before it that reached sign-off, make-signoff-3 (commit 18beb7a),
ended SIGNOFF OPEN with setup met (+0.168 ns at ss), 136 slew and 6
capacitance pins over at ss, and clk_adc insertion at 3.522 ns. make-signoff-6
brings the insertion delay within its limit (3.400 ns) through the moved
clk_adc pin and the one-stage trunk, but its ECO, which splits long nets at
the middle, left setup at ss 1.289 ns short on 114 endpoints, with the
worst paths through one CIC control net that the global route had taken
over 3,961 um of guides,
and its repair added buffers on nets without parasitics, which left 192
slew and 7 capacitance pins over at ss.

Two ECO fixes came after cb6313e and are in no full run yet: long nets are
cut into pieces of at most 1,200 um of guides (commit 2b85bec, tried in
eco-12 on make-signoff-3's routed database), and a buffer for a net over its
limits goes to the driver's pin, not to the driver's origin (commit 11d81a3).
A 10% margin on the ECO's repair was tried in eco-12 and dropped, because
it doubled the buffers sized without parasitics. Every miss is listed in
[signoff/pending](signoff/pending).

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)).
make-signoff-6 ran commit cb6313e and make-signoff-3 commit 18beb7a, both
from a clean checkout, and function-4 ran commit 44fc3eb. SRAM timing and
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
| Utilization at the floorplan | 45% | 44.8% on the frozen outline (46.1% after placement in make-signoff-6) | place-11 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check, floorplan check) | make-signoff-6 |
| DRC and LVS of the GDS | clean | LVS 11 of 11 (SRAMs as black boxes); DRC had not finished when this was committed (0 markers in make-signoff-3) | make-signoff-6 |
| Static IR drop per rail | <= 3% | 0.04% (0.775 mV) on VDD and 0.03% (0.617 mV) on VSS, fed over every met5 pin shape of the block, so the top's own drop comes on top (an estimate, 3 mW a macro) | make-signoff-6 |
| Power, workload at R = 16 | none | 132.4 mW over the whole workload, of which 39.1 mW SRAM (an estimate); the power check passes in make-signoff-6, whose figure was not read | make-signoff-3 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 106,557 | make-signoff-6 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | make-signoff-6 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | make-signoff-6 |
| Restart run: cycles | < 50,000 | 37,819 | make-signoff-6 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | make-signoff-6 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 at the worst (each event in [doc/restart_results.rst](doc/restart_results.rst)) | make-signoff-6 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | the coverage check passes (97.3% and 96.6% in make-signoff-3) | make-signoff-6 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | make-signoff-6 |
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
data, control writes during a stop or start, a full data queue at a restart
and a register written twice; the review table; the reference model and its
vectors; the RTL with the FIR_TAPS restart; the self-checking testbench (18 of 18
items pass through the sign-off command in make-signoff-6, with line and
branch coverage); constraints for the `func` and `shift`
modes; the flow to GDS with scan replacement, eight stitched chains, our own
clock trees, buffers beside the SRAM pins, antenna repair and a timing ECO
stage that routes clean; the clk_adc insertion delay and skew on both
trees (make-signoff-6); the hand-off target with timing reports for both
modes at every corner and the reset timing report, built from
make-signoff-3's database; the integration notes from that run; the frozen
outline and a buffer at every port; and the scan shift and four-state reset
simulations.

Open, each listed in [signoff/pending](signoff/pending): setup at ss in
func, whose miss in make-signoff-6 comes from a CIC control net that the
global route took round the block and the ECO's split of it; slew and
capacitance at ss, from buffers that the ECO's repair sizes without
parasitics and from long nets; a restart context that a full context queue
drops; and a packet finished across a slip. The two ECO fixes after
cb6313e await a full run, and the detour of long nets at the global route
is the cause still to remove. Release 1.0 waits for a `make signoff` of one
commit whose sign-off has no miss beyond the pending rows' best figures.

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
