Function-4: a reload during an evaluation
=========================================

We ran bench and mutants on the RTL with the bench of commit 44fc3eb
(``signoff run signoff/ddc.toml --only bench,mutants -j 4``). Of the six
mutants left by function-3, one (95) changes what the ports show in
normal operation. It copies ``SEGMENT_COUNT`` into the ephemeris unit in
every cycle, not at the start of an evaluation, so an evaluation that
straddles a reload of the count chooses its segment with the new value. The specification did not say which copy such an evaluation
uses. It now says that an evaluation takes ``EPHEMERIS_EPOCH``,
``SEGMENT_LENGTH_LOG2``, ``SEGMENT_COUNT`` and the segment bank as they
stand at its start, which is what the RTL does and what the rule for a
segment bank swap already implied. The far_epoch run now reloads
``SEGMENT_COUNT`` from 16 to 3 about 20 cycles after a load cycle, with a
periodic context packet at every load, and checks that the next load still
carries the Hz and Dfs of segment 7 and the one after it those of segment
2. On a copy of the RTL with the mutation made by hand the bench fails
with:

.. code-block:: text

   BENCH FAIL check segment_count_from_evaluation_start: channel 0 load at edge 39457: 00000058f8638e38 0000000000d18c2e, expected 0000005416638e38 0000000001d1a94a for SEGMENT_COUNT 16

.. list-table::
   :header-rows: 1

   * - Check
     - function-3
     - function-4
   * - bench
     - 18 of 18 items
     - 18 of 18 items
   * - mutants, all
     - 27 of 30 caught (1 equivalent)
     - 27 of 30 caught (1 equivalent)
   * - mutants, control
     - 17 of 20 caught
     - 18 of 20 caught

The stamp mutant (24) can be seen at the ports, but no short run reaches
it. It changes channel 1's stamp only after a data packet opens on a
repeated output less than R sample periods before the end of a second. The
reference picoseconds restart at 0 at every PPS and after ``rst_ref_n`` and
step by 100,000 ps a clk_ref edge, and no register sets them, so the end of
a second comes 9,999,999 clk_ref edges after the last PPS or reset. A trial
on a copy of the bench stopped clk_adc and ran clk_ref at 1 GHz, outside the
10 MHz of the port table. Its 10^7 edges alone took 26 s of Verilator
time, two thirds of the 40 s that all runs share, so the check is not
added.

The other four change nothing that the specification fixes:

* The first stage of the reload request synchronizer (16) follows its
  input during ``rst_pkt_n`` instead of holding 0, so the clk_adc side's
  request is seen one clk_pkt cycle sooner after the release. The
  registers hold their reset values throughout, ``s_axis_tready`` is low
  for the 4 cycles after the reset either way, and the specification gives
  the reload only as a few cycles. After the first few cycles of the reset
  the request can fall only through a clk_adc reset, which outlasts the
  one-cycle acknowledge that the mutant then sends and is followed by a
  reload of the whole copy.
* ``low_carry`` (28) takes 0 at every clk_adc edge during a reset, because
  the low half of the count is then 0, and every legal reset has clk_adc
  running (8 cycles for ``rst_adc_n``, 16 samples of activity before a loss
  hold ends). The first load rewrites it in any case before the time is
  used.
* ``own_seconds`` taken in every cycle (97) differs from the captured value
  only when the sample time wraps its second within two cycles after a
  capture. The reference time is a multiple of 100,000 ps, at most
  999,999,900,000 ps, and at a capture in range the sample time is at most
  3.5 periods later, so at least 4.7 periods before the end of the second.
  A capture within two periods of the end is therefore a slip in both
  designs, and both load the same time.
* The clear of the packetizer's ``write_count`` (109) never changes it. The
  count is 0 whenever ``header_done`` is 0, since it wraps to 0 on the
  32nd sample as ``header_done`` falls and a restart or reset clears both,
  and a data header can only finish while ``header_done`` is 0.
