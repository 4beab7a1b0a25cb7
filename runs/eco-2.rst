eco-2: the timing ECO on route-1, signed off as signoff-2
==========================================================

eco-2 ran the ECO stage on route-1 (cts-7 on place-7) with the scripts of
this pass, and finish-2 streamed the result. The whole sign-off run on
finish-2 is signoff-2. The stage took 67 minutes with finishing, at 8
threads. Two faults stopped its first attempts: ``report_worst_slack`` has
no ``-corner`` option, and without the platform's dont-use list
``repair_design`` chose ``probe_p_8``, whose pins lie on every layer, so the
incremental global route stopped on GRT-0029. Both are fixed in the
scripts.

What the stage did, from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extraction at maximum and minimum RC, shift-mode hold
     - 127 misses on 64 pins, worst -0.23 ns at ss and -0.12 ns at ff
   * - delay cells on those pins
     - 64
   * - ``repair_design``
     - 190 slew, 204 capacitance and 62 fanout violations; 132 cells resized, 479 buffers in 350 nets
   * - ``repair_timing -setup``
     - 45 endpoints, -0.780 ns before; +0.398 ns under its own estimates after 9 resizes, 2 pin swaps, 1 buffer and 4 clones
   * - ``repair_timing -hold``
     - 1 buffer
   * - reroute
     - 689 cells new or resized, 696 nets rerouted; 8,309 violations in the first iteration, 0 in the eighth
   * - antenna repair
     - 163 nets, 461 diodes, rerouted clean; 20 nets left

After it the ECO report found no shift-mode hold miss at either corner,
and sign-off agreed: the shift hold misses of signoff-1 are gone, and so is
the clk_scan port skew.

Setup got much worse. The four clones came from the CIC comb enable, whose
driver sits 415 um east of the comb registers it serves. Repair put the
clones next to the registers, and their input net then ran 431 um back to a
nor4_2. The nets that repair makes have no extracted parasitics, so it
judged them with wire-load estimates, which know nothing of distance. At
sign-off the new net carried 560 fF with a 19.7 ns edge:

.. code-block:: text

   3  559.6804   19.7347   15.3856   25.2315 ^ .../u_cic/_07240_/Y (sky130_fd_sc_hd__nor4_2)
   6  549.6100    4.1275    8.5700   33.8014 v .../u_cic/_07242_/Y (sky130_fd_sc_hd__nand2_4)
   fail setup/func/ss_100C_1v60: -23.592 ns ... 235 of 32661 endpoints miss

Setup repair in the ECO now sizes cells and swaps pins only
(``-skip_gate_cloning -skip_buffering -skip_buffer_removal``), which keeps
every routed net and its parasitics. That version runs on route-1 as eco-3.

``repair_design`` did not clear the slew of the diode-loaded nets either:
852 of the 1,198 slew misses at ss are antenna diode pins, on nets into the
SRAMs that carry dozens of diodes each (route-1 holds 46,535 diodes, 41,069
of them on the 341 nets into the macros). Its buffers on those nets were
sized with wire-load estimates too. The cure is in the flow rather than in
the ECO: every SRAM input now has a buffer beside its pin from the clock tree
step on, so the long nets no longer end on 0.06 um2 of gate.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1 (finish-1)
     - signoff-2 (finish-2)
   * - setup, func, ss
     - -0.790 ns, 44 endpoints
     - -23.59 ns, 235 endpoints
   * - hold, shift
     - -0.240 ns at ss, 63 to 64 endpoints
     - met
   * - slew at ss
     - 1,880 pins
     - 1,198 pins, 852 of them diode pins
   * - capacitance at ss
     - 326 pins
     - 271 pins
   * - clk_scan port skew
     - 1.234 ns against 1.2 ns
     - met
   * - antenna
     - 22 nets
     - 20 nets
