place-1 and place-2: the trial netlist placed
==============================================

Both runs took the full netlist through floorplan, macro and pin
placement, the grid, scan replacement, global placement, chain stitching,
repair and detailed placement on 8 threads, at about 40 minutes for the
place stage. place-1 used the RTL of commit 4e89ce6; place-2 used commit
8e22f47 (eight-instant stamp history) with the clk_ref to clk_pkt bound
added to the SDC and the supplies of repair buffers joined after detailed
placement.

The floorplan script sized the core from the synthesized area, the scan
growth and the taps at 45% of the area that the macros leave free. In
place-2 that gave a core of 2200.18 x 1694.56 um (aspect 1.298) and 44.9%
utilization at the floorplan, measured by the floorplan check.

.. list-table::
   :header-rows: 1

   * - Clock
     - place-1 setup WNS at ss (ns)
     - place-2 setup WNS at ss (ns)
     - place-2 hold WNS at ff (ns)
   * - clk_adc
     - +2.01
     - +0.387
     - +0.095
   * - clk_pkt
     - +2.00
     - +2.060
     - +0.173
   * - clk_ref
     - +51.5
     - +52.2
     - +0.153
   * - clk_scan
     - not reported
     - +12.7
     - +0.095

Clocks are ideal, with 5% OCV, 10% on the SRAMs and each clock's
uncertainty. TNS is 0 in both runs. The worst clk_adc path in place-2 runs
from the delay-line SRAM's registered read data into the FIR's first
partial product (``g_channel[0].u_channel/u_cfir/partial_1_i[16]``). It is
within the trial's target of about 5% of the period by a wide margin, so
no RTL change was made for timing.

Two faults were found and fixed between the runs. The placed database of
place-1 had 17,408 supply pins of 4,352 repair and stitching buffers
unconnected, because the stock flow joins supplies only in its final
report; a hook after detailed placement now runs ``global_connect``. The
crossing from ``u_timebase_ref/u_request_sync`` to
``u_ctrl_rx/u_pps_ack_sync/stage_1`` (clk_ref to clk_pkt) had no bound
(STA-1010), and one was added.

In place-2 the six clk_adc chains hold 2,032 or 2,033 flops each, the
clk_pkt chain 1,040 and the clk_ref chain 128 (13,364 scan flops). The
floorplan check passed its 69 items, and it failed as it should on a copy
with one macro turned to R90 (orientation, edge keep-out, macro keep-out).
Global routing, the clock tree and the chains' shift simulation were not
run.
