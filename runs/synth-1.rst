synth-1: first synthesis of the full RTL
========================================

The first synthesis took the whole design at size, both channels and all
seven macros, mapped at the slow corner with the settings of the flow
configuration (hierarchical, Kogge-Stone carry map, ABC area script at
12.207 ns). Yosys ran for 3 min 45 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 137,683 (2,999 buffers, 13 ties, 18,573 inverters)
   * - Flip-flops
     - 12,951 (5,391 dfxtp, 5,275 edfxtp, 2,239 dfrtp, 46 dfstp)
   * - Standard-cell area
     - 891,382 um2 (macros 1,428,814 um2 on top)
   * - Largest units
     - CIC 81,455 um2 per channel, ephemeris 70,491, mixer 70,361 per
       channel, packetizer 68,887, Farrow 54,880 per channel

The planned size was about 37,000 cells, with 74,000 as the
specification's limit and 1.5 times that (111,000) as the bar of the size
check. Without buffers and ties the count is 134,671, so the size check
will fail. ``NUM_CHANNELS`` therefore stays at 2, the least that is
accepted, since 3 channels would add about 30,000 more cells. The gap has
two causes. The RTL is larger than the plan's estimate of 0.5 mm2 (the
58-bit integrators, comb delays and the four 16 x 17 mixer products alone
are about 0.33 mm2 for two channels), and the Kogge-Stone carry map that
keeps the adders fast at the slow corner multiplies the cells (49,350
nand2_1 cells). The miss is listed in signoff/pending under
``ddc:size``.

The netlist of this run also carried an RTL fault that only the Yosys
reading shows: a variable-offset slice write in the ephemeris left channel
1's results at zero (see :doc:`function-1`). It was fixed in commit
ee716f9, so every figure from a later run comes from corrected RTL.

synth-2 and place-3: synthesis settings against the cell count
---------------------------------------------------------------

To find whether settings alone bring the count under the size bar, the
RTL of commit ee716f9 was synthesized with one setting changed at a time
(Yosys only), and the most promising variant was taken through placement
in a separate build folder.

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells
     - Without buffers and ties
     - Area with macros (um2)
   * - as configured (hierarchical, -noabc, ABC area script)
     - 139,609
     - 136,459
     - 2,339,654
   * - generic ``abc -fast`` inside ``synth`` (no -noabc)
     - 106,515
     - 103,353
     - 2,219,018
   * - ABC speed script (``ABC_AREA = 0``)
     - 91,446
     - 85,837
     - 2,263,925
   * - flat synthesis
     - 120,091
     - 117,019
     - not read

Placed with the speed script (place-3), clk_adc missed setup at ss by
1.99 ns (TNS -121.3 ns, 205 endpoints), on the Farrow resampler's
difference terms (``g_channel[0].u_channel/u_farrow/u1_q[19]``), against
+0.387 ns with the configured settings in place-2. The configured
settings therefore stay, and the size miss is left to RTL work on the
largest units (the Farrow, CIC and mixer datapaths), not to settings.

place-4: the generic ``abc -fast`` pass kept
--------------------------------------------

The second row of the table was then taken through placement. With
``SYNTH_ARGS`` empty, Yosys runs its generic ``abc -fast`` pass before the
Liberty mapping, and the netlist came out a quarter smaller and faster at
the same time. ``-noabc`` had only skipped that pass, since the
Kogge-Stone carry map is applied by ``-extra-map`` either way.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells without buffers and ties
     - Core (um)
     - clk_adc setup at ss (ns)
     - clk_pkt (ns)
     - Hold at ff (ns)
   * - place-2 (``-noabc``)
     - 134,671
     - 2200.18 x 1694.56
     - +0.387
     - +2.060
     - +0.095
   * - place-4 (``SYNTH_ARGS`` empty)
     - 103,353
     - 2116.46 x 1629.28
     - +1.003
     - +2.114
     - +0.097

The worst clk_adc path of place-4 runs inside the CIC's carry-pipelined
integrator (``u_cic g_rail[1].g_stage[2].addend_high[0]`` to
``g_stage[3].addend_high[27]``). The count is now under the size bar of
111,000, and the flow configuration keeps ``SYNTH_ARGS`` empty.

