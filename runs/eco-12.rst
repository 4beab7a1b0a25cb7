eco-12: split in pieces, and repair with a margin
=================================================

eco-11 left three nets over their limits at ss. Two of them had a single
cause each, and we changed the ECO for both before trying it. We ran the
changed ECO on make-signoff-3's routed database, then finish and
``signoff run --only parasitics,slack,electrical``, at 4 threads beside
make-signoff-6 (04:13 to 07:02 UTC).

* table_write_data[7] runs 2,926 um along its guides. The split cut it at
  the middle, and the router then took 2,008 um for the half behind the
  buffer, so two placement buffers beside the coefficient SRAM saw 1.59 ns.
  The ECO now cuts a long net into pieces of at most 1,200 um of guides,
  one buf_16 at each cut, so this net gets two buffers.
* u_coefficient_sram/net8099 was at 2.07 ns before the ECO, as our own
  reading of the routed database with the ECO's extraction showed.
  repair_design brought it just under 1.5 ns, and sign-off then read
  1.535 ns. A CIC gate output ended 0.7 fF over after setup repair. For
  both, repair_design got 10% in hand on slew and capacitance
  (``-slew_margin 10 -cap_margin 10``).

.. code-block:: text

   eco: table_write_data[7] cut at (1700.8, 1473.2) of 2926 um of guides to its farthest load, 3 of 5 input pins beyond
   eco: table_write_data[7] cut at (1138.5, 1618.0) of 2926 um of guides to its farthest load, 3 of 5 input pins beyond
   eco: 13 long nets split along their route, 14 buffers
   [INFO RSZ-0034] Found 197 slew violations.
   [INFO RSZ-0036] Found 14 capacitance violations.
   [INFO RSZ-0039] Resized 180 instances.
   [INFO RSZ-0038] Inserted 35 buffers in 139 nets.
   eco: 289 cells new, resized or moved, 632 wires destroyed
   OPEN  electrical   13 of 19 items passed, 570 s
           fail slew/func/ss_100C_1v60: 228 pins over; worst ANTENNA_7153/DIODE 3.042 ns (at most 1.5), ANTENNA_3331/DIODE 3.042 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 8 pins over; worst wire10441/X 645.7 fF (at most 495.3), wire10437/X 630.4 fF (at most 495.3)
           fail slew/func/tt_025C_1v80: 116 pins over; worst ANTENNA_7153/DIODE 2.016 ns (at most 1.5), ANTENNA_3331/DIODE 2.016 ns (at most 1.5)
   PASS  slack        45 of 45 items passed, 574 s

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-11
     - eco-12
   * - repair_design: slew and capacitance nets found, cells resized, buffers
     - 119 and 8, 112, 17
     - 197 and 14, 180, 35
   * - Slew, pins over at ss and at tt
     - 6 and 0
     - 228 and 116
   * - Capacitance, pins over at ss
     - 1
     - 8
   * - Last piece of table_write_data[7], routed
     - 2,056 um, 1.593 ns at place8054/A
     - 1,388 um, within the limit
   * - u_coefficient_sram/net8099, routed
     - 1,757 um, 1.535 ns
     - 1,575 um, within the limit
   * - Setup at ss, func
     - +0.179 ns
     - +0.085 ns
   * - Hold, worst (shift, ff)
     - +0.004 ns
     - +0.005 ns

Detailed routing went from 6,798 violations to 0, and antenna rounds of 18,
2 and 0 nets (63 diodes) left none. Both targeted nets were cured, but the margin made things much worse
elsewhere. With 10% in hand, repair_design buffered twice as many nets.
The buffers' output nets have no parasitics until they are routed, so it
sized them for their pins alone, and the router then took some of them a
long way round. wire10441, a buf_6 on the clk_pkt reset net
rst_pkt_sync_n, drives 3,360 um, and wire10437 3,115 um. Seven such
buffers are over their capacitance limit, and the diodes and port buffers
on their nets make up most of the slew pins.

We therefore took the margin out again and kept the pieces. The ECO of
eco-12 was the commit after cb6313e with the margin added, which was never
committed. make-signoff-6 ran the ECO of cb6313e, which cuts in halves, and
there four nets had more than 3 mm of guides (3,961, 3,315, 3,146 and
3,060 um), so the pieces matter there too. They have not yet been through a
full run. As in eco-11, only the
parasitics, slack and electrical checks were run, on a database that is not
a final one.
