Runs
====

One row for each run that decided something. Timing is setup at the slow
corner (ss, 100 C, 1.60 V) and hold at the fast corner (ff, -40 C, 1.95 V),
with 5% OCV, 10% on the SRAMs and each clock's uncertainty; clocks are ideal
before the clock tree. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS clk_adc / clk_pkt (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - 4e89ce6
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 891,382
     - :doc:`synth-1`
   * - place-1
     - 4e89ce6
     - detailed placement
     - +2.01 / +2.00
     - 0
     - +0.128
     - not run
     - not run
     - 1,039,328
     - :doc:`place-1`
   * - place-2
     - 8e22f47
     - detailed placement
     - +0.387 / +2.060
     - 0
     - +0.095
     - not run
     - not run
     - 1,057,046
     - :doc:`place-1`
   * - function-1
     - ee716f9
     - bench, coverage, mutants
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - :doc:`function-1`
   * - function-2
     - 865c4bd
     - bench, coverage, mutants
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - :doc:`function-1`
   * - place-3
     - ee716f9
     - detailed placement (ABC speed script)
     - -1.99 / +1.25
     - -121.3
     - +0.031
     - not run
     - not run
     - not read
     - :doc:`synth-1`
   * - place-4
     - 44cf5df
     - detailed placement
     - +1.003 / +2.114
     - 0
     - +0.097
     - not run
     - not run
     - 928,718 (with taps)
     - :doc:`synth-1`
   * - cts-1
     - 1b5fa8d
     - clock tree, repaired
     - met after repair (ss, estimated)
     - 0
     - met (2,290 hold buffers)
     - not run
     - not run
     - not read
     - :doc:`cts-1`
   * - cts-2
     - bc25c52
     - clock tree, repaired
     - +0.248 (repair)
     - 0
     - -0.79 with margin, scan capture (RSZ-0064)
     - not run
     - not run
     - not read
     - :doc:`cts-1`
   * - grt-1
     - 1b5fa8d
     - global route, stopped
     - not read
     - not read
     - not read
     - not cleared after 60 iterations
     - not run
     - not read
     - :doc:`cts-1`
   * - grt-2
     - bc25c52
     - global route, stopped
     - not read
     - not read
     - not read
     - about 6,000 on 4,900 edges
     - not run
     - not read
     - :doc:`cts-1`
   * - place-5
     - f145ff1
     - detailed placement (port 0 to the band, 40 um outer rows)
     - +0.384 / +2.093
     - 0
     - +0.121
     - not run
     - not run
     - 931,252 (with taps)
     - :doc:`cts-1`
   * - place-6
     - d574a2c
     - detailed placement (outer rows blocked)
     - +1.131 / +2.145
     - 0
     - +0.096
     - not run
     - not run
     - 926,447 (with taps)
     - :doc:`cts-1`
   * - cts-4
     - d574a2c
     - clock tree, stopped in legalisation (DPL-0036)
     - not read
     - not read
     - met in the flow's constraints
     - not run
     - not run
     - not read
     - :doc:`cts-5`
   * - cts-5
     - b4806f1
     - clock tree, balanced and repaired
     - not read
     - not read
     - met in the flow's constraints (margin 0.15 ns)
     - not run
     - not run
     - not read
     - :doc:`cts-5`
   * - grt-5
     - b4806f1
     - global route, failed (GRT-0116)
     - not read
     - not read
     - not read
     - 107 (met2 72)
     - not run
     - not read
     - :doc:`route-1`
   * - grt-6
     - 030e232
     - global route, stopped
     - not read
     - not read
     - not read
     - 82 after 20 iterations
     - not run
     - not read
     - :doc:`route-1`
   * - grt-7
     - e14a3b4
     - global route, stopped in the incremental reroute
     - not read
     - not read
     - not read
     - 97 (met2 74)
     - not run
     - not read
     - :doc:`route-1`
   * - cts-6
     - 6ee3791
     - clock tree (cts-5 with cell names fixed)
     - not read
     - not read
     - met in the flow's constraints
     - not run
     - not run
     - not read
     - :doc:`route-1`
   * - grt-8
     - e13533b
     - global route with congestion kept, stopped in antenna repair (GRT-0232)
     - not read
     - not read
     - not read
     - 97 (met2 74)
     - not run
     - not read
     - :doc:`route-1`
   * - place-7
     - b105acd
     - detailed placement (140 um gaps, outer rows cut)
     - +1.190 / +2.019
     - 0
     - +0.101
     - not run
     - not run
     - 925,262 (with taps)
     - :doc:`route-1`
   * - grt-9
     - b105acd
     - clock tree, stopped reading an unfinished edit of the shift constraints (STA-2204)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`route-1`
   * - grt-10
     - b105acd
     - clock tree on place-7, stopped before any figures, when the pass ended
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - :doc:`route-1`
   * - cts-7
     - e8aa871, 8 threads
     - clock tree on place-7: insertion 4.642 / 3.905 ns, skew 0.241 / 0.275 ns (func, ss)
     - not read
     - not read
     - met in the flow's constraints
     - not run
     - not run
     - not read
     - :doc:`route-2`
   * - grt-11
     - e8aa871, 8 threads
     - global route, then stopped in antenna repair (GRT-0232)
     - not read
     - not read
     - not read
     - 66
     - not run
     - not read
     - :doc:`route-2`
   * - grt-12
     - 94c6275
     - global route and antenna repair (9,002 diodes, 26 nets left)
     - not read
     - not read
     - not read
     - 66
     - not run
     - not read
     - :doc:`route-2`
   * - cts-8
     - 2027604
     - own inverter trees on place-7: insertion 3.746 / 3.592 ns, skew 0.483 / 0.290 ns (func, ss)
     - not read
     - not read
     - +0.095 (flow's constraints, placement parasitics)
     - not run
     - not run
     - not read
     - :doc:`cts-8`
   * - grt-13
     - 2027604
     - global route and antenna repair on cts-8 (8,720 diodes, 21 nets left)
     - not read
     - not read
     - not read
     - 96
     - not run
     - not read
     - :doc:`cts-8`
   * - route-1
     - 815affd
     - detailed route of grt-12 with three antenna rounds, 0 routing violations, 22 SRAM input nets over the antenna ratio
     - see finish-1
     - see finish-1
     - see finish-1
     - none left
     - 0 (router)
     - not read
     - :doc:`drt-1`
   * - finish-1
     - 815affd
     - fill, final database and GDS of route-1, without the ECO stage
     - -0.790 / +1.272 (func, extracted)
     - -16.51
     - func met; shift -0.127 (input to port register)
     - none left
     - 0 (router markers and the kit's drc deck)
     - not read
     - :doc:`signoff-1`
   * - signoff-1
     - 815affd
     - sign-off checks on finish-1 in three parts; crossings again with the schemes written (pass)
     - -0.790 / +1.272
     - -16.51
     - func met; shift -0.240 at ss, -0.127 at ff
     - none left
     - 0 (drc deck); lvs passes
     - not read
     - :doc:`signoff-1`
   * - eco-1
     - 815affd
     - timing ECO on route-1 (64 shift hold delay cells, setup repair under estimates), still in its antenna reroute at the end of the pass
     - -0.457 before (nominal RC)
     - -7.293 before
     - shift -0.203 at ff before
     - none
     - 0 after the first reroute
     - not read
     - :doc:`eco-1`
   * - rtl-1
     - 71f1bb3
     - synthesis with the stream registers kept apart; rtl check on the synthesized netlist passes
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not read
     - :doc:`rtl-1`
   * - cts-9
     - c394338
     - clock tree on place-7 with inv_16 on falling levels, clkinv_16 leaves of 24 sinks, balancing that checks itself
     - +0.862 (flow constraints, placement RC)
     - 0
     - +0.146
     - not run
     - not run
     - not read
     - :doc:`cts-9`
   * - eco-2
     - 815affd, ECO scripts of 2ee7059
     - timing ECO on route-1: 64 shift hold delay cells, repair_design, setup repair with 4 clones under wire-load estimates, reroute clean, 20 antenna nets
     - +0.398 under estimates; -23.59 at sign-off
     - see signoff-2
     - shift met
     - none
     - 0 (router)
     - not read
     - :doc:`eco-2`
   * - signoff-2
     - b80efde (configuration)
     - whole sign-off run on finish-2 (route-1 with eco-2): 24 checks pass, slack and clocks fail, electrical, antenna and rtl open
     - -23.59 / met (func, extracted)
     - -4,331
     - met in both modes
     - none left
     - 0 (drc deck); lvs passes
     - not read
     - :doc:`signoff-2`
   * - eco-3
     - 815affd, ECO scripts of 22e5dff
     - timing ECO on route-1 with setup repair by sizing and pin swaps only; 23 antenna nets left
     - +0.391 under estimates; -1.01 at sign-off
     - see signoff-3
     - shift met
     - none
     - 0 (router)
     - not read
     - :doc:`eco-3`
   * - signoff-3
     - 22e5dff (configuration)
     - whole sign-off run on finish-3 (route-1 with eco-3): 24 checks pass; slack, clocks, electrical, antenna and rtl open
     - -1.01 / met (func, extracted)
     - -2.241
     - met in both modes
     - none left
     - 0 (drc deck); lvs passes
     - not read
     - :doc:`eco-3`
   * - function-3
     - d40dff0
     - bench check for packets cut by a slip; mutants 27 of 30 and 17 of 20
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - :doc:`function-3`
   * - place-8
     - c394338
     - placement of the clean build, target density 0.03 over the feasible 0.58
     - +1.269 / +2.160 (ideal clocks)
     - 0
     - +0.078
     - not run
     - not run
     - 926,078
     - :doc:`make-signoff-1`
   * - cts-10
     - c394338
     - clock trees of cts-9 with the SRAM input buffers on place-8; insertion and skew met at placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`make-signoff-1`
   * - grt-14
     - c394338
     - global route and antenna repair on cts-10 (6,023 diodes, 3 nets left)
     - not read
     - not read
     - not read
     - 150
     - not run
     - not read
     - :doc:`make-signoff-1`
   * - route-2
     - c394338 (22e5dff for the ECO)
     - detailed route of grt-14, 0 violations, 0 antenna nets; sign-off checks on it before the ECO
     - -0.081 / met (func, extracted)
     - -1.176
     - shift -0.047 at ff
     - none left
     - 0 (router)
     - not read
     - :doc:`make-signoff-1`
   * - make-signoff-2
     - 89d506a (clone of 0dabfda, fast-forwarded during placement)
     - make signoff from a clean checkout to the end: GDS, whole sign-off run (SIGNOFF FAIL, 25 pass), project checks
     - -3.311 / met (func, ss, extracted)
     - -21.18
     - +0.018 (shift, ff)
     - 150 at global route, none left
     - 0
     - 965,751
     - :doc:`make-signoff-2`
   * - cts-11
     - 38d2417 (first form)
     - clock tree of place-8 with buffers beside the SRAM read data outputs, no rows outside the macros; 192 of 208 output buffers 100 um or more away
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`sram-1`
   * - place-9
     - 38d2417
     - placement with rows kept in 13 um pin strips beside the row macros
     - +1.452 / +2.399 (ideal clocks)
     - 0
     - +0.112
     - not run
     - not run
     - 926,959
     - :doc:`sram-1`
   * - cts-12
     - 38d2417
     - clock tree of place-9; every SRAM output and input buffer within 30 um of its pin; 18 slew and capacitance misses under placement parasitics, none on dout1
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`sram-1`
   * - grt-15
     - 38d2417
     - global route and antenna repair on cts-12 (5,626 diodes, 1 net left)
     - not read
     - not read
     - not read
     - 163
     - not run
     - not read
     - :doc:`sram-1`
   * - route-3
     - 38d2417
     - detailed route of grt-15 at 6 threads, 0 violations after 8 iterations, 0 antenna nets; its ECO (eco-5) stopped on DRT-1231
     - not read
     - not read
     - not read
     - none left
     - 0 (router)
     - not read
     - :doc:`sram-1`
   * - place-10
     - cc0d0f5
     - place-9 with taps in the short row pieces beside the tables; early sign-off, placed and floorplan checks pass
     - +1.205 / +2.346 (ideal clocks)
     - 0
     - +0.033
     - not run
     - not run
     - 927,117
     - :doc:`sram-1`
   * - eco-6
     - 456eead
     - ECO of route-3 with the nets over tile edges released before each detailed route; routed to the end
     - not read
     - not read
     - not read
     - none left
     - 0 (router), 0 antenna nets
     - not read
     - :doc:`eco-6`
   * - place-11
     - dd546b4
     - placement of the FIR_TAPS RTL on the frozen outline (106,557 cells at synthesis); placed and floorplan checks and early sign-off pass, utilization 44.8%
     - +1.221 / +2.223 (ideal clocks)
     - 0
     - +0.148
     - not run
     - not run
     - 904,321
     - :doc:`closure-1`
   * - closure-1
     - 657257e (from the clock tree; earlier stages on content-equal d979f17)
     - make signoff to the end on a die one site wider than frozen: SIGNOFF FAIL, 25 checks passing, setup met, 243 slew and 16 capacitance pins open, clk_adc insertion 3.639 ns
     - +0.086 (worst, routed and extracted)
     - 0
     - +0.007 (shift, ff)
     - 197
     - 0 (router and DRC), 0 antenna nets
     - 965,256
     - :doc:`closure-1`
   * - place-12
     - dd546b4 with SLEW_MARGIN and CAP_MARGIN of 50 (not committed)
     - placement trial: 2,539 buffers from placement repair (978 in place-11); not taken
     - +0.516 / +2.267 (ideal clocks)
     - 0
     - +0.146
     - not run
     - not run
     - not read
     - :doc:`closure-1`
   * - eco-7
     - 55bf350 (ECO only, on closure-1's routed database)
     - ECO with the old guides kept for nets that the incremental global route sent round the die; finish, then sign-off's parasitics, slack and electrical checks only
     - +0.067 (worst, routed and extracted)
     - 0
     - +0.008 (shift, ff)
     - none left
     - 0 (router), 0 antenna nets
     - not read
     - :doc:`eco-7`
   * - place-13
     - a416e56 (placement from place-11's global placement), b9bda77 (clock tree)
     - port buffers at their pins and scan input buffers, placed and floorplan checks and early sign-off pass; clock tree with no delay cell on groups fed across a macro, estimate 3.126 ns
     - +1.180 / +1.726 (ideal clocks)
     - 0
     - +0.147
     - not run
     - not run
     - 930,268
     - :doc:`place-13`
   * - grt-16
     - place-13's tree, repair inside the incremental global route (two tries, not committed)
     - stopped: a legalisation of every cell inside the repair rerouted the whole die, GRT-0232
     - not read
     - not read
     - not read
     - 210 before the repair
     - not run
     - not read
     - :doc:`place-13`
   * - grt-17
     - place-13's tree, repair ahead of the antenna repair (not committed)
     - global route: 189 slew and 7 capacitance violations repaired, then 746 slew and 33 capacitance pins over after the antenna repair (global route parasitics); latest clk_adc sink 3.426 ns; not taken
     - not read
     - not read
     - not read
     - 210 before the repair
     - not run
     - not read
     - :doc:`place-13`
   * - grt-18
     - place-13's tree, antenna repair ahead of the repair (not committed)
     - stopped on EST-0104 after the antenna repair
     - not read
     - not read
     - not read
     - 210 before the repair
     - not run
     - not read
     - :doc:`place-13`
   * - function-4
     - 44fc3eb
     - bench check for SEGMENT_COUNT reloaded during an evaluation; mutants 27 of 30 and 18 of 20
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - :doc:`function-4`
   * - eco-8
     - f1c0764 (ECO only, on closure-1's routed database)
     - ECO with a buf_16 at the driver of each net still over its slew or capacitance limit after repair; finish, then sign-off's parasitics, slack and electrical checks only
     - +0.076 (worst, routed and extracted)
     - 0
     - +0.035 (shift, ff)
     - none left
     - 0 (router), 0 antenna nets
     - not read
     - :doc:`eco-8`
   * - make-signoff-3
     - 18beb7a (clean checkout)
     - make signoff to the end on the frozen outline: SIGNOFF OPEN, 28 checks passing, electrical open (136 slew and 6 capacitance pins at ss), clk_adc insertion 3.522 ns fails the clock figures check
     - +0.168 (worst, routed and extracted)
     - 0
     - +0.003 (shift, ff)
     - 210
     - 0 (router and DRC), 0 antenna nets
     - 977,994
     - :doc:`make-signoff-3`
   * - eco-9
     - b610462 (ECO only, on make-signoff-3's routed database)
     - ECO with driver buffers and no weak buffers in its repair; finish, then sign-off's parasitics, slack and electrical checks only: 86 slew and 2 capacitance pins at ss, parasitics failed on a buffer and a net of one name
     - +0.172 (worst, routed and extracted)
     - 0
     - +0.004 (shift, ff)
     - none left
     - 0 (router), 0 antenna nets
     - not read
     - :doc:`eco-9`
   * - clock-trunk-1
     - 81ebd25 with an uncommitted clock tree change (clock tree stage only, on make-signoff-3's placed database)
     - clock tree with a second clk_adc trunk repeater at the coefficient SRAM's corner: estimate 3.503 ns against 3.126 ns, change dropped
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - :doc:`clock-trunk-1`
   * - make-signoff-4
     - 14a1f29 (clean checkout)
     - make signoff stopped in global routing: the clk_adc trunk from the moved pin got two repeater stages, estimate 3.366 ns
     - +1.311 / +1.359 (placement, ideal clocks)
     - 0
     - +0.108 (placement)
     - not run
     - not run
     - 930,684
     - :doc:`make-signoff-4`
   * - eco-10
     - aead2a0 (ECO only, on make-signoff-3's routed database)
     - ECO with the long-net split: 13 nets split, detailed routing to 0 violations, then a crash (signal 11) in the first antenna round after 240 diodes were deleted
     - not timed
     - not timed
     - not timed
     - none left
     - 0 (router), then the crash
     - not read
     - :doc:`eco-10`
   * - make-signoff-5
     - 6ed25d3 (clean checkout)
     - make signoff stopped in the ECO: DPL-0033 on a diode that the route stage's antenna repair had placed against a conb_1; routed clk_adc trunk 1,368 um, latest clk_adc sink 3.340 ns before the ECO
     - +1.311 / +1.359 (placement, ideal clocks)
     - 0
     - +0.108 (placement)
     - not read
     - 0 (router)
     - 930,684 (placement)
     - :doc:`make-signoff-5`
   * - eco-11
     - 6ed25d3 (ECO only, on make-signoff-3's routed database)
     - ECO with the long-net split that keeps every diode; finish, then sign-off's parasitics, slack and electrical checks only: 6 slew and 1 capacitance pins at ss
     - +0.179 (worst, routed and extracted)
     - 0
     - +0.004 (shift, ff)
     - none left
     - 0 (router), 0 antenna nets
     - not read
     - :doc:`eco-11`
   * - eco-12
     - cb6313e with the split in pieces of 1,200 um and a 10% repair margin (ECO only, on make-signoff-3's routed database)
     - ECO, finish, then sign-off's parasitics, slack and electrical checks only: the two nets aimed at are cured, but 228 slew and 8 capacitance pins at ss from 35 repair buffers sized without parasitics; the margin was dropped
     - +0.085 (worst, routed and extracted)
     - 0
     - +0.005 (shift, ff)
     - none left
     - 0 (router), 0 antenna nets
     - not read
     - :doc:`eco-12`
   * - make-signoff-6
     - cb6313e (clean checkout)
     - make signoff to the sign-off command, SIGNOFF FAIL from every check but DRC, which had not finished at the landing: setup -1.289 ns at ss on 114 endpoints behind one CIC control net of 3,961 um of guides, 192 slew and 7 capacitance pins at ss; clk_adc insertion 3.400 ns, skew 0.429 ns
     - -1.289 / met (routed, extracted)
     - -55.78
     - met (every hold item passes)
     - 214 on 150 edges, 103 detoured nets (route report)
     - 0 (router), 0 antenna nets; DRC not finished
     - 930,684 (placement)
     - :doc:`make-signoff-6`
   * - grt-19
     - 01769e8 (global route only, on make-signoff-6's clock tree database, grid origin moved)
     - global route: the grid origin at (0, 6430) and (0, 5500) DBU left the overflow as it was; dropped
     - not timed
     - not timed
     - not timed
     - 216 on 152 edges, 69 detoured nets
     - not run
     - not read
     - :doc:`grt-20`
   * - grt-20
     - 01769e8 (global route only, on grt-19's database with the seven macros 0.9 um lower)
     - global route without overflow after six extra iterations; the macro top edges moved to 0.1 um below a grid line (commit eaf8ce1)
     - not timed
     - not timed
     - not timed
     - 0, 57 detoured nets (17 trees within their pins' box)
     - not run
     - not read
     - :doc:`grt-20`
   * - grt-21
     - 451b66c with the global route hook (harness on grt-20's database, 2 threads)
     - repair on the global route's parasitics: 43 nets over and -0.584 ns before, 0 and +0.171 ns after, 26 and +0.168 ns after the antenna repair; a second repair after it stopped on EST-0104
     - +0.168 (global route parasitics)
     - 0
     - +0.057 (global route parasitics)
     - 0
     - not run
     - not read
     - :doc:`grt-21`
   * - trial-1
     - eaf8ce1 (clean checkout through the clock tree at 6 threads) with the global route hook
     - global route without overflow; repair to 0 nets over and +0.371 ns, then 8,977 diodes and 460 jumpers, 26 nets over and +0.156 ns; clk_adc estimate 3.193 ns
     - +0.156 (global route parasitics)
     - 0
     - +0.018 (global route parasitics)
     - 0, 52 detoured nets (15 trees within their pins' box)
     - 0 after 25 detailed route iterations (51,039 at the first); antenna rounds and ECO not ended at the landing
     - not read
     - :doc:`grt-21`
   * - antenna-1
     - 63c9a8e with the global route hook (from trial-1's clock tree, 4 threads), the antenna repair's margin and diode varied
     - global route and antenna repair only, margin kept at 30%: 8,977 diodes and 26 nets over at 30% (as trial-1), 5,768 and 13 at 10%, and 2,426 and 1,618 diodes with hdll diode_8
     - +0.337 at 10% (global route parasitics)
     - 0
     - +0.019 (global route parasitics)
     - 0
     - not run
     - not read
     - :doc:`antenna-1`
   * - function-5
     - 608eef5 (bench checks), 1448f91 (RTL change)
     - bench checks for a full context queue and a slip with a packet open fail on the old RTL in four runs; with the RTL change 18 of 18 bench items pass, mutants 27 of 30 and 18 of 20, coverage 97.7% and 96.9%; 106,879 cells
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
     - :doc:`function-5`
   * - make-signoff-7
     - 2b07c60 (clean checkout, 8 threads)
     - make signoff stopped by the landing in the ECO's reroute; every stage to the routed block as make-signoff-6; the ECO cut 18 nets into pieces with 22 buffers and changed 225 cells
     - -3.832 before the ECO (routed, extracted, as make-signoff-6)
     - -388.8 before the ECO
     - +0.032 before the ECO
     - 214 on 150 edges (as make-signoff-6)
     - 0 (router)
     - 930,684 (placement)
     - :doc:`make-signoff-7`
   * - make-signoff-8
     - 1e45ceb (clean checkout, 8 threads), resumed at the global route with 94cb703 and 97a4c1b
     - make signoff, resumed at the global route after its readiness check stopped it at -0.229 ns; SIGNOFF FAIL with 26 checks passing, electrical open (8 slew and 1 capacitance pins at ss), lock failed on an older neighbouring copy, slack on its stale pending row; clk_adc insertion 3.620 ns at ss fails the clock figures
     - +0.457 (routed, extracted)
     - 0
     - +0.032
     - 0 (main route)
     - 0 (KLayout deck)
     - 974,905
     - :doc:`make-signoff-8`
   * - cts-13
     - de50290 with the clock tree rules (clock tree stage from make-signoff-8's placement, 3 threads)
     - clock tree stage: two roots at most below a channel gate, clkbuf_4 taps, six parts a tree; clk_adc estimate 3.317 to 3.208 ns, skew 0.435 ns, tt clock pin slew 129.8 ps at the worst; 3.323 ns on the global route's parasitics against 3.404 ns for make-signoff-8
     - +0.869 (placement parasitics)
     - 0
     - +0.025 (placement parasitics)
     - not run
     - not run
     - not read
     - :doc:`cts-13`
   * - eco-13
     - 076e00f, the ECO stage's scripts run again on make-signoff-8's ECO result (8 threads)
     - a second ECO round: 1 shift-mode hold delay cell, 3 cells resized and 1 buffer, 5 cells changed, rerouted to 0 violations and 0 antenna nets; 0 nets over their limits on its extraction, where the first round left 3
     - +0.451 (ECO's extraction)
     - 0
     - +0.055
     - 0
     - 0 (router)
     - not read
     - :doc:`eco-13`

   * - clock-route-1
     - 728dd1e with clock_guides.tcl, on make-signoff-8's ECO result (4 threads)
     - upper clock nets that the global route spilled onto met1 and met2 (19 nets, 3,885 um of guides) moved to met3 and met4 and routed again to 0 violations; clk_adc insertion at ss 3.613 to 3.469 ns in func and 3.495 to 3.360 ns in shift, skew 0.576 to 0.449 ns
     - +0.318 (ECO's figures)
     - 0
     - +0.101
     - not run
     - 0 (router)
     - not read
     - :doc:`clock-route-1`
   * - make-signoff-9
     - 728dd1e (clean checkout, 8 threads)
     - make signoff, stopped after 47 minutes by the route report: one 2D edge that the repair's reroute kept had been written over the main route's congestion report; the global route stage ended at +0.166 ns setup, +0.057 ns hold and no net over its limits
     - +0.166 (global route's parasitics)
     - 0
     - +0.057
     - 0 (main route)
     - not run
     - 930,541 (placement)
     - :doc:`make-signoff-9`
   * - make-signoff-9b
     - 19adc3d and 7429934 in make-signoff-9's build folder, resumed at the global route (8 threads)
     - trial, not a sign-off: the global route raised 23 upper clock nets' guides (4,533 um); clk_adc 3.321 ns on the global route's parasitics read from the guides; the detailed route reached 0 violations in 1 h 24 min; routed and extracted before the ECO, clk_adc 3.347 ns in func and 3.270 ns in shift at ss, skew 0.434 ns; stopped by the landing in the ECO
     - +0.572 (routed, ECO's extraction, before the ECO)
     - 0
     - +0.095
     - 0 (main route)
     - 0 (router)
     - 930,541 (placement)
     - :doc:`make-signoff-9b`
   * - make-signoff-10
     - b66873a (clean checkout, 8 threads)
     - make signoff and make handoff: SIGNOFF OPEN with 28 checks passing and electrical open on two monitor bus nets (17 slew and 2 capacitance pins at ss); the project's checks pass 5 of 5, clk_adc insertion 3.349 ns in func and 3.278 ns in shift at ss, skew 0.434 ns; RTL from before the repairs of function-6
     - +0.555 (routed, extracted)
     - 0
     - +0.084
     - 0 (main route)
     - 0
     - 975,805
     - :doc:`make-signoff-10`
   * - function-6
     - 3fd9aac (bench and unit testbenches)
     - five RTL repairs (W jumps as restarts, bank loads during a clk_adc reset, the repeat pair's timing, the FIFO's publish point, the reference time capture after lost edges) with five new bench tests, second tests of five of the twelve runs, that fail on b66873a; 18 of 18 bench items and 15 of 15 unit testbenches pass; the reference toggle gets a 3 ns bound
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not run
     - :doc:`function-6`
   * - eco-14
     - ea1eaa8's extra ECO round, run by hand in make-signoff-10's build folder (4 threads)
     - a third ECO round on the second round's extraction, which listed the two monitor bus nets over their limits; 2 cells resized, 0 nets over on its own extraction; sign-off's electrical check then finds no slew pin and 1 capacitance pin 0.04 fF over (u_ephemeris/_07855_/Y)
     - +0.556 (sign-off, ss)
     - 0
     - +0.084
     - not run
     - 0 (router)
     - not read
     - :doc:`eco-14`
   * - grt-22
     - 990275c (clean checkout, 8 threads), to the global route
     - the repaired RTL of function-6 through the global route and its report: 107,580 synthesized cells, utilization 46.3%, no overflow, 0 nets over their limits, 22 upper clock nets raised; the first attempt stopped in the floorplan on the toggle bound's register, which the scan replacement dropped
     - +0.116 (global route's parasitics)
     - 0
     - +0.055
     - 0 (main route)
     - not run
     - 935,771 (placement)
     - :doc:`grt-22`
   * - make-signoff-11
     - 43a9411 (clean checkout, 8 threads), ``make signoff``
     - the repaired RTL through the detailed route (0 violations after three antenna rounds) and the ECO's first round (setup +0.253 ns, hold +0.107 ns, 2 nets over their limits on its extraction) and stopped in the second round's reroute so that the work could land; no sign-off; first use of the capacitance listing that sees misses under 1 fF
     - +0.261 (ECO's extraction of the routed block, ss)
     - 0
     - +0.059
     - 0 (global route)
     - 0 (router, before the ECO)
     - not read
     - :doc:`make-signoff-11`
   * - make-signoff-12
     - a8d11ff (clean checkout, 8 threads), ``make signoff``, then ``make signoff`` again at d774f95 on the same build
     - the RTL with the first five repairs, with the same figures as make-signoff-11 up to the ECO's first round; the second round left 0 nets over their limits; the first sign-off failed only on a stale pending row, and the second gave SIGNOFF PASS with our own four checks passing; not the layout of the head's RTL, which has three more repairs
     - +0.253 (sign-off, func, ss)
     - 0
     - +0.050 (sign-off, shift, ff)
     - 0 (global route)
     - 0 (sign-off's DRC deck and router)
     - 983,313 um2 of cells
     - :doc:`make-signoff-12`
   * - function-7
     - 327cf1a and 3c76cf8 (bench and unit testbenches)
     - three more RTL repairs (a stopping channel at a jump of W, FIR_TAPS held per channel from its restart, the sample time after two close clk_adc gaps with a Gray tick count) with three new bench tests, second tests of three more runs, that fail on d774f95; 18 of 18 bench items and 15 of 15 unit testbenches pass
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not run
     - :doc:`function-7`
   * - make-signoff-13
     - 3c76cf8 (clean checkout, 8 threads), ``make signoff``
     - the RTL with all eight repairs: routed with no violation, both ECO rounds and the finishing stage done; the first sign-off failed only on clock slew (four clk_ref register pins at 208 ps at tt against 150 ps, a leaf between two sink groups); the clock ECO stage then split two clk_ref leaves (worst pin 144 ps at tt), and the second sign-off had not ended when the build folder was lost, so no verdict
     - +0.610 (first sign-off, func, ss)
     - 0
     - +0.043 (first sign-off, worst)
     - 0 (global route)
     - 0 (sign-off's DRC deck and router)
     - 997,910 um2 of cells
     - :doc:`make-signoff-13`
   * - function-8
     - a3c9d0c and e4e7596 (bench)
     - a stopping channel whose tap count exceeds a newly lowered R hung with its gate open; the FIR now uses the smaller of N and R; the new bench test, second test of the carrier_loop run, fails 11 checks on e8c6516 and passes on the head; 18 of 18 bench items
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not run
     - :doc:`function-8`
   * - make-signoff-14
     - a3c9d0c (clean checkout, 12 threads), ``make signoff``; clock ECO and sign-off again at 40d2990 and c169a20 on copies of its build folder
     - the RTL with all nine repairs: routed clean, the timing ECO left +0.200 ns setup and +0.098 ns hold on its extraction; the first sign-off failed on clock slew, clk_pkt skew, port skew and hold (a clk_pkt leaf split by the clock ECO) and on one signal pin at 1.5 ns; the second, on the clock ECO of 40d2990, failed only on clock slew at 151.82 ps (five clock monitor flops); the third, on the clock ECO of c169a20, gave SIGNOFF PASS with our own four checks passing
     - +0.204 (sign-off, func, ss)
     - 0
     - +0.024 (sign-off, shift, ff)
     - 0 (global route)
     - 0 (sign-off's DRC deck and router)
     - 997,240 um2 of cells
     - :doc:`make-signoff-14`
   * - function-9
     - bb74477, b3ce331, and 8c20ba1, ffc0443 and 4b13465 (bench)
     - an evaluation read CARRIER_FACTOR twice and FREQ_OFFSET once from the live copy, and a stop at a run's first sample left a restart context without its data packet; both values are now held at the evaluation's start and no packet opens while the gate is closed; the two new bench tests fail on the RTL of 3179345 (39 and 6 checks) and pass on the head; 18 of 18 bench items, unit 15 of 15
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not run
     - :doc:`function-9`
   * - make-signoff-15
     - b3ce331 (clean checkout, 12 threads), ``make signoff``; moved to 4b13465 (bench tests and records) before its sign-off step
     - the RTL with the function-9 repairs: global route with no overflow and +0.117 ns setup after its repair session, detailed route clean after 27 iterations and two antenna rounds (3 h 35 min), routed setup -0.094 ns at one endpoint; still in the timing ECO's first round (its reroute clean) when committed; no sign-off
     - -0.094 (routed, ECO's extraction, ss)
     - -0.094
     - +0.120 (func, ff); shift-mode hold -0.069
     - 0 (global route)
     - 0 (detailed route)
     - 953,123 um2 of cells (placed)
     - :doc:`make-signoff-15`
