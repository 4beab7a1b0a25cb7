make-signoff-7: make signoff of commit 2b07c60, from a clean checkout
=====================================================================

``make signoff`` ran in a fresh clone of commit 2b07c60 with an empty build
folder, at 8 threads, from 11:14 (UTC). The commit is make-signoff-6's
flow with the two ECO changes that came after it: long nets cut into pieces
of at most 1,200 um of guides, and the buffer for a net over its limits at
the driver's pin. Nothing in the clone changed during the run. trial-1 (6
threads), a harness of the global route hook (2 threads) and the landing
checks' flow (2 threads) shared the machine with it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis and views
     - 5 min 20 s
     - 106,557 cells
   * - floorplan
     - 2 min 16 s
     - as make-signoff-6
   * - placement
     - 40 min 24 s
     - as make-signoff-6
   * - clock tree
     - 12 min 7 s
     - clk_adc estimate 3.138 ns, as make-signoff-6
   * - global route
     - 28 min 44 s
     - overflow 214 (met2 169), 9,396 diodes, as make-signoff-6
   * - detailed route
     - 3 h 23 min 23 s
     - 49,835 violations to 0 in the same iterations as make-signoff-6
   * - ECO
     - stopped in its antenna rounds
     - 63 shift-mode hold delay cells; 18 long nets cut into pieces with 22 buffers; 114 cells resized and 11 buffers from repair_design; 7 nets still over their limits; 225 cells changed; 117 nets back on their old guides
   * - finish, sign-off command and project checks
     - not reached
     - the landing stopped the run

Every stage up to the ECO gave make-signoff-6's figures at 8 threads where
make-signoff-6 ran at 14, so for this flow the thread count changes the
time and not the result. The run therefore measures only the two ECO
changes on make-signoff-6's routed block.

ECO
---

The ECO read the routed block with make-signoff-6's figures on its own
extraction (``worst slack max -3.832``, TNS -388.826 ns), and this time cut
each long net into pieces of at most 1,200 um of guides. The CIC control
net behind make-signoff-6's setup miss got three buffers where it had one:

.. code-block:: text

   eco: g_channel[0].u_channel/u_cic/_00733_ cut at (1749.2, 935.0) of 3961 um of guides to its farthest load, 6 of 6 input pins beyond
   eco: g_channel[0].u_channel/u_cic/_00733_ cut at (1700.8, 1600.8) of 3961 um of guides to its farthest load, 6 of 6 input pins beyond
   eco: g_channel[0].u_channel/u_cic/_00733_ cut at (569.2, 1569.8) of 3961 um of guides to its farthest load, 6 of 6 input pins beyond
   eco: 18 long nets split along their route, 22 buffers
   [INFO RSZ-0034] Found 118 slew violations.
   [INFO RSZ-0039] Resized 114 instances.
   [INFO RSZ-0038] Inserted 11 buffers in 121 nets.
   eco: 7 nets over their limits after repair, 5 buffered at the driver, 2 drivers swapped
   eco: 225 cells new, resized or moved, 457 wires destroyed

Setup repair then reported +0.155 ns, but that figure is taken before the
reroute, on nets that the new buffers drive without parasitics, so it is
not a result. The same seven nets as in make-signoff-6 stayed over their
limits after repair, among them the CIC net's first piece and the
coefficient SRAM's read data output sram_output_net9948, whose buffer now
goes to the driver's pin. The reroute reached 0 violations, and the landing
stopped the run in its antenna rounds (11 nets in the first, as in
make-signoff-6).

The ECO's stage now ends with ``eco_figures.tcl``, which reads the ECO's
result with the extraction that the stage makes after its reroute, in
functional mode, and reports setup, hold and the nets over their limits.
On make-signoff-6's ECO result it read the sign-off's figures closely:

.. code-block:: text

   worst slack max -1.278
   worst slack min 0.076
   tns max -55.210
   eco_figures: 10 nets over their slew or capacitance limit

against -1.289 ns and -55.78 ns from the sign-off command. The sign-off
counts pins (192 slew pins at ss), and a net with diodes has many.

The run shows the ECO's limit on this routed block. It treats a detoured net
only after the route, 225 cells at a time, while the cause sits in the
global route (runs grt-20 and grt-21), which the head now removes.

Not run
-------

The sign-off command and the project's checks were not reached before the
landing, which stops every run. No figure of this run is a sign-off figure.
