eco-14: a third ECO round on make-signoff-10
============================================

make-signoff-10 ended with electrical open on two nets of the monitor bus,
``net593`` (from the port register ``mon_out[65]``) and ``net4005`` (from
the first stage ``stage_1[57]``). Neither was over its limits before the
ECO's second round. That round's reroute moved them, and the extraction
that the ECO stage runs after it already listed both:

.. code-block:: text

   eco_figures: 2 nets over their slew or capacitance limit
   eco_figures: over its limits: net4005
   eco_figures: over its limits: net593

Both extractions use the same rules. ``net593`` has 0.2234 pF of wire in
the ECO's last extraction and in the sign-off's, so the flow knew of the
miss and had no round left to repair it. Every reroute also moves
neighbouring wires, so a fixed number of rounds can always end on a fresh
miss.

Fix
---

The ECO stage now runs further rounds, up to four in all, while the last
round's own extraction shows a net over its limits (commit ea1eaa8). The
third round was run by hand, with the same commands, in make-signoff-10's
build folder on cores of its own (4 threads), and the block was finished
and judged again with ``signoff run --only electrical,slack``.

.. code-block:: text

   eco: 0 nets over their limits after repair, 0 buffered at the driver, 0 drivers swapped
   eco: 2 cells new, resized or moved, 0 wires destroyed
   eco_figures: 0 nets over their slew or capacitance limit
   OPEN  electrical   17 of 19 items passed, 258 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ephemeris/_07855_/Y 15.61 fF (at most 15.57)
   PASS  slack        45 of 45 items passed, 258 s

.. list-table::
   :header-rows: 1

   * - At ss, sign-off's extraction
     - make-signoff-10
     - after the third round
   * - slew pins over
     - 17
     - 0
   * - capacitance pins over
     - 2
     - 1 (0.04 fF over 15.57 fF)
   * - setup / hold slack
     - +0.555 / +0.084 ns
     - +0.556 / +0.084 ns

What is left
------------

One output pin in the ephemeris reads 0.3% over its capacitance limit at
sign-off, while the ECO's own extraction put it under, so no fourth round
ran. The cause of that small difference was not looked for. This is a
trial on make-signoff-10's folder, whose RTL is that from before the
repairs, and no full run has the extra rounds yet.
