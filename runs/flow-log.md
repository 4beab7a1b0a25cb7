# Flow run log

## Synthesis settings, as the installed ORFS applies them

- SYNTH_HIERARCHICAL = 1: `synth -run :fine` without SYNTH_ARGS, then `keep_hierarchy -min_cost 0`
  (SYNTH_MINIMUM_KEEP_SIZE defaults to 0, which is non-empty, so every module is kept), then
  `synth -flatten -run coarse:fine` and `synth -run fine:` with SYNTH_ARGS.
- SYNTH_ARGS = -noabc: skips the generic `abc -fast` inside `synth`. The Kogge-Stone carry map
  (`-extra-map lcu_kogge_stone.v`, added by ORFS when SYNTH_OPERATIONS_ARGS is empty) is applied
  either way. Measured below (exp-a), -noabc cost a third more cells and 0.6 ns of clk_adc
  slack, so config.mk now leaves SYNTH_ARGS empty.
- ADDER_MAP_FILE empty: `extract_fa` and the sky130 full-adder map are skipped.
- ABC_AREA = 1: abc_area.script (strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c;
  dnsize -c), a delay map with area recovery, run with -D 12207 (ABC_CLOCK_PERIOD_IN_PS is set
  in config.mk because ORFS would read "12.207" from the SDC as picoseconds).
- LIB_FILES is overridden to the ss_100C_1v60 Liberty and the SRAM run-time views, so synthesis
  maps at the slow corner. CORNERS = slow fast for the OpenROAD stages.
- SYNTH_HDL_FRONTEND = slang (read_slang is built into this Yosys).

## Runs

### synth-1 (RTL of 20:51, first full compile)
- Yosys 3 min 45 s. 137,683 cells: 2,999 buffers, 13 ties, 18,573 inverters, 12,951 flops
  (5,391 dfxtp, 5,275 edfxtp, 2,239 dfrtp, 46 dfstp), 7 macros. Cell area 891,382 um2.
- Cells without buffers and ties: 134,671, against 74,000 planned (1.5 x = 111,000 for the
  size check). The -noabc and Kogge-Stone settings raise the count; the RTL is larger than
  planned too.
- Hierarchical names come out as `g_channel\[0\].u_channel/u_nco/u_sine_table/u_macro`.

### floorplan-1 (RTL re-synthesized first: it had changed)
- Sizing: cells 895,758 um2, scan growth 81,673 um2 (13,046 flops), taps estimated 37,036 um2,
  macros 1,428,814 um2, free core 2,254,372 um2 at 45%; core 2188.22 x 1683.68 um, aspect 1.300;
  die 2208.46 x 1705.44 um. The south row needs 1,843 um, so 1.3 fits.
- 12,982 flops scan-replaced (5,436 sdfxtp, 5,289 sedfxtp, 2,211 sdfrtp, 46 sdfstp); 29,947 taps.
- Utilization at the floorplan, measured by the check: 44.9% (1,013,321 um2 in 2,255,448 um2).
- Macros: north row MX at y 1266.2 (tables x 40.5, delay line 580.5, segments 1160.6), south row
  R0 at y 44.9 (FIFO at 46.56), coefficients R0 at (580.5, 659.0). Channels 60 um between
  tables and delay lines, bus gap 100 um at x 1060.3 to 1160.6. FIFO east margin 355 um.
- Floorplan timing (no wires, no buffering of high-fanout nets) is meaningless: WNS -13 ns on
  reset and enable nets with thousands of loads.

### place-1 (RTL of about 21:05, re-synthesized and re-floorplanned by the stamps)
- Stage times on 8 threads: global placement 709 s (timing-driven), scan stitching 244 s (clock
  tracing without a cache; 2 s with one, fixed for the next run), repair_design 285 s,
  detailed placement and the stock metrics about 15 min. About 45 min for the place stage.
- Chains: 6 x clk_adc (1,977 or 1,978 flops), clk_pkt 1,040, clk_ref 128; all 13,031 scan flops
  stitched. Domains traced through the root muxes: clk_adc 11,863, clk_pkt 1,040, clk_ref 128.
- After placement: 169,577 cells (135,458 logic incl. 13,031 flops, 3,976 buffers, 196 ties,
  29,947 taps); cell area 1,039,328 um2, 46.0% of the free core.
- Placed timing (ss, ideal clocks, 5% OCV, 10% SRAM derate, uncertainty per clock): setup WNS
  clk_adc +2.01 ns (g_channel[0].u_channel/u_cfir/tap_index[6] D), clk_pkt +2.00 ns
  (u_ctrl_rx/g_channel[0].freq_offset[30] D), clk_ref +51.5 ns, no violations; hold at ff
  positive everywhere (worst +0.128 ns, clk_adc and clk_scan).
- Crossings found: clk_pkt->clk_adc 292 endpoints, clk_adc->clk_pkt 17, clk_ref->clk_adc 1,318
  (loss reset into RESET_B through the synchroniser bypass), clk_adc->clk_ref 3,
  clk_pkt->clk_ref 33, and clk_ref->clk_pkt 1 (u_timebase_ref/u_request_sync/q to
  u_ctrl_rx/u_pps_ack_sync/stage_1) that the SDC had no bound for (STA-1010). Bound added.
- check_placed failed: 17,408 supply pins of 4,352 repair and stitching buffers unconnected;
  ORFS runs global_connect only in its final report. Fixed with a POST_DETAIL_PLACE hook.
- check_floorplan passed on the placed database (44.9% at the floorplan, 8 chains); the copy
  with one macro at R90 failed (orientation, edge keep-out, macro keep-out).
- signoff --early: lock, placement (taps), exceptions and constrained passed; sdc failed only
  for lack of [[timing.port]] entries for drivers, loads, scan ports and shift-mode ports.

### place-2 (RTL of about 22:10; SDC with the clk_ref->clk_pkt bound; supplies joined after
### detailed placement; SKIP_REPORT_METRICS = 1; cached clock tracing)
- Synthesis and floorplan re-ran (RTL changed). Floorplan: cells 910,840 um2, scan growth
  84,063 um2 (13,428 flops), taps 37,698 um2 (30,630 placed), free core 2,294,669 um2, core
  2200.18 x 1694.56 um, aspect 1.298. Utilization at the floorplan 44.9% by the check.
- Global placement 906 s, stitching 18 s. Place stage about 38 min in all.
- Chains: 6 x clk_adc (2,032 or 2,033 flops), clk_pkt 1,040, clk_ref 128; 13,364 scan flops.
- After placement: 171,590 cells (136,707 logic incl. 13,364 flops, 4,057 buffers, 196 ties,
  30,630 taps); 1,057,046 um2, 46.0% of the free core.

| clock | setup WNS at ss (ns) | TNS | hold WNS at ff (ns) |
|---|---|---|---|
| clk_adc | +0.387 | 0 | +0.095 |
| clk_pkt | +2.060 | 0 | +0.173 |
| clk_ref | +10.657 (the clk_adc->clk_ref bound; +52.2 in its own group) | 0 | +0.153 |
| clk_scan | +4.395 (rst_adc_n bound; +12.7 in its own group) | 0 | +0.095 |

- Worst clk_adc path: g_channel[0].u_channel/u_cfir/u_delay_line/read_data[27] to
  g_channel[0].u_channel/u_cfir/partial_1_i[16], +0.387 ns. clk_pkt: s_axis_tvalid to
  u_ctrl_rx/g_channel[0].freq_offset[8], +2.060 ns.
- check_placed clean (PSM-0040 on VDD and VSS, no unconstrained endpoint, only the resets and
  test_mode without input delay). check_floorplan: 0 failures, 69 items.

### Synthesis experiments for the cell count (RTL of about 22:55, Yosys only)
The size check allows 1.5 x 74,000 = 111,000 cells without buffers and ties.

| settings | cells | without buffers and ties | area with macros (um2) |
|---|---|---|---|
| as configured (hierarchical, -noabc, ABC_AREA = 1) | 139,609 | 136,459 | 2,339,654 |
| SYNTH_ARGS empty (generic abc -fast inside synth) | 106,515 | 103,353 | 2,219,018 |
| ABC_AREA = 0 (abc_speed.script: &dch, &if -g, &synch2, &nf) | 91,446 | 85,837 | 2,263,925 |
| SYNTH_HIERARCHICAL = 0 | 120,091 | 117,019 | not read |

ABC_AREA = 0 with -noabc kept is taken through placement in build/flow/exp-b to compare timing.

### exp-b: ABC_AREA = 0 through placement (build/flow/exp-b)
- 123,769 cells after placement (86,111 logic, 9,216 buffers), 999,794 um2, 47.1%.
- clk_adc setup WNS -1.986 ns, TNS -121.3 ns, 205 endpoints at ss; clk_pkt +1.255; hold positive.
- Misses the placement target (-0.6 ns), so ABC_AREA = 1 stays. SYNTH_ARGS empty
  (103,353 cells at synthesis) goes through placement next, in build/flow/exp-a.

### exp-a: SYNTH_ARGS empty through placement (build/flow/exp-a)
- Core 2116.46 x 1629.28 um (free 2,015,927 um2 at 45%). After placement 134,491 cells
  (103,552 logic incl. 13,329 flops, 3,896 buffers, 197 ties, 26,846 taps), 928,718 um2, 46.0%.
- Setup WNS at ss: clk_adc +1.003 ns (u_cic g_rail[1].g_stage[2].addend_high[0] to
  g_stage[3].addend_high[27]), clk_pkt +2.114, clk_ref +10.49; hold positive at ff.
- Better than the -noabc run on both counts (placement at -noabc: clk_adc +0.387 ns with
  136,707 logic cells), so config.mk drops -noabc. In the installed ORFS the Kogge-Stone carry
  map is applied by `-extra-map` in `synth` either way; -noabc only skips the generic abc pass,
  which here left a far larger netlist for the Liberty mapping.

### place-4 (config.mk without -noabc, commit 44cf5df): the database CI judges
- Identical to exp-a (same RTL and settings): synthesis 106,515 cells, 103,353 without buffers
  and ties, 13,393 flops (5,683 enable flops become sedfxtp). Core 2116.46 x 1629.28 um,
  aspect 1.299; 44.9% at the floorplan by the check.
- After placement 134,491 cells (103,552 logic, 3,896 buffers, 197 ties, 26,846 taps), 46.0%.
- Chains: 6 x clk_adc of 2,027, clk_pkt 1,040, clk_ref 127 (13,329 flops).

| clock | setup WNS at ss (ns) | TNS | hold WNS at ff (ns) |
|---|---|---|---|
| clk_adc | +1.003 | 0 | +0.097 |
| clk_pkt | +2.114 | 0 | +0.177 |
| clk_ref | +10.489 (clk_adc->clk_ref bound) | 0 | +0.174 |
| clk_scan | +5.190 (reset bound) | 0 | +0.050 |

- `make flow-ci` (stamps hit): check_placed clean, check_floorplan 0 failures.
- `make early`: SIGNOFF PARTIAL; lock, placement, exceptions, constrained and sdc pass.
- The floorplan check failed the copy with a macro at R90 (orientation, keep-outs), and
  check_placed failed once on missing supplies (place-1) and once on an SDC line naming a port
  that does not exist (STA-0366, build/flow/fault/bad_flow.sdc).
- Not run: CTS, routing, GDS (post_cts.tcl is written but untested).
