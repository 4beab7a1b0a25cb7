eco-10: the long-net split, crashed in the antenna repair
=========================================================

We ran the ECO of commit aead2a0 on make-signoff-3's routed database at
2 threads, at low priority beside other runs. It splits each net that is
over a slew or capacitance limit on the extracted parasitics and has more
than 1,500 um of route guides: a buf_16 goes halfway along the guides from
the driver to the farthest load, and both halves keep the old guides. That
version also deleted the net's antenna diodes, so that the far half would
not have to reach back for them.

.. code-block:: text

   eco: net300 split at (1742.2, 1193.7), 1113 um along 2225 um of guides to its farthest load, 32 diodes taken off
   eco: net312 split at (1721.5, 1273.0), 1019 um along 2039 um of guides to its farthest load, 33 diodes taken off
   eco: 13 long nets split halfway along their route
   eco: 3 nets over their limits after repair, 3 buffered at the driver, 0 drivers swapped
   eco: 197 cells new or resized, 406 wires destroyed
   eco_guides: 43 nets back on their old guides, 37 pin patches
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 16 net violations.
   [INFO GRT-0012] Found 16 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...
    4# grt::RepairAntennas::insertDiode(odb::dbNet*, odb::dbMTerm*, odb::dbITerm*, int, ...

The split took 240 diodes off 11 of the 13 nets. Detailed routing of the
ECO went from 4,262 violations to 0 in seven iterations, and the first
antenna round then crashed while it placed a diode, in an instance's
bounding box. Nothing else in this ECO deletes an instance, and eco-9,
the same ECO without the split, finished its antenna rounds, so we took the
deleted diodes as the cause. We did not trace in the router's source where
it kept the deleted instance.

Net300, one of the two monitor bus nets of eco-9, shows why the split is
wanted. Its pins are 910 um apart (the mon_in buffer at the north edge and
a first-stage register east of the coefficient SRAM), but its route runs
east round the ephemeris SRAM to x = 1,742 um and back, 2,225 um of guides.

The split now moves only the loads and diodes beyond the middle of the
route to the new buffer and deletes nothing (commit 6ed25d3). On this
database every diode of the split nets lies beyond the middle, beside the
load that it protects, so no half reaches back. That version was run to the
split and the ECO's legalization on this database, and in make-signoff-5,
which stopped at the ECO's placement check for another cause. No sign-off
figure comes from this run.
