cts-5: our own clock structure
==============================

cts-1 to cts-3 left the trees to the tree builder below fixed roots, and
their skew came from its latency balancing (a chain of delay buffers in
front of the ungated registers) and from the SRAM clock pins, which it put
on a separate macro tree. The structure was therefore built by our own
scripts, first in trial runs on the place-5 database and then in the flow
on place-6.

Structure
---------

``clock_tree.tcl`` places each root mux at the middle of its domain's
sinks, near the die centre, with one clkbuf_16 repeater at the clock pin.
The functional pin and the south clk_scan pin are then about equally far
from the mux (1,070 um and 1,030 um for clk_adc), so shift mode costs only
about 0.05 ns more than mission mode. Below the clk_adc mux a clkbuf_16 hub
drives four branch heads: the two channel gates and two taps that split the
ungated registers into a north and a south half. Each head sits at the
middle of its sinks' box, where the tree builder roots its tree.
clk_pkt gets one tap beside its mux. The tree builder then runs with
``-clk_nets`` on the four clk_adc head nets, the clk_pkt tap and
``clk_ref_root``.

The 14 SRAM clock pins are taken off the branch nets before the tree
builder and are put back afterwards on the nearest leaf net of their own
branch. Left in place they got a macro tree rooted 800 um from the gate
and arrived 1.5 to 2 ns before the registers.

``clock_balance.tcl`` then aligns the four clk_adc branches at their head
inputs, at ss with ``test_mode`` held at 0, and gives every leaf buffer
delay cells (clkbuf_1 and the clkdlybuf4s cells) until its latest sink is
within 0.1 ns of the latest leaf of its domain. The target is fixed on the
first pass and each added cell's delay is measured from the change that it
made, so an overshoot cannot raise the target. Timing repair follows.

Trial on place-5
----------------

Placement parasitics, ss unless stated, from ``make clock-figures``:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-2
     - trial
   * - clk_adc insertion, func / shift (ns)
     - 6.650 / 9.616
     - 4.740 / 4.788
   * - clk_adc skew (ns)
     - 2.158
     - 0.232
   * - clk_pkt insertion, func / shift (ns)
     - 3.194 / 5.539
     - 3.864 / 3.908
   * - clk_pkt skew (ns)
     - 0.798
     - 0.401
   * - worst setup slack at ss / ff after repair (ns)
     - +0.248 / not read
     - +0.618 / +4.540
   * - worst hold slack at ss / ff after repair (ns)
     - not read
     - +0.300 / +0.143

Skew meets 0.6 ns on both trees in both modes. Insertion delay misses
3.5 ns by 1.29 ns on clk_adc and by 0.41 ns on clk_pkt. The latest clk_adc
sink is in channel 0:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
     - Arrival (ns)
   * - port and pin repeater (0.23 pF)
     - 0.52
     - 0.52
   * - root mux (mux2_4)
     - 0.47
     - 0.99
   * - hub (0.20 pF)
     - 0.45
     - 1.44
   * - channel gate (sdlclkp_4)
     - 0.40
     - 1.84
   * - tree below the gate: root, two H-tree levels, branch buffer, leaf
     - 2.90
     - 4.74

The tree below each gate is five clkbuf_16 stages for 4,000 sinks over
2,000 x 800 um, and its branch buffers drive 14 to 16 leaf buffers
(0.22 to 0.36 pF), 0.5 to 0.73 ns each. To meet 3.5 ns the tree below the
gate must fit in 1.66 ns, about three stages. Larger clusters (50 sinks
over 150 um) gave fewer clusters but the same depth. A tree of our own
below the gates, with three evenly loaded levels, is the next step.

In the flow on place-6
----------------------

cts-4, the cts-2 tree on place-6, stopped in the legalisation after hold
repair: a hold buffer at a macro's outer pin lay in a blocked outer row,
and the default search (500 sites, 100 rows) found it no site:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  hold9838
   [ERROR DPL-0036] Detailed placement failed.

The legalisation after the clock tree now searches 1,000 by 400 um, and
repair after global routing is left to the ECO stage, since the global
route step's own legalisation cannot widen its search. cts-5 then built
the structure above on place-6. Balancing added 651 delay cells and hold
repair 696 buffers, and hold met its 0.15 ns margin in the flow's
constraints. ``make clock-figures`` (placement parasitics):

.. code-block:: text

   mode  corner  tree     sinks   earliest  insertion   skew
   func  ss      clk_adc  12171      4.525      4.786   0.261
   func  ss      clk_pkt   1045      3.391      3.683   0.292
   shift ss      clk_adc  12171      4.704      4.965   0.261
   shift ss      clk_pkt   1045      3.572      3.864   0.292
   func  ff      clk_adc  12171      1.736      1.837   0.101
   func  ff      clk_pkt   1045      1.352      1.489   0.137

Recovery and removal passed on all 2,264 asynchronous pins in both modes
at ss and ff. The worst removal slack is +0.157 ns at ff, on the clk_pkt
reset tree.

