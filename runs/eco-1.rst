eco-1: first run of the timing ECO stage on route-1
===================================================

eco-1 ran ``make eco`` (commit 815affd, 4 threads) on route-1 beside the
sign-off checks of signoff-1. Its report session extracted the routed
database with the platform's nominal rules and listed 64 shift-mode hold
misses at the fast corner, all input-to-port-register paths:

.. code-block:: text

   adc_sample_q[1]$_DFF_P_/D -0.166
   adc_sample_q[2]$_DFF_P_/D -0.163
   adc_sample_q[0]$_DFF_P_/D -0.161
   worst slack min -0.203

The ECO session read that SPEF and the flow's constraints:

.. code-block:: text

   worst slack max -0.457
   worst slack min 0.027
   tns max -7.293
   eco: 64 delay cells for shift-mode hold
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   eco: 66 cells new or resized, 67 wires destroyed

Setup repair resized one cell and swapped pins on two, and reported
+0.049 ns, but the nets it changed lost their extracted parasitics and were
timed with wire-load estimates, so that figure is optimistic. The
incremental route of the 67 nets took 15 minutes for pin access and 9 for
routing, and ended clean (132, 56, 48 and then 0 violations). Antenna
repair found the same 22 SRAM input nets, inserted 177 more diodes and
routed again, and that second route was still running when this pass
ended. eco-1 has no signed-off result.

Three things in this run led to changes in the scripts before the next
one. The sign-off extracts the slow corner at maximum RC and finds the
setup miss at -0.790 ns where the nominal extraction gives -0.457 ns, so
the report session now extracts at maximum RC for the slow corner and at
minimum RC for the fast one. The shift-mode hold misses are worst at ss
(-0.240 ns in signoff-1) where this run listed the fast corner alone, so
the list now holds every corner's misses and the delay cell is chosen by
the corner of each. And repair_design now runs first, because the 1,880
slew misses of signoff-1 were not touched by repair_timing. Setup repair
keeps 0.1 ns in hand for the nets that fall back to estimates.
