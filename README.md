# Coquimbo-DDC

Coquimbo-DDC is the receive down-converter of a ground-station digitizer, in
sky130hd at 81.92 MHz. It takes two channels of 16-bit I/Q samples, removes
the satellite's Doppler with an NCO driven by an ephemeris polynomial,
decimates each channel by R = 16 to 256 through a CIC and a compensation
FIR, resamples it with a Farrow filter to follow the range delay, and sends
the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control packets
arrive on a second stream. It has four asynchronous clocks, a stoppable ADC
clock, a root clock gate per channel and seven SRAM macros.

![Placed block, run place-2](runs/images/placed.png)

The block is **not signed off**. It is at the trial-netlist stage: the full
RTL passes its testbench and is placed on the designed floorplan; the clock
trees, routing, GDS and the whole sign-off run are not done yet.

## Targets and results

Figures come from commits 8e22f47 to 865c4bd, as each row's run says (see
[runs/index.rst](runs/index.rst)). "Not measured" means that the run which
measures it has not been made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at ss, clk_adc (placed, ideal clocks) | >= 0 (trial target > -0.6 ns) | +0.387 ns | place-2 |
| Setup slack at ss, clk_pkt (placed) | >= 0 | +2.060 ns | place-2 |
| Hold slack at ff (placed) | >= 0 | +0.095 ns | place-2 |
| Recovery and removal at ss and ff | >= 0 | not measured | |
| Skew, clk_adc and clk_pkt | <= 0.6 ns | not measured | |
| Insertion delay, clk_adc and clk_pkt | <= 3.5 ns | not measured | |
| Utilization at the floorplan | 45% | 44.9% | place-2 |
| Outline | about 1.3 : 1 | 2200.18 x 1694.56 um core (1.298) | place-2 |
| Static IR drop per rail | <= 3% | not measured | |
| Synthesized cells (size bar 1.5 x 74,000) | <= 111,000 | 134,671 without buffers and ties (**miss**) | synth-1 |
| Decimated samples per R cycles, R = 16 | >= 1.0 | 1.0 | function-1 |
| Restart run: events (loss, gate) | >= 16 (>= 1, >= 1) | 16 (8, 8), plus one slip | function-1 |
| Restart run: cycles | < 50,000 | 37,819 | function-1 |
| Restart run: lost and duplicated packets | 0 and 0 | 0 and 0 | function-1 |
| Restart run: stamp error of the first sample | <= 2 periods | 0.473 | function-1 |
| Carrier loop latency | <= 24 clk_adc cycles | 9 at R = 16 and 256 | unit testbench |
| Line and branch coverage | >= 90% | pass | function-1 |
| Mutants caught | 26 of 30 and 14 of 20 | 26 and 17 | function-2 |

SRAM timing and power rest on the macros' typical-corner model alone and
are estimates.

## What is closed and what is open

Closed: the specification (the Coquimbo-DDC interface specification and design
plan, under doc/), the review
table, the reference model and its vectors, the full RTL, the self-checking
testbench (12 runs, all passing through the sign-off command, with line and
branch coverage and both mutant bars met), constraints
for the `func` and `shift` modes, and the flow through detailed placement
with scan replacement and eight stitched chains.

Open, each listed in [signoff/pending](signoff/pending) where the sign-off
command judges it: the cell count against the size bar, and everything after placement (clock
trees, routing, GDS, IR drop, recovery and removal, the whole sign-off run,
the scan shift and four-state reset simulations, and the skew and
insertion-delay script).

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off (only `SIGNOFF PASS` is signed off), and OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, KLayout,
Python 3 with pytest, and the sky130A kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model tests, unit testbenches, `signoff` lock, design, bench and mutants, the flow through placement with its floorplan check, and `signoff --early` on the placed database |
| `make bench` | the testbench on the RTL through `signoff` |
| `make unit` | the unit testbenches |
| `make cases` | regenerates the test vectors from the reference model |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns only when its inputs' content changes |

The test command, which `.ci/run` calls, is `make ci`. Build products go to
`build/`.
