rtl-1: why the rtl check failed on finish-1
============================================

The rtl check of signoff-1 failed on 488 registers and on the nine read
address inputs of the packet FIFO's SRAM, and found no partner for 223
registers of the RTL, while equiv against the synthesized netlist passed.
We ran the check alone on the synthesized netlist of commit 52eb4e9, whose
``synth.v`` is byte for byte the one behind finish-1, and got the same
figures and the same ``points.txt``, so the difference comes from
synthesis and not from the back end:

.. code-block:: text

   signoff run signoff/ddc.toml --only rtl -D odb=build/flow/synth.odb

   differs registers fifo_read_queue
   unmatched registers u_stream_tx.last_served
   only in the final netlist: u_stream_tx.fifo_read_queue[0]
   only in the RTL: u_stream_tx.last_served[0]
   unmatched macros u_packet_fifo.u_sram.u_macro/addr1[0]

Cause
-----

In ``ddc_stream_tx`` the registers ``fifo_read_queue`` and ``last_served``
both load ``next_queue`` in the same cycle. Bit 0 resets to 0 in both, so
the two bits are equal in every state after reset, and Yosys kept one
flip-flop for them:

.. code-block:: text

   sky130_fd_sc_hd__dfrtp_1 \fifo_read_queue[0]$_DFFE_PN0P_  (
     .D(_0039_),
     .Q(\last_served[0] ),

Bit 1 resets to 1 in ``last_served`` and to 0 in ``fifo_read_queue``, so it
stays in two flip-flops. A temporal induction in Yosys on the RTL module
(``sat -tempinduct``, after ``async2sync``) proves bit 0 and finds the reset
state as the counterexample for bit 1:

.. code-block:: text

   Final proof equation: \last_served [0] = \fifo_read_queue [0]
   Induction step proven: SUCCESS!
   Final proof equation: \last_served [1] = \fifo_read_queue [1]
   SAT temporal induction proof finished - model found for base case: FAIL!

The merge is correct, but the check pairs registers by name, and with
``last_served[0]`` unpaired it took both 2-bit vectors for a recoded state
machine. Such a coding cannot say that ``last_served[0]`` equals
``fifo_read_queue[0]``, so the next queue came out different, and with it
the FIFO's read address and every read pointer and count behind it. The
check then matched none of the registers that synthesis had merged
elsewhere, and those are the 223 registers without a partner. All of them
are copies or constants of the kind that every synthesis leaves:

.. list-table::
   :header-rows: 1

   * - RTL registers without a partner
     - Why synthesis removed them
   * - CFIR and carrier loop ``partial_*[20]``, ``cross_*_0..2[20]``
     - A 16-bit signed tap times a nibble below 16 fits in 20 bits, so bit 20 repeats bit 19 (proved with ``sat -prove``)
   * - CFIR ``product_high_*[12..18]``, carrier loop ``*_term``, ephemeris and packetizer frequency and delay words, Farrow sums, CIC ``scaled[37]``
     - Sign extension, merged into the sign bit
   * - FIFO ``committed_count[3]`` and ``read_count[3]``
     - The top bit of a Gray count is the top bit of the binary count
   * - ``u_timebase_adc.load_step_plain``, ``expected_low``, ``load_low``
     - The wrapped step differs from the step only above bit 16, so the low bits of ``load_step_plain`` repeat ``load_step_wrap``, and the offsets fix the lowest bits of the other two

The 488 failing registers (CFIR products and high sums, CIC outputs, Farrow
terms, carrier loop trims, the FIFO's pointers and counts) differ only
through these registers. None is a functional difference: in the passing
runs below the check pairs every one of them with a copy or a constant,
except the ``sin_by_low`` bits noted at the end, and gatesim and equiv had
passed on the same netlists.

Fix
---

A hook of the synthesis canonicalize step
(``flow/scripts/synth_registers.tcl``) sets ``keep`` on the two stream
registers, so Yosys leaves them apart. The other merges stay, because the
check pairs their copies once the stream registers match. The flow already
names every flip-flop after its register (``rename -wire`` before
``dfflibmap``), so nothing else was needed there.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers
     - Macro inputs
     - RTL registers without a partner
     - Time
   * - finish-1 (routed, 815affd)
     - 488 of 13,573 differ
     - 9 of 401 differ
     - 223
     - 709 s
   * - synthesized, 52eb4e9
     - 488 of 13,573 differ
     - 9 of 401 differ
     - 223
     - 527 s
   * - synthesized, with ``last_served[0]`` split by hand
     - 13,599 of 13,662 proved, 63 random
     - 401 of 401 proved
     - none
     - 1,262 s
   * - synthesized with the hook, 71f1bb3
     - 13,670 of 13,733 proved, 63 random
     - 401 of 401 proved
     - none reported
     - 454 s

Both passing runs showed no difference in 64 random runs of 20,000 cycles.
The hook costs one flip-flop and 18 cells (106,526 synthesized cells and
13,394 flip-flops against 106,508 and 13,393). The check judged the
synthesized netlist through the new ``odb`` variable of
``signoff/ddc.toml``:

.. code-block:: text

   signoff run signoff/ddc.toml --only rtl -j 4 -D odb=build/flow/synth.odb
   registers pass 13670 of 13733 registers' next states proved equal to the RTL
   macros pass 401 of 401 macro inputs proved equal to the RTL
   random pass 0 differences from the RTL in 64 random runs of 20000 cycles

What is not settled
-------------------

The routed database still holds the merged flip-flop, so the rtl check
fails on finish-1 until the flow runs again from this synthesis, and the
pending row stays until then. The 63 points that rest on random runs are
the channel 1 NCO trim words and carries and the ``u_timebase_adc`` capture
and load registers, which the solver left undecided. The points list of
the passing run still names ``u_nco.sin_by_low`` (five bits in each
channel) as RTL registers without a partner, and the check does not report
them because nothing differs through them. Timing, equiv and the size
check were not run on the new netlist.
