eco-8: long routed nets get a strong driver
============================================

After eco-7, 35 of the 193 slew pins at ss were not antenna diodes of the
mon_in nets. Most sat on nets that placement repair had judged short
enough. We loaded eco-7's result with the sign-off's extracted parasitics at
ss and compared each of these nets' worst load slew with the estimate from
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Routed (um)
     - Wire cap, estimated / extracted (fF)
     - Slew at ss, estimated / extracted (ns)
   * - mixer_valid of channel 0 (sdfrtp_4)
     - 2,034
     - 122 / 395
     - 0.591 / 1.949
   * - mixer_valid of channel 1 (sdfrtp_4)
     - 2,304
     - 138 / 355
     - 0.649 / 1.896
   * - net6071 (place6072, buf_4)
     - 2,041
     - 101 / 320
     - 0.500 / 1.697
   * - net8509 (place8510, buf_6)
     - 2,302
     - 119 / 384
     - 0.508 / 2.129

These nets cross the coefficient SRAM or the channel above it, so they are
routed round, about three times as long as their Steiner trees. The ECO's
``repair_design`` does see the misses on the extracted parasitics, but it
buffers along the Steiner tree and so only resizes their drivers (``Found 13
slew violations``, ``Resized 4 instances`` on eco-7's result, 185 pins still
over).

Fix
---

After ``repair_design`` the ECO now reads the slew and capacitance
violators once more, from the extracted parasitics. Each net that is still
over gets a buf_16 at its driver, or its driver is swapped for a buf_16 when
it is a buffer. Clock nets and nets driven by a port are left, with a
warning. A first try read the report through ``with_output_to_variable``,
which captures nothing from ``report_check_types``, so the step found no
net; it now reads the report through the STA's own redirect and stops on any
line that it cannot parse.

Result
------

We ran the ECO on closure-1's routed database again, as for eco-7 (4
threads), then finish and ``signoff run --only parasitics,slack,electrical``.
The shift-mode hold list now has its 30 ps margin, so there are 32 delay
cells. The new step found 14 nets:

.. code-block:: text

   eco: net8509 over its slew or capacitance limit after repair, driven by place8510 (sky130_fd_sc_hd__buf_6)
   eco: g_channel[0].u_channel/mixer_valid over its slew or capacitance limit after repair, driven by g_channel\[0\].u_channel/u_mixer/mixer_valid$_DFF_PN0_ (sky130_fd_sc_hd__sdfrtp_4)
   [WARNING FLW-9002] eco: mon_in[138] is over its limits and has no single cell driver, so it is left
   eco: 14 nets over their limits after repair, 6 buffered at the driver, 3 drivers swapped

Detailed routing went from 3,677 violations to 0 in seven iterations, and
three antenna rounds (7, 1 and 0 nets) left none. The ECO took 96 minutes.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - eco-7
     - eco-8
   * - Slew, pins over 1.5 ns (func and shift)
     - 193
     - 155
   * - Capacitance, pins over
     - 9
     - 6
   * - Worst slew
     - 2.435 ns (diode on mon_in[138])
     - 2.705 ns (place5677/A, behind wire10568)
   * - Worst capacitance
     - 427.6 fF (mon_in[138])
     - 426.9 fF (mon_in[138])
   * - Slew and capacitance at tt
     - not read
     - 25 and 1 pins over
   * - Setup, worst
     - +0.067 ns
     - +0.076 ns
   * - Hold, worst
     - +0.008 ns
     - +0.035 ns

Of the 155 pins, 138 are antenna diodes: 93 on the mon_in nets, whose
buffers place-13 moves to their pins, 38 on net8509, which stays over with
a buf_16 because its 2,302 um of wire set the slew, 5 on wire10571 and 2 on
a coefficient SRAM input net. The
worst two misses are new buffers of the ECO's own ``repair_design``. It
sized wire10568 (clkbuf_1) and load_slew10572 (clkbuf_2) for their pins
alone, since their nets have no parasitics until they are routed, and at ss
they drive 2.70 and 2.11 ns. The ECO now keeps buf_1, buf_2, clkbuf_1 and
clkbuf_2 out of that repair. That change has not been run yet, and nor have
the other sign-off checks on eco-8.
