Function-5: a full context queue, and a packet open at a slip
=============================================================

Two faults that a receiver would see were found after RTL freeze and stood
in the pending list as ``restart_context_queue_full`` and
``slip_open_packet``. The interface specification was corrected first
(sections "Packet FIFO" and "Channel stop and restart"), the bench checks
were written from it, and the RTL was then changed to follow it.

Bench checks
------------

The bench already had its twelve runs, so the checks went into existing
ones. The fifo run gained a phase at R = 64 that holds m_axis_tready low
over exactly 12 loads, fills the context queue with periodic context
packets, and restarts both channels at load 7 (into the kept-back space)
and again at load 10 (with no room left). The restart run now checks every
sample's stamp against the reference time of its ADC sample, and every run
with a slip checks that the data packet open at it never comes and is not
counted as dropped. The old check that required that packet to be finished
was replaced. On the RTL of commit 451b66c:

.. code-block:: text

   BENCH FAIL check full_queue_announces_every_run: channel 0: 4 data packets of new runs came with no restart context of their run, the first stamped 77000635151904 ps is packet 0 of the run restarted at edge 53090, and 0 restart contexts came for its 2 restarts
   BENCH FAIL check slip_discards_open_packet: channel 0 sent its data packet of instants 21468 to 21964, open at the slip after edge 21813 with 10 of its samples after it
   BENCH FAIL check sample_stamps_follow_reference: channel 0 sample 22 of the packet stamped 77000245123779 ps is -8.14 periods from the reference time of its ADC sample at edge 21820

The resets run and the reset_min run with seed 2 failed
slip_discards_open_packet too, on slips that a PPS makes. The checks were
committed first, with the four failing runs in the pending list.

RTL change
----------

A periodic or drop and repeat context packet now enters the context queue
only while 8 or fewer of its 11 slots are filled, and a restart context
while 10 or fewer are. A restart context that still finds no room sets a
flag for its channel in the FIFO. While it is set, the packetizer offers a
restart context with the stamp of each data packet of that channel, and the
FIFO drops those data packets, counted as dropped, until one of the
contexts is stored. At a slip the packetizer abandons the open data packet,
as it does at a restart. A dropped packet is now counted at its last word,
so a packet that a restart abandons after its header was dropped is never
counted.

.. list-table::
   :header-rows: 1

   * - Check
     - commit 451b66c
     - with the change
   * - bench, items
     - 18 of 18, with the old slip check
     - 18 of 18 items, with the new checks
   * - unit testbenches
     - 15 of 15
     - 15 of 15 (59,734 checks at R = 16 and 271,602 at R = 256 in the
       packet path run)
   * - mutants, all
     - 27 of 30 caught (1 equivalent)
     - 27 of 30 caught (1 equivalent)
   * - mutants, control
     - 18 of 20 caught
     - 18 of 20 caught
   * - coverage, lines and branches
     - passes
     - 97.7% and 96.9%
   * - synthesized cells
     - 106,557
     - 106,879

The bench, mutant and coverage figures come from ``signoff run --only
lock,design,bench,mutants,coverage`` on the RTL and bench of commit 1448f91,
run before its pending rows were removed. Four survivors are those of function-3 and
function-4, with their reasons there: the lost resets of ``low_carry`` (28)
and of the reload request synchronizer's first stage (16), the enable of
``own_seconds`` (99), and the stamp at a second's end (24). The fifth (98)
is new and holds ``~word_first`` at 1 in the FIFO's drop of a packet at its
last word. It changes nothing, because no packet is one word long, so the
last word of a packet is never its first.

Of the 322 more cells, the packetizer takes 60, the FIFO 31 and the new
synchronizer 4. The other 227 come from modules whose RTL did not change,
where ABC's results differ. The floorplan of commit 26ac004, in the landing
checks' flow, reports 45.0% utilization on the frozen outline (44.8%
before):

.. code-block:: text

   free core area         2019492 um2, utilization 45.0%

Weaknesses left
---------------

* When a slip discards the first data packet of a run, its restart context
  is usually queued already, so the receiver sees a restart context whose
  data never comes, then the slip's own restart context. A reload that
  discards a run's first packet does the same.
* A data packet that ends between the lost edges and the next reference
  time is sent with its old stamp, because the slip is seen only then. The
  specification now says so.
* By reading, not by a run: at a restart the packetizer clears its 4-word
  sample buffer, so a finished packet whose last sample still waits for the
  write port in that cycle (both channels finishing together) could lose
  its tail. No run shows it.
