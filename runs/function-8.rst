Function-8: a stopping channel when R is lowered below its tap count
===================================================================

Each channel keeps the FIR tap count N of its last restart, while a reload
of ``DECIM_LOG2`` reaches the CIC and the output phase at once. A channel
that is stopping is not restarted at that reload, so when the new R was
below its N, every FIR pass of N taps was cut short by the next output
phase 0. No output ever left the FIR, the open data packet never
completed, and the sequencer, which closes the gate only once that packet
is done, kept the gate open. The channel could then not be started again
until something restarted every channel. ``rst_pkt_n`` led to the same
state, because it returns ``DECIM_LOG2`` to its reset value of 4 and stops
the channels as for RUN = 0.

Repair
------

The tap count that the sequencer gives to the FIR, the resampler and the
coefficient reads is now the smaller of the held N and the copy's R
(commit a3c9d0c). This also covers a running channel between such a reload
and its restart at the next load cycle. The pass in progress at the reload
is still cut, and the open packet finishes with R taps. The interface
specification states this once, under "Compensation FIR".

Bench test
----------

``stop_at_lower_r`` runs as the second test of the ``carrier_loop`` run
(commit e4e7596). It brings both channels up at R = 32 with 17, 20 and 32
taps, and 422 cycles into channel 0's second data packet one control packet
writes RUN = 2 and ``DECIM_LOG2`` = 4. Channel 1 must restart at R = 16 and
deliver the packet that was open whole, channel 0 must finish its packet,
stop and send no restart context, and a RUN = 3 written 4,096 cycles later
must restart channel 0 with data within 6,000 cycles. A last case at 32 taps
pulses ``rst_pkt_n`` for 9 clk_pkt cycles, writes BANK_SELECT = 3,
``DECIM_LOG2`` = 4 and FIR_TAPS = 16, and 4,096 cycles later RUN = 3, and
both channels must start again. The event lands 2,214, 2,310 and 2,694
cycles after the restart at the three tap counts, because a fixed 2,309
cycles would fall 38 cycles into a packet at 32 taps, where the bench
cannot tell whether the packet must be finished.

With the sequencer of commit e8c6516 in a scratch copy of the tree, the
placement checks pass and 11 of the test's own checks fail:

.. code-block:: text

   BENCH FAIL check lower_r_stopping_channel_finishes_packet: channel 0 sent 1 data packets of its
   run by edge 31047, the packet open at RUN = 2 and R = 16 at edge 26959, 2214 cycles after the
   restart at 17 taps began at edge 26536 and never came (at 378.982 us)
   BENCH FAIL check lower_r_stopped_channel_starts_again: channel 0 stopped by RUN = 2 and R = 16
   ... 0 restart contexts and no data packet of a new run, the restart was due at edge 31913
   check lower_r_reload_finishes_open_packet: FAIL (3 of 3)
   check lower_r_stopping_channel_finishes_packet: FAIL (3 of 3)
   check lower_r_stopped_channel_starts_again: FAIL (3 of 3)
   check lower_r_pkt_reset_channels_start_again: FAIL (2 of 2)
   BENCH FAIL 11 failed checks

On the head the run passes at 883 us of simulated time, and the bench
through the sign-off command passes 18 of 18 items. The unit testbenches
pass 15 of 15 with the repair.

Notes
-----

The samples of a packet finished across a change of R do not follow the
stamp at the new R, which the specification already tells receivers to
discard, so the test leaves them unmodelled. "Finished if its last sample
comes before the restart" does not say whether the sample's output instant
or its arrival at the packetizer counts. Both give the same result in these
cases, but at 32 taps the packetizer reading leaves only 13 to 20 cycles
before the load cycle.
