function-3: packets cut by a slip
=================================

We ran bench and mutants on the RTL with the bench of commit d40dff0
(``signoff run signoff/ddc.toml --only bench,mutants -j 4``). Of the seven
mutants left by function-2, one restarted a running channel as soon as a
slip was seen, not at the next load cycle, and so threw away the packet that
was open. The specification says that such a packet is finished if its last
sample comes before the restart. The bench now counts the old run's packets
whenever a run ends in a slip, and the restart run slips 150 cycles before a
packet ends. On a copy of the RTL with that mutation made by hand the bench
fails with:

.. code-block:: text

   BENCH FAIL check slip_finishes_open_packet: channel 0 sent or dropped 1 packets of its run, 2 were complete before the restart at edge 22845

.. list-table::
   :header-rows: 1

   * - Check
     - function-2
     - function-3
   * - bench
     - 18 of 18 items
     - 18 of 18 items
   * - mutants, all
     - 26 of 30 caught (1 equivalent)
     - 27 of 30 caught (1 equivalent)
   * - mutants, control
     - 17 of 20 caught
     - 17 of 20 caught

Five survivors change nothing that the specification fixes: two lost resets
(``low_carry``, which the first time load rewrites, and the first stage of
the reload request synchronizer, which only shortens the handshake by a
clk_pkt cycle), the enable of ``own_seconds``, the clear of the packetizer's
``write_count``, which is already 0 then, and the copy of ``SEGMENT_COUNT``
that an evaluation straddling a reload uses. The stamp mutant at a second
boundary can be seen at the ports, but only about 10^7 clk_ref edges into a
run, which no short run reaches.

A reload that changes only ``FIR_TAPS`` does not restart a running channel,
although the specification says that it does. A trial on a copy of the
bench changed FIR_TAPS from 4 to 6 in the tables run: after 4,000 cycles no
restart context packet had come, and the outputs switched to the new tap
count in the middle of the run. The RTL is frozen, so this stands as a
listed miss (``fir_taps_restart`` in signoff/pending), and no bench check
for it is committed, since it would fail on every landing.
