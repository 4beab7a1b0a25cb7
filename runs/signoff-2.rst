signoff-2: the whole sign-off run on finish-2
=============================================

signoff-2 is the first whole run of the sign-off command on one database:
finish-2, which is route-1 (cts-7 on place-7, commit 815affd) after the ECO
stage of eco-2. It ran as ``signoff run signoff/ddc.toml -j 6 --record``
with the configuration of commit b80efde and took 51 minutes. It wrote
``runs/signoff.csv``. The result is SIGNOFF FAIL, with 24 checks passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failing item
   * - lock, design, size, structure, bench, coverage, mutants, equiv, gatesim
     - pass
     - bench 18 of 18; mutants 26 of 30 and 17 of 20 with the seven survivors of function-2
   * - placement, grid, macros, routing, parasitics, corners
     - pass
     -
   * - crossings, sdc, constrained, exceptions, goals
     - pass
     -
   * - power, ir
     - pass
     - IR fed over the 59 VDD and 60 VSS pin shapes on met5; SRAM power is an estimate
   * - drc, lvs
     - pass
     - the kit's decks, the SRAMs as black boxes, density not checked
   * - slack
     - fail
     - setup -23.59 ns at ss and -6.39 ns at tt (235 endpoints at ss); every hold check met, shift mode too
   * - clocks
     - fail
     - clock slew at tt 373.7 ps against 150 ps on 382 pins (cts-7 tree); clk_scan port skew met
   * - electrical
     - open
     - slew at ss on 1,198 pins (852 of them antenna diodes), capacitance on 271
   * - antenna
     - open
     - 20 nets
   * - rtl
     - open
     - 488 registers and 9 FIFO read-address inputs, as in signoff-1 (rtl-1 gives the cause)

The setup miss comes from gates that the ECO cloned under wire-load
estimates (eco-2 gives the path). The clocks check also failed its
``pending`` item for the rows of shift hold and clk_scan port skew, which
nothing fails any more, so both rows are gone.

The database predates the buffers beside the SRAM inputs, the clock trees
of cts-9 and the synthesis that keeps the stream registers apart, which
address the electrical, antenna, clock slew and rtl items. They are in the
build that ``make signoff`` makes from a clean checkout.
