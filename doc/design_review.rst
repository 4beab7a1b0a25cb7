Coquimbo-DDC design review
==========================

The plan was reviewed against the requirements before design work started.
Each finding was shown with a concrete failing case, worked step by step
through the plan, and the plan was then fixed. A serious finding breaks a
requirement in normal use. A minor one costs margin or would show up late in
the flow. Rows R1 to R11 are the findings of the review. Rows L1 to L5 were
found later by a second reading of the fixed plan. Rows F1 to F4 come from
a reading of the changed floorplan section (macro top edges on the global
route's grid) against the requirements, before its first full run. Rows T1
to T4 come from a review of the changed reference crossing (a Gray tick
count in place of the toggle) and of the slip rule, made from the
requirements and the plan alone. The testbench runs named
below pass on the RTL (run function-1 in runs/). A covering run marked
"planned" is not yet written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A loss reset clears the FIFO write pointer at once, so five Gray bits
       change together (37 to 0). The reader can then see 63 and send 26
       stale words, or later count 219 words in a 128-word queue. A pointer
       published only at the end of a packet also jumps several bits
       (0 to 60). ``rst_pkt_n`` alone resends unread words.
     - serious
     - Each queue publishes a Gray count of committed packets that steps
       once a packet, and packet lengths are fixed by the packet type. Only
       the FIFO reset clears the committed state. A clk_adc reset only
       rewinds the write address to the committed one.
     - ``+test=restart`` (loss events), ``+test=resets``, ``+test=fifo``
     - fixed
   * - R2
     - A toggle crossing loses an even number of writes. A loss reset
       returns R, the carrier factors and the bank selects to their reset
       values while the clk_pkt side keeps the others, and a reset bank
       select lets the next load write the bank that is being read.
     - serious
     - The clk_pkt side owns the master registers, bank selects and run
       levels. The clk_adc side reloads the whole set by one handshake after
       every reset and after every write. A bank counts as idle only once
       the clk_adc side has reported the swap back.
     - ``+test=tables`` (R written twice while clk_adc is stopped, a swap
       followed by a loss and a load)
     - fixed
   * - R3
     - At R = 16 a stopped channel keeps about 364 input samples in its CIC,
       FIR and Farrow filter. After a stop of 2,000 to 10,000 cycles the
       first 23 outputs mix old and new input, and their stamps are
       thousands of periods off against a limit of two. The delay-line SRAM
       is not reset either.
     - serious
     - At every restart and clk_adc reset the channel's state is cleared,
       old taps are masked, the gate opens at output phase 0, and the first
       output sent is the one at the (N + 7)-th output instant.
     - ``+test=restart`` (gate events), ``+test=decim256``
     - fixed
   * - R4
     - The activity count steps every 195.3 ns and is sampled every 100 ns,
       so a loss threshold below four samples fires in normal running. A
       resync that drops 8 edges (97.7 ns) gives at most three equal
       samples and is missed, and every later stamp in the packet is then 8
       periods off.
     - serious
     - The sample time is compared with every reference time received. A
       difference of more than one period is a slip, which discards the
       packet in assembly and, since L3, restarts every running channel.
     - ``+test=restart`` (gap of 8 edges)
     - fixed
   * - R5
     - Reset synchronizer and clock monitor flops sit in the scan chains and
       drive asynchronous resets, so a shifted 0 clears a domain in
       mid-shift and a flush reads zeros.
     - serious
     - With ``test_mode`` high each reset port replaces its synchronized
       reset and the loss hold.
     - scan shift simulation through every chain, planned
     - fixed
   * - R6
     - Nothing held the carrier loop to 24 clk_adc cycles. With every
       multiply time-shared over R, a loop product at R = 256 could arrive
       256 cycles late and every lock check would still pass.
     - serious
     - The carrier loop is a fixed pipeline, never time-shared over R. An
       assertion in the unit checks the bound.
     - carrier loop unit testbench at R = 16 and 256,
       ``+test=carrier_loop``
     - fixed
   * - R7
     - With the FIFO in the band's east end, the monitor bus had a passage of
       only 97 um at a core width of 1,820 um.
     - minor
     - The FIFO moved to the east end of the south row, both rows have a gap
       of 100 um at the same x, and the aspect (1.25 to 1.35) is chosen so
       that the south row fits at 45%.
     - runs place-1 and place-2, CI floorplan check
     - fixed
   * - R8
     - SRAM pins lie on three edges of each macro, so a 20 um outer row would
       carry about 42 nets on two horizontal layers.
     - minor
     - Outer rows are at least 30 um wide, the busiest port faces the band,
       and the pin sides are written in the plan.
     - congestion map of the first global route, planned
     - fixed
   * - R9
     - After a clk_adc reset the NCO and Farrow filter would run uncorrected
       for about 2,048 cycles (51 kHz of Doppler at 2.2 GHz and 7 km/s), and
       the beacon loop would integrate the error.
     - minor
     - The ephemeris is evaluated at once after a reset and loaded without a
       ramp before the first packet.
     - ``+test=restart`` checks the context packet of every loss restart;
       a non-zero range rate in that run is planned
     - fixed
   * - R10
     - The Farrow filter cannot follow the whole range delay. From 1.67 to
       10 ms is about 42,700 outputs at R = 16, against a window of four.
     - minor
     - The filter applies the delay modulo one output period and drops or
       repeats one sample at each wrap, which a context packet reports.
     - ``+test=delay_ramp`` (both directions)
     - fixed
   * - R11
     - The cell limit of 74,000 is twice the estimate of 37,000, and a
       netlist near the limit would not fit the outline at 45%.
     - minor
     - No change. The limit is a ceiling against synthesis settings, which
       can move the count by half. Area is held by the 45% utilization and
       by the outline, which joins the limits at RTL freeze.
     - run synth-1 (134,671 cells without buffers and ties, over the size
       bar of 111,000), CI utilization check
     - open
   * - L1
     - A restarted channel would have used the Doppler frequency and rate
       from before its stop.
     - serious
     - At every restart the NCO and the resampler are loaded from the latest
       evaluation (the interface specification, section "Channel stop and
       restart").
     - ``+test=restart`` and its check of the context packet after each
       restart
     - fixed
   * - L2
     - The asynchronous clk_adc reset could corrupt the FIFO's committed
       state through the commit strobe, whose flop it clears at any time.
     - serious
     - Writes and commits pass three clk_adc stages that only the FIFO reset
       clears, and a synchronized copy of the clk_adc reset cancels them in
       the last stage. A zero-delay simulation cannot show the metastable
       case, so the structure is the argument.
     - reset sweep in ``+test=reset_min``
     - fixed
   * - L3
     - After a short clk_adc stop (a slip), packets would mix samples from
       both sides of the gap.
     - serious
     - A slip restarts every running channel and discards the data packet
       in assembly, which is never counted (an RTL change after freeze,
       run function-5).
     - ``+test=restart`` (gap of 8 edges, every sample's stamp against its
       reference time), ``+test=resets`` and ``+test=reset_min`` (slips
       from a PPS)
     - fixed
   * - L4
     - ``rst_pkt_n`` alone would leave a packet without its header in a
       queue.
     - serious
     - After a FIFO reset each queue accepts words only from a header on.
     - ``+test=resets``
     - fixed
   * - L5
     - Queue overflow had no defined outcome, and the packet numbering,
       added only at the transmitter, hid the loss.
     - serious
     - A full queue drops whole new packets, and the next stored header of
       that stream carries the number dropped, which the transmitter adds to
       the stream's packet count.
     - ``+test=fifo``
     - fixed
   * - F1
     - The section cited runs grt-19 and grt-20 for the overflow before and
       after the move, and neither had a record, so the claim rested on
       commit messages. The trial moved only the macros, on an older
       placement.
     - serious
     - Record grt-19 and grt-20 with the router's lines, and say in the
       plan that the figure comes from a trial until a full run shows it.
     - runs grt-19 and grt-20, then trial-1 and the next full run
     - fixed in the documents
   * - F2
     - The plan said three cell rows stay beside each macro under the soft
       blockage. Under the FIFO, now 0.9 um lower, four rows stay.
     - minor
     - The plan gives both counts.
     - placed and floorplan checks of the next run
     - fixed
   * - F3
     - Every west and east pin follows the band and moves down one met3
       track (0.68 um), while the integration notes give the old
       positions.
     - minor
     - The plan says so, and the integration notes take the positions of
       the next full run.
     - pin spans read from make-signoff-8's floorplan database and its
       hand-off LEF, which agree
     - fixed
   * - F4
     - "Every margin of the table above still holds" could not be checked,
       because the table is for the first core and not the frozen one.
     - minor
     - The plan lists the margins in the frozen core (40.02 um west and
       south, 41.68 um under the FIFO, 46.36 um north, 233.22 um east of
       the FIFO, 175.2 um of band above and below the coefficient SRAM).
     - CI floorplan check
     - fixed
   * - T1
     - Each tick changes one Gray bit, so the delay into the synchroniser
       depends on which bit changed. With bits 0.8, 2.0 and 1.2 ns late, a
       load from a tick that changes bit 0 just before an edge, and a
       comparison five ticks later at a tick that changes bit 1, read 1.040
       periods, so a slip started with no edge lost. With a threshold of one
       period, 1.1% to 20% of loads were followed by such a slip for spreads
       of 0.2 to 2.5 ns.
     - serious
     - A slip starts beyond 1.25 periods, which leaves a quarter period for
       the spread, and the clock figures hold the spread between the three
       bits to 1 ns. Two or more lost edges still show beyond 1.25 periods
       at some tick, and a single lost edge left unseen keeps the sample
       time within one period.
     - unit testbench of ``ddc_timebase_adc`` (64 loads with the bits
       skewed by 1.2 ns: 7 of 64 gave false slips at one period, none at
       1.25); clock figures of make-signoff-13
     - fixed
   * - T2
     - The slip ends at the load, the slip pulse follows one cycle later
       and the pending restart one more, so a data packet could open in the
       cycle after the load.
     - minor
     - No change. The packetizer abandons packets on the slip pulse as well
       as on the pending slip, so the cycle after the load is covered, and
       the sequencer's pending restart covers the cycles after it.
     - RTL read; ``+test=restart`` with ``gap_pair``
     - no fault
   * - T3
     - A gap just after a tick is seen only at the next tick, 8 to 11
       cycles later, so a data packet whose last samples follow the gap
       can be committed in that time with samples off by the gap.
     - minor
     - No change. The interface specification states that a data packet
       that ends within about 20 cycles of lost edges is sent with its stamp
       as it was. Holding every commit for a comparison would add latency to
       every packet for a rare case.
     - stated in the specification ("Channel stop and restart")
     - accepted
   * - T4
     - The periodic context packet of a load cycle inside a slip carries the
       counted time, up to 32 periods off, while the data packets that it
       describes are abandoned.
     - minor
     - No change. A load's context carries either the counted time or a
       time within one period of the reference, and the restart context
       after the slip carries the corrections with a correct stamp.
     - ``+test=restart`` with ``gap_pair`` (contexts within one period or
       at the counted time)
     - accepted

The review did not reach a change of R while the channels run, ``rst_ref_n``
alone, the PPS seconds handshake, the carrier loop across restarts, the IR
drop, removal on the clk_adc reset tree at the fast corner, or
``NUM_CHANNELS`` = 3. These stay open for the next review. ``rst_ref_n``
alone is exercised by ``+test=resets``, and removal and IR drop
are judged at sign-off. A rough estimate of the gated channel branch's
insertion delay at the slow corner was 3.4 to 3.5 ns against the 3.5 ns
limit, which the floorplan answers by placing the root gates and the Farrow
filters near the middle of the block.