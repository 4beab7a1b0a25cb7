Coquimbo-DDC release notes
==========================

Release 1.0
-----------

Release 1.0 has not been made. It will be the routed block of one commit,
built by ``make signoff`` from a clean checkout with an empty build folder
and signed off in that run with SIGNOFF PASS, with every check of the
project's own passing (floorplan, clock figures, scan shift and four-state
reset). The sign-off command's release run (``signoff run signoff/ddc.toml
--release``) must then pass on the same build, and ``make handoff`` builds
the views from that run's final database.

The latest signed-off run is make-signoff-14 (see the run records). Its RTL
lacks the two repairs of function-9, which no finished layout holds yet. Its stages through the timing ECO ran at commit a3c9d0c and its
clock ECO and sign-off at commit c169a20, so it is not one clean run of one
commit, and the release run and ``make handoff`` have not been run on it. The figures of every run stand in the README's
targets table beside the run that made them.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where it comes from
   * - GDS, abstract, netlists, SPEF, timing models, SDC and timing
       reports for each mode and corner, reset timing reports, pin order
     - ``make handoff`` on the signed-off run's database, as listed in the
       integration notes (section "Hand-off views")
   * - routed database
     - ``build/flow/results/sky130hd/ddc/base/6_final.odb`` of the same
       run
   * - restart results
     - the testbench's restart run in the same sign-off (Coquimbo-DDC
       restart results)
   * - sign-off report
     - ``build/signoff/ddc/report.json`` of the same run, with its figures
       in ``runs/signoff.csv``

Every figure that rests on the SRAMs' typical-only timing and power model
is an estimate (integration notes, section "SRAM estimates"). The hand-off
gives the block's own IR drop, and the chip's drop to the block's met5
straps comes on top of it.
