eco-9: the new ECO on make-signoff-3's routed database
=======================================================

We ran the ECO of commit b610462 (a buf_16 at the driver of each net still
over its limits, and no buf_1, buf_2, clkbuf_1 or clkbuf_2 in its repair)
on the routed database of make-signoff-3, then finish and ``signoff run
--only parasitics,slack,electrical``, at 4 threads. The ECO took 84
minutes. Its repair found 123 slew and 8 capacitance violations, resized
114 cells and added 20 buffers, and the new step found 10 nets:

.. code-block:: text

   eco: table_write_data[7] over its slew or capacitance limit after repair, driven by u_ctrl_rx/table_write_data\[7\]$_DFFE_PP_ (sky130_fd_sc_hd__sedfxtp_4)
   eco: net300 over its slew or capacitance limit after repair, driven by input301 (sky130_fd_sc_hd__buf_6)
   eco: 10 nets over their limits after repair, 4 buffered at the driver, 6 drivers swapped

Detailed routing went from 4,681 violations to 0, and three antenna rounds
(10, 1 and 0 nets) left none.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-3
     - eco-9
   * - Slew, pins over at ss
     - 136
     - 86
   * - Capacitance, pins over at ss
     - 6
     - 2
   * - Slew and capacitance at ff
     - 3 and 1 pins over
     - none
   * - Worst slew at ss
     - 3.82 ns (behind the clkbuf_1 wire10435)
     - 2.341 ns (diode on net10419)
   * - Worst capacitance at ss
     - 606.1 fF (table_write_data[7])
     - 533.9 fF (wire10420)
   * - Setup, worst
     - +0.168 ns
     - +0.172 ns
   * - Hold, worst
     - +0.003 ns
     - +0.004 ns

The parasitics check failed on this run. The new buffers were named
``eco_long_net`` and so were their output nets, and since insert_buffer
numbers both from one counter, a buffer and a net could take the same
name. The SPEF reader then took two nets' internal nodes for pins of the
buffer of that name:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 349 s
           fail ss_100C_1v60: 2 of 111858 loaded nets have no or partial parasitics (unrouted or open?): eco_long_net10437, eco_long_net10439

The buffers are now named ``eco_long_net_buffer``. Of the 86 slew pins
left, 76 are antenna diodes on two nets that stay over with a strong
driver, since their wire sets the slew. net10419 (37 diodes) is driven by
wire10420, a buf_6 that the ECO's repair added, and runs 2,860 um. net300
(32 diodes) is driven by the mon_in port buffer input301, now a buf_16, and
runs 2,411 um to the first monitor stage. Both want a second buffer along
the route, which the ECO does not place yet. The other sign-off checks
were not run on eco-9.
