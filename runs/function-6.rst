Function-6: five RTL repairs and a tighter bound on the reference toggle
=======================================================================

A check of the block against the requirements and the interface
specification found five faults in the RTL after make-signoff-10 had
started, and one crossing bound looser than the stamp rule allows. The
repairs change the RTL, so the layout of make-signoff-10 is not the
layout of the head, and the next full run lays out the repaired RTL.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Repair
   * - A change of W by more than one went on without a restart, so 2 to 5
       output periods were skipped silently (a segment step, a write of
       ``EPHEMERIS_EPOCH``, segments that do not meet)
     - ``ddc_farrow`` marked only steps of -1 and +1
     - the resampler compares each evaluation's W with the last one loaded
       and asks the sequencer for a restart at that load cycle; no new data
       packet opens meanwhile
   * - Loads into the unselected bank were ignored while the clk_adc
       domain was in reset
     - the reset cleared the active-bank flags to 0, which ``ddc_ctrl_rx``
       took for bank 0 in use
     - ``ddc_ctrl_rx`` reads the copy's valid level through its own
       ``ddc_sync``; while the copy is not valid only the selected banks are
       busy, and the active-bank flags keep their value through a clk_adc
       reset
   * - At a repeat the first output of the pair sat one output period early
     - the pair was the same g twice, at the new mu
     - the first output of the pair is interpolated at the previous mu and
       the repeated one at the new mu (interface specification, "Farrow
       resampler", and the reference model alike)
   * - A packet could be sent before its last word was in the SRAM, when
       clk_adc stopped between two edges
     - the committed count was published at the edge that registered the
       last word for the macro
     - each queue publishes its count two clk_adc edges after the commit
   * - After lost clk_adc edges the reference time was captured and loaded
       wrongly, up to three times, with a false second slip
     - captures took the newest held time and overwrote one still being
       checked
     - one capture is checked at a time, a toggle change during a check
       cancels it, and a slip is loaded from the second check out of range
   * - The reference toggle was bounded by one clk_adc period, twice what
       the one-period stamp rule allows
     - the common clk_ref to clk_adc bound
     - a 3 ns bound of its own, and the clock figures report the toggle's
       delay with both trees at each corner

Bench checks
------------

Five tests were added to the bench, written from the specification apart
from the repairs: ``delay_jump``, ``repeat_timing``,
``stopped_bank_load``, ``stop_at_publish`` and ``slip_capture``. As runs of
their own they made seventeen, and the sign-off's design check allows
twelve:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 17 runs (at most 12)

A run therefore takes a second test (``+then=NAME``), which starts with
every domain held in reset for 5 us and the bench's records cleared, and
each new test follows an existing one: ``tables`` then
``stopped_bank_load``, ``fifo`` then ``stop_at_publish``, ``delay_ramp``
then ``delay_jump``, ``delay_ramp`` with ``delay_fall`` then
``repeat_timing``, and ``far_epoch`` then ``slip_capture``. As runs of their
own, on the RTL of commit b66873a, each new test failed and the twelve
older runs passed:

.. code-block:: text

   BENCH FAIL check delay_jump_restarts_channel: channel 0 went on through the load at edge 7264, where U = 4 in segment 1 took W from 0 to 2: 0 restart contexts, no new run by edge 8743 (at 106.726 us)
   BENCH FAIL check repeat_keeps_output_timing: output 170 of the run steps by 0.550 rad (then 0.000), expected 0.186 to 0.364 (at 404.421 us)
   BENCH FAIL check context_delay: channel 0 0000000000000000, expected 0000015ee2a2eac3
   BENCH FAIL check data_matches_model: channel 0 sample 31 of instant 13128: 1a4ffb94, expected 16d6f53f
   BENCH FAIL check load_time_within_one_period: channel 0 periodic context of the load cycle at edge 36648 is -5.44 periods from its reference, 8 edges after gap 10 of 11 edges after edge 36640, 26.0 ns after a clk_ref edge and 7 edges before a load cycle

On commit 3fd9aac, with the repairs, the seventeen runs passed (23 of 23
items) and the unit testbenches 15 of 15. In the twelve paired runs of
commit 6d4c612 the bench passes 18 of 18 items with the repairs, and on the
RTL of b66873a the five paired runs fail on the new tests' own checks:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 71 s
   FAIL  bench        13 of 18 items passed, 69 s
           fail run/test=tables,then=stopped_bank_load: BENCH FAIL check context_delay: channel 0 00000000008bb2c9, expected 0000015ee2a2eac3
           fail run/test=fifo,then=stop_at_publish: BENCH FAIL check data_matches_model: channel 0 sample 31 of instant 76542: ed5a1548, expected e8ddffa5
           fail run/test=delay_ramp,then=delay_jump: BENCH FAIL check delay_jump_restarts_channel: channel 0 went on through the load at edge 32323
           fail run/test=delay_ramp,case=delay_fall,then=repeat_timing: BENCH FAIL check repeat_keeps_output_timing: output 170 of the run steps by 0.550 rad (then 0.000)
           fail run/test=far_epoch,then=slip_capture: BENCH FAIL check load_time_within_one_period: channel 0 periodic context of the load cycle at edge 56627 is -5.20 periods from its reference

The restart run's figures moved a little (38,097 cycles against 37,819,
worst stamp error 0.391 periods against 0.473), and the restart table of
the documents now comes from this run. The repeat rule's unit test was
changed with the rule, and the sequencer's unit testbench ties the new
restart request low.

The toggle check was seen to fail with its limit set to 0.1 ns on
make-signoff-10's clock tree (0.148 ns late at ss). On make-signoff-10's
final database and sign-off extraction it reads 0.051 ns late and 0.549 ns
early at ss, against 6.104 ns either way.

The landing check (``make ci``) of commit ea1eaa8 then ran the bench,
coverage and mutants through the sign-off command on the repaired RTL:
line coverage 97.8% (1,659 of 1,697) and branch coverage 97.1% (728 of
750), with 27 of 30 and 18 of 20 mutants caught. The five survivors are the
same five as in make-signoff-10's draw. Reading them gave no new test:

* 99 (the sample time's own seconds taken in every cycle) and 98 (the
  first-word term of the FIFO's drop) change nothing at the ports. The
  first needs a reference time that is never a multiple of 100,000 ps, and
  the packetizer never writes a word that is both first and last.
* 28 (the sample time's low carry never reset) feeds only the count before
  the first load, which nothing reads.
* 17 (the copy request's first synchronizer stage never reset) moves the
  reload one clk_pkt cycle earlier after ``rst_pkt_n``, inside the few
  cycles that the specification allows.
* 24 (a stamp condition in the packetizer, channel 1) acts only when a data
  packet's first sample is a repeated output within R sample periods of a
  second boundary. The bench reaches a second boundary only by running
  clk_ref through 10^7 edges, about 17 minutes of simulation, so it stays a
  survivor.

Weaknesses and what was not run
-------------------------------

* ``slip_capture`` fails on 2 of its 22 gaps on the old RTL, at positions
  that depend on the earlier gaps, and the two cases of the fault report
  pass on the old RTL in this bench. The repair's own unit sweep (gaps of 2
  to 32 edges at 128 phases each) failed 6,250 checks or more on the old
  RTL and none on the new.
* A capture after a gap can still sample the held reference time while it
  changes, when two or four clk_ref ticks fall inside the gap and the last
  one just before the capture. Such a capture is never loaded from, but it
  can set or clear the suspected slip. Closing it needs a Gray tick count
  in place of the toggle, a change of the crossing scheme that was not
  made.
* ``stop_at_publish`` stops clk_adc only around data packet commits, not
  context packet commits.
* ``delay_jump`` expects the data packet open at such a restart to be
  discarded, as at a slip.
* A bank swapped and swapped back within about a cycle can leave the bank
  that clk_adc is about to read looking free for about one cycle.
* Synthesis, timing and the layout-based checks of the repaired RTL, the
  crossings among them, were not run in this record. The new crossing of
  ``u_config_mirror.config_valid`` is in the sign-off configuration.
