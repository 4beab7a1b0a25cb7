Function-9: an evaluation mixing two carrier factors, and a stopped run's orphan restart context
===============================================================================================

Two faults were left in the RTL of make-signoff-14.

The evaluator read ``CARRIER_FACTOR`` from the live copy of the registers
twice, when it formed K * Rt (about 231 cycles after the evaluation's start
for channel 0, 307 for channel 1) and again for K * Ac (280 and 356), and
``FREQ_OFFSET`` once in between (252). A control packet whose write reached
the copy between those reads loaded the channel's NCO with F from one K
and A from another, so the channel's samples followed neither value for the
whole evaluation period. The epoch, segment length, segment count and bank
were already taken at the evaluation's start.

The sequencer told the packetizer not to open a packet while a stop or a
restart was pending, but only while the gate was open. A stop that reached
a channel with no packet open closed the gate at once, and the channel's
last sample, which still arrives in the cycle after, then opened a data
packet. Its header and restart context went into the FIFO, the other 31
samples never came, and the packet stayed open until the next restart
discarded it. The window is about one clk_adc cycle wide, around the
arrival of a run's first sample at the packetizer (about 444 cycles after
the restart at R = 16 with 16 taps).

Repair
------

The evaluator now holds every channel's ``FREQ_OFFSET`` and
``CARRIER_FACTOR`` (80 bits a channel) when the evaluation starts, and
forms Fc and Ac_c from the held values (commit bb74477). The interface
specification names both in the sentence under "Ephemeris" that lists what
an evaluation takes from the copy at its start. No other value reaches the
evaluation from the copy after its start: the sample time, epoch, segment
length and count and the bank were already captured, and the NCO and
resampler loads take the evaluation's results alone.

The packetizer's no-new-packet input is now also set while the gate is
closed (commit b3ce331). A data packet opens only through that input, so
this covers the stop and also a stop while a reload or a slip waits for its
restart. The sequencer's unit testbench had expected the input low on a
stopped channel, and it now expects it high. The specification already
stated the rule, so no document changed.

Bench tests
-----------

``evaluation_snapshot`` runs as the second test of the ``reset_min +seed=1``
run (commits ffc0443 and 4b13465). Both channels run at R = 16 with 16 taps on a delay
that ramps (c1 = 0.05 and c2 = 0.004 sample periods), so every load brings
a new F, a non-zero A and a new mu. ``CARRIER_FACTOR`` of both channels is
written at 177 to 387 cycles into successive evaluations, ``FREQ_OFFSET``
of both at 200 and 300, and channel 0's ``CARRIER_FACTOR`` with channel 1's
``FREQ_OFFSET`` just before RUN, during the evaluation that the restart
loads. The test models the chain with one pair per evaluation, taken at its
start, and compares every data sample of each load period and the Hz and
Dfs fields of every context packet.

``stop_at_first_sample`` runs as the second test of the ``reset_min
+seed=2`` run (commit 8c20ba1). Both channels restart at R = 16 with 16 taps
and no periodic contexts, and RUN = 0 is placed at 437.5 to 441.9 cycles
after the load cycle in steps of 0.4 cycle, then for channel 1 and
channel 0 alone at 439.7. Every stopped run must send nothing, or its
restart context and its whole first data packet, and each stop is followed
by a run that must come back with both.

Each test was run in a scratch copy of the tree with the file of
commit 3179345 in place of the mended one:

.. code-block:: text

   BENCH FAIL check evaluation_snapshot_data: channel 0 load at edge 134772, from the evaluation that
   began at edge 133748 and saw CARRIER_FACTOR of channel 0 and FREQ_OFFSET of channel 1 just before
   RUN = 3 written 250 cycles after its start: 42 of 42 samples differ from F = 20d43b175896 and
   A = fffffbc37456, the first at instant 135139 (cycle 367): f505f3c7, expected f510f3be. They follow
   F from the registers at its start and A from those written during it. (at 1892.418 us)
   BENCH FAIL check evaluation_snapshot_data: channel 0 load at edge 138868, ... written 227 cycles
   ...: 58 of 64 samples differ ..., (cycle 95): 07b80f70, expected 07b80f71. They follow F from the
   registers at its start and A from those written during it.
   ...
   check evaluation_snapshot_data: FAIL (24 of 38)
   check evaluation_snapshot_context: FAIL (15 of 38)
   BENCH FAIL 39 failed checks

With the old evaluator, channel 0 took the new pair for ``CARRIER_FACTOR``
writes 177 to 211 cycles into the evaluation, F from the old K and A from
the new one for writes at 227 to 271 (the message of commit 4b13465 says
251, which a run that prints every failure corrected), and the old pair
from 287 on. Channel 1 took the new pair before about 290 cycles and the
mix at 302 to 347. Every ``FREQ_OFFSET`` write during an evaluation
reached the load that it must not reach. A load that differs is matched
against the four ways of taking F and A from the old or new values, and
the one that fits is kept for the later periods, so each write is judged
on its own (commit 4b13465).

.. code-block:: text

   BENCH FAIL check stopped_run_restart_context_has_data: channel 0 sent the restart context stamped
   77000255812841 ps for its run restarted at edge 127793, and no data packet by edge 129093,
   RUN = 0 taken 439.75 cycles after the load cycle at edge 127793 (at 1575.829 us)
   BENCH FAIL check stopped_run_restart_context_has_data: channel 1 sent the restart context stamped
   77000255812841 ps for its run restarted at edge 127793, and no data packet by edge 129093,
   RUN = 0 taken 439.75 cycles after the load cycle at edge 127793 (at 1575.829 us)
   ...
   check stopped_run_restart_context_has_data: FAIL (6 of 26)
   BENCH FAIL 6 failed checks

With the old sequencer, 8 of the 13 stopped runs of each channel sent
nothing, 2 sent a whole packet and 3 left a restart context alone. With
the mended sequencer every stop up to 440.98 cycles sends nothing and
every stop from 441.47 sends the context and the whole packet.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 3179345
     - Head
   * - ``evaluation_snapshot``
     - fails, 24 of 38 data and 15 of 38 context checks
     - passes, 38 of 38 data and context checks
   * - ``stop_at_first_sample``
     - fails, 6 of 26 stopped-run checks
     - passes
   * - bench through the sign-off command
     - not run
     - 18 of 18 items (commit 4b13465)
   * - unit testbenches
     - not run
     - 15 of 15 (commit b3ce331)

Notes
-----

The twelve bench runs now take 36.8 s of simulation together at commit
4b13465 (39.4 s at ffc0443 on a loaded machine), against the sign-off
command's guide of 40 s, so the margin for the mutant and netlist runs is
small.

The orphan window is about one cycle wide, and only two of the twelve main
sweep points of each channel and the two single-channel points fall in it.
A change of a cycle or two in the crossing's latency could move it off the
sweep, which the test's own check that both outcomes occur would catch only
if one of them vanished. The same cause during a reload or a slip waiting
for its restart is not exercised by a test, and the sweep covers R = 16
with 16 taps and an always-ready ``m_axis`` only.

``evaluation_snapshot`` never writes at the evaluation's start itself, the
one moment at which the specification allows either pair, since every write
lands 177 cycles or more after it. Its writes are placed to within 12
cycles of their aim, with about 15 cycles between aims, so a read window
narrower than that could fall between two writes. It covers R = 16 with 16
taps and one segment on a ramp that keeps W constant. Where no way of
taking F and A fits a load, the channel's later periods go unchecked (this
did not happen on the old RTL).

The mutant bar of the sign-off command fell to 25 of 30 against 26 in
``make ci`` at commit f4bc71a. Mutant 16 (``channel_ticked[1]`` stuck at 1
in the top level) had been caught only because it let a stopped channel's
held sample open a packet, which the packetizer now refuses while the gate
is closed. By our reading of every use of the gated valid, drop and repeat
signals it changes no output any more (the load cycle of a restart
abandons anything it lets in, and a restart clears the pending events), but
the command's equivalence proof does not finish on this design, so it
counts as a survivor. The miss stands in the pending list until a better
test catches one of survivors 17, 24, 25 and 29.
