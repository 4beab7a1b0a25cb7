Function-7: three more repairs in the resampler, the FIR and the sample time
==========================================================================

A check of the RTL with the five repairs of function-6 found three more
faults, two of which put wrong samples into packets that are sent and
counted. The layout of make-signoff-12 was already signed off by then, so
these repairs come before the next full run, make-signoff-13, which lays
out all eight from commit 3c76cf8.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Fault
     - Cause
     - Repair
   * - A channel that was stopping at a jump of W sent its last data packet
       with the jump inside it, so its last samples lay 2 to 5 output
       periods from where the stamp put them
     - the sequencer restarted only channels with no stop requested
     - a stopping channel whose data packet is still open restarts at that
       load cycle too and then stops at once, so the packet is discarded
       and never counted; W is compared only at the R of the last load, so
       a change of R is not taken for a jump
   * - An output whose FIR pass was in progress when ``FIR_TAPS`` was
       lowered was neither the old nor the new filter's output
     - the coefficient read enable followed the live tap count while the
       FIR had taken its last tap at the start of the pass
     - each channel takes N at its restart and keeps it until the next
       one, and the coefficient reads cover the largest channel count
   * - After two clk_adc gaps close together the sample time was loaded
       twice, the first time 2.2 to 2.4 periods off, or a false second
       slip came 10 us later
     - a capture could take the held words of a later tick than the toggle
       change that announced it, and a slip was loaded from the second
       check out of range whatever had happened in between
     - the reference time carries a 3-bit tick number, announced by a Gray
       tick count in place of the toggle; a capture counts only if its
       number matches the count and its words read the same on two edges;
       a slip starts at the first check out of range and is loaded once,
       from a tick whose neighbours came 8 or 9 edges from it

The first repair of the FIR fault took N at phase 0 of each pass. The
bench test written for the fault then showed that every lowering of N
dropped one output from the packet open at the reload, because an output
leaves the FIR N cycles after its pass starts, so two outputs met in one
output period:

.. code-block:: text

   BENCH FAIL check taps_during_pass_output_at_old_or_new_n: channel 0 sample 14 of the packet
   stamped 77 s 49562841 ps, instant 26389, 31 cycles before FIR_TAPS went from 16 to 3 at edge
   26420 (output phase 14): ffbeff82, expected ffd9ff74 at 16 taps or fffaff61 at 3 taps, the
   output at 16 taps of instant 26405

A reload of ``FIR_TAPS`` restarts every running channel at the next load
cycle anyway, so N now changes only at a channel's restart. Every output
before the restart, and every output of a stopping channel, uses the old N.
The bench's placement check, which at first asked for outputs at both
counts in the packet finished after the reload, now asks for the old count
only.

No rule loads the sample time correctly from the first reference time after
a gap. When a clk_ref tick falls inside a gap, the part of the gap after the
tick cannot be seen until the next tick, so a load from it is short by that
part. A slip therefore starts at the first check out of range, which stops
data packets at once, and the load waits for a confirmed tick, normally two
or three clk_ref periods later. Load cycles in between keep the counted
time.

Review of the changed crossing
------------------------------

The changed crossing and slip rule were reviewed from the requirements and
the plan alone (the design review, rows T1 to T4). One finding was serious.
Each tick changes one Gray bit, so the delay from the clk_ref edge to the
synchroniser depends on which bit changed, while a comparison with no edge
lost already spans up to one period against the load's. With the slip
threshold at exactly one period, any spread between the bits' delays gave
false slips in locked running. The threshold is now 1.25 periods, and the
clock figures report the spread between the three bits and fail over 1 ns.
The unit testbench loads the time 64 times at random phases with the bits
0.8, 2.0 and 1.2 ns late and runs 1,000 ticks after each. With the
threshold at one period it failed:

.. code-block:: text

   20 slips in locked running after the load of reset 14, bits skewed
   20 slips in locked running after the load of reset 19, bits skewed
   21 slips in locked running after the load of reset 29, bits skewed
   FAIL no slip with the tick count bits skewed by 1.2 ns (7 of 64 loads)

and at 1.25 periods it passes at all three phases (496 checks each). On
make-signoff-13's clock tree database the clock figures give a spread of
0.003 ns at ff, and with the spread limit set to 0.001 ns in a copy of the
script the check failed:

.. code-block:: text

   tick count spread between its bits: 0.003 ns (limit 0.001)
   FAIL tick count: spread 0.003 ns between its bits, over 0.001
   clock_figures: FAIL

The other three findings needed no change of the design, for the reasons
the review table gives.

Documents
---------

The interface specification states the slip rule in the same words under
"Sample time (clk_adc)", "Channel stop and restart" and the loss monitor
paragraph of "Resets", and the design plan and the integration notes follow
it. "Farrow resampler" states what a stopping channel does at a jump of W,
and "Compensation FIR" when a channel takes N. Two sentences that read
wrongly were also corrected: the restart context's slip bit is set at the
load cycle at which a slip restarts the running channels, and a packet
counts as started for ``rst_pkt_n`` when its first word enters the FIFO, at
most 28 clk_adc cycles after its first sample reaches the packetizer for a
data packet with two channels, and 3 to 80 cycles after its load for a
context packet. The last two figures were derived from the packetizer's job
order and were not measured.

Bench and unit checks
---------------------

Three tests were added to the bench as second tests of runs that had none:
``decim256`` then ``stop_at_jump``, ``resets`` then ``taps_during_pass``,
and ``restart`` then ``gap_pair``. On the RTL of commit d774f95, before
these repairs, each failed on its own checks and the nine other runs
passed. These lines are from the tests as first written, and the final
tests, with the placement check changed, fail on the same three checks
there (15 of 18 items):

.. code-block:: text

   FAIL  bench        15 of 18 items passed, 116 s
   BENCH FAIL check stopping_channel_samples_at_stamp: channel 0 sent and counted (count 2) its
   data packet stamped 77 s 55226904 ps after RUN = 2 at edge 30138, 486 cycles after the load
   cycle whose evaluation took W from 0 to 2 at the load at edge 30676: samples 23 to 31 come
   after the load, so they lie 2 output periods from where the stamp places them, with no drop,
   repeat or restart
   BENCH FAIL check taps_during_pass_output_at_old_or_new_n: channel 0 sample 14 of the packet
   stamped 77 s 49562841 ps, instant 26389, 31 cycles before FIR_TAPS went from 16 to 3 at edge
   26420 (output phase 14): ffc8fc58, expected ffd9ff74 at 16 taps or fffaff61 at 3 taps
   BENCH FAIL check gap_pair_load_time: channel 0 periodic context of the load cycle at edge
   105838 is -3.30 periods from its reference and 9.70 from the time as counted, 8 edges after
   event 11, 8 edges lost after edge 105813, 16 run, 5 lost, 8 edges before a load cycle

The final tests also fail on the first FIR repair (N taken at each pass's
phase 0), with the line quoted above. On commit 327cf1a, with the three
repairs, and again on 3c76cf8, with the slip threshold of the review below:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 108 s

The unit testbenches pass 15 of 15. The sample time's unit testbench now
also runs cases of two gaps and a sweep of second gaps at three clock
phases (495 checks each). On the RTL from before the repair it failed:

.. code-block:: text

   FAIL every load matches the reference (134 wrong)
   FAIL every slip starts within 24 edges of a gap (205 late)
   FAIL every load within 48 edges of a gap (11 late)
   FAIL the time runs as counted until the load of each slip (560 wrong)
   491 passed, 4 failed

The sequencer's unit testbench checks that a channel takes N at its
restart and keeps it until the next, and the Farrow's that a change of R
asks for no restart.

Weaknesses and what was not run
-------------------------------

* Edges lost between the confirming tick and the load cannot be seen. In 5
  of 128 clock phases of the first two-gap case the second gap falls there,
  so the load is 5 periods off and a second slip follows at the next
  reference time. The bench's ``gap_pair`` runs the case at the phases that
  its event order gives and did not meet it.
* A single lost edge can pass the confirmation when the interval would
  otherwise have been 9 edges. The load is then 0.5 to 0.7 periods late,
  and a later check can start a slip of its own.
* Abandoning packets during a slip is exercised only by the bench; the
  packet path's unit testbench ties the new input low.
* A change of ``DECIM_LOG2`` while running still moves the phase, the
  output instants and the coefficient addresses at once. The specification
  tells a receiver to discard the packets finished before the restart, so
  this was left as it is. Two more settings are read more than once in one
  job and were left alone: the ephemeris reads ``FREQ_OFFSET`` and the
  carrier factor at their own products, so one evaluation can mix old and
  new values, and the carrier loop's enable is read at two stages.
* The crossing check was run on the synthesized netlist only. It passes in
  the func mode with the new tick count; in the shift mode it lists about
  2,420 crossings from the three reset ports, on the netlist from before
  the repair as well, because scan is inserted at the layout.
* The synthesis of make-signoff-13 counts 108,191 cells in the flow's
  report, against 107,580 for the RTL of function-6 and the bar of
  111,000. No timing was read before that run.
* The landing check (``.ci/run`` on a clean clone of commit 643da1d with an
  empty home folder, pinned to 7 cores) passed 5 of 5. Its line and branch
  coverage are 98.0% (1,739 of 1,774) and 97.3% (765 of 786), and it caught
  26 of 30 mutants (one more proved equivalent) and 18 of 20 in control
  logic. Three survivors are those that function-6 explains (17, 24 and
  98), and 29 (the sample time's low carry never reset) is the twin of the
  earlier 28 and feeds only the count before the first load. Two are new,
  and reading them gave no new test. In 25 (bit 1 of the capture interval
  stuck at 0) an interval of 10 or 11 edges would read as 8 or 9, but with
  clk_adc locked to the reference two consecutive intervals sum to 16 or
  17 edges, so a confirmed tick never has such a neighbour. In 91 (the
  Farrow's restart request never reset) the request is computed again in
  the first clock after its channel's gate opens, at the restart that
  clears it, and the sequencer reads it only with the gate open and at the
  cycle before a load cycle, 1,023 cycles later.
  Gate-level simulation, timing and the layout checks are left to
  make-signoff-13.
