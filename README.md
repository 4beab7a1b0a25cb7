# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Routed block, run make-signoff-2](runs/images/routed.png)

The block is **not signed off**. The RTL is frozen (commit ee716f9, see
[runs/freeze.rst](runs/freeze.rst)) with its outline: die 2136.70 x
1651.04 um, core 2116.46 x 1629.28 um. `make signoff` has run from a clean
checkout of commit 89d506a to the end (make-signoff-2, 4 h 31 min): the
flow to GDS, the whole sign-off run and the project's checks. The sign-off
run ends SIGNOFF FAIL with 25 checks passing, among them DRC, LVS, hold and
recovery and removal in both modes at every corner, clock pin slew and port
skew, IR drop, power, equivalence, gate simulation, the crossings, the
testbench, coverage and mutants. Setup misses by 3.31 ns at ss on 13
endpoints, SRAM read data registers at the worst of them, slew and capacitance are over on 661 and 238 pins, 9
nets break the antenna rule after the ECO's reroute, and the rtl check
failed only a pending row that nothing fails any more. The project's own
checks pass: floorplan, clock figures with reset timing, scan shift and
four-state reset. The misses are listed in [signoff/pending](signoff/pending).

The setup, slew and capacitance misses come mostly from the SRAM read data
outputs, which face the outer rows and which the ECO buffered under
wire-load estimates. The flow has moved on since make-signoff-2 (sram-1):
a buffer now sits beside every used read data output, the 13 um of each
outer row next to its macro keep their rows for these buffers, and the ECO
takes up to three antenna rounds. A trial of that flow placed and routed
the block clean (route-3, no capacitance miss on the read data outputs at
the clock tree stage), but its ECO stopped on a pin access error
(DRT-1231) whose cause is not found, so the present flow has not been
through the ECO and sign-off.

## Targets and results

Each figure names its run (see [runs/index.rst](runs/index.rst)). The
figures of make-signoff-2 come from commit 89d506a and those of place-10
from commit cc0d0f5. SRAM timing and power rest on the macros'
typical-corner model alone and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, func (routed, extracted) | >= 0 | -3.311 ns (**miss**, 13 endpoints, SRAM read data at the worst) | make-signoff-2 |
| Setup slack at tt and ff, func, and shift at every corner | >= 0 | +0.487 ns at tt, met elsewhere | make-signoff-2 |
| Hold slack at ss, tt and ff, both modes (routed, extracted) | >= 0 | met, worst +0.018 ns (shift, ff) | make-signoff-2 |
| Recovery and removal at ss and ff, both modes | >= 0 | met on all 2,265 asynchronous pins, worst removal +0.230 ns at ff | make-signoff-2 |
| Skew, clk_adc and clk_pkt at ss | <= 0.6 ns | 0.352 and 0.489 ns (both modes), routed and extracted | make-signoff-2 |
| Insertion delay, clk_adc and clk_pkt at ss | <= 3.5 ns | 3.415 and 3.118 ns in func, 3.438 and 3.349 ns in shift, routed and extracted | make-signoff-2 |
| Clock pin slew at tt | <= 150 ps | 117.4 ps | make-signoff-2 |
| Slew and capacitance at ss | within limits | 661 and 238 pins over (**miss**) | make-signoff-2 |
| Antenna rule | no net | 9 nets (**miss**) | make-signoff-2 |
| Utilization at the floorplan | 45% | 44.8% | place-10 |
| Outline | about 1.3 : 1 | core 2116.46 x 1629.28 um (1.299) | make-signoff-2 |
| Signals on met1 to met4, grid on met4 and met5 | as stated | met (routing check) | make-signoff-2 |
| DRC and LVS of the GDS | clean | DRC 0 markers, LVS 11 of 11 (SRAMs as black boxes) | make-signoff-2 |
| Static IR drop per rail | <= 3% | 0.037% on VDD (0.667 mV) and 0.038% on VSS (0.692 mV), fed over every met5 pin shape of the block, so the top's own drop comes on top | make-signoff-2 |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 106,526 | make-signoff-2 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | make-signoff-2 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | make-signoff-2 |
| Restart run: cycles | < 50,000 | 37,819 | make-signoff-2 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | make-signoff-2 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 | make-signoff-2 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | 97.3% and 96.6% | make-signoff-2 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 17 | make-signoff-2 |
| Scan shift through every chain | no wrong bit | 8 chains, 13,330 flops, 0 errors on the routed netlist | make-signoff-2 |
| No control output unknown after reset | none | none, RTL and synthesized netlist | make-signoff-2 |

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and
design plan, under doc/), the review table, the reference model and its
vectors, the full RTL (frozen), the self-checking testbench (12 runs, all
passing through the sign-off command, with line and branch coverage and both
mutant bars met), constraints for the `func` and `shift` modes, the flow to
GDS with scan replacement, eight stitched chains, our own clock trees,
buffers beside the SRAM pins, antenna repair and a timing ECO stage, the
hand-off views target, `make signoff` from a clean checkout to the end with
the whole sign-off run, the clock tree targets after routing, the rtl
comparison, the scan shift simulation, the four-state reset simulation, and
the clock figures and reset timing scripts.

Open, each listed in [signoff/pending](signoff/pending): setup at ss, slew
and capacitance, and antenna on make-signoff-2; the ECO of the present
flow, which stopped on a pin access error in its trial (sram-1); and a
reload of FIR_TAPS alone, which does not restart a running channel as the
specification says (the RTL is frozen).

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
