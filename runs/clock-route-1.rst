clock-route-1: upper clock nets held to met3 and met4
=====================================================

make-signoff-8 missed the clk_adc insertion limit by 0.12 ns after routing,
and cts-13 traced the latest sink to channel 0's root net
``clock_channel_0_1``, which the route took over 427 um of met2 and 128 um
of met1. The block gives the clock nets met3 and met4, and the database
holds that range (clock layers 4 to 5, met3 to met4). Giving it again
changed no guide, so this run looked for the cause in the global route
itself.

Cause
-----

We routed make-signoff-8's clock tree database globally again, alone, with
the stage's settings at 4 threads. The root net came out as before:

.. code-block:: text

   probe: guides clock_channel_0_1 CLOCK: met3 873 met4 313 met2 530 met1 245 li1 30
   probe: guides clock_channel_0_1_4 CLOCK: met3 445 met4 264 met2 36 met1 36 li1 36
   probe: guides clock_adc_north_1 CLOCK: met3 1035 met4 782 met2 30 met1 30 li1 30

Most upper clock nets keep only their pin access on met1 and met2 (about
6 um a layer and pin). The root net's guides hold long runs there
instead, among them 172 um of met2 at x = 300 um and 207 um at x = 1,073
um, and four pieces of horizontal met1 at y = 1,052 um that alternate with
met3. The router therefore honours the range where met3 and met4 have room,
and spills a net below it where they are full, in the west band and beside
the channel gates. The detailed route followed those guides exactly. Of the
1,271 upper clock nets (clock nets with no register or macro clock pin,
which is how the router tells them), 12 had such runs, 2,318 um in all.

Fix
---

After the global route stage's repair, ``clock_guides.tcl`` moves every
guide of an upper clock net that runs along met1 or met2 for more than one
gcell to met3 or met4, which run the same way, and adds a via stack at each
end down to the layer where the route joined it. The detailed router then
makes room on the upper layers. The ECO stage runs the same step after its
incremental global route, for any clock net that it routes again.

Judged on make-signoff-8's ECO result
-------------------------------------

We ran the step on make-signoff-8's ECO result, where it found 19 upper
clock nets with 3,885 um of such guides, took their wires out, and routed
them again with the ECO stage's router settings at 4 threads. The detailed
route ended with 0 violations (10 min 38 s), and one antenna round cleared
the single net that it left (8 min). The ECO stage's extraction (the kit's
maximum RC at ss) and ``clock_figures.tcl`` on both blocks give:

.. list-table::
   :header-rows: 1

   * - At ss, extracted
     - make-signoff-8's ECO result
     - the same, upper clock nets on raised guides
   * - clk_adc insertion / skew, func (ns)
     - 3.613 / 0.576
     - 3.469 / 0.449
   * - clk_adc insertion / skew, shift (ns)
     - 3.495 / 0.576
     - 3.360 / 0.449
   * - clk_pkt insertion / skew, func (ns)
     - 2.934 / 0.237
     - 2.954 / 0.249
   * - setup / hold on the flow's constraints, ECO's figures (ns)
     - +0.452 / +0.055
     - +0.318 / +0.101
   * - nets over their slew or capacitance limit, ECO's figures
     - 3
     - 3, the same nets

The old latest sink, ``g_channel[0].u_channel/u_cic/cic_i[13]``, comes
0.129 ns earlier, all of it at the second level of channel 0's tree:

.. code-block:: text

   make-signoff-8's ECO result
     4    0.444    0.250    0.204   13.980 v clock_channel_0_1_inverter/Y (sky130_fd_sc_hd__inv_16)
     5    0.284    0.319    0.693   14.672 ^ clock_channel_0_1_4_inverter/Y (sky130_fd_sc_hd__clkinv_16)
   upper clock nets on raised guides
     4    0.461    0.312    0.272   14.047 v clock_channel_0_1_inverter/Y (sky130_fd_sc_hd__inv_16)
     5    0.286    0.302    0.503   14.550 ^ clock_channel_0_1_4_inverter/Y (sky130_fd_sc_hd__clkinv_16)

On the probe's global route alone, the clock figures on the global route's
parasitics read from the guides went from 3.490 to 3.433 ns. That reading
rests on guide boxes, not wires, and is for comparison only.

Not checked
-----------

The step is in no full run. make-signoff-8's tree predates the rules of
cts-13, so the head's tree and this step have not been routed together. The
insertion passes here by 31 ps only, on that older tree. We did not run the
sign-off on the rerouted block, nor the clock figures at ff. Setup on the
ECO's figures fell by 0.134 ns, since channel 0's sinks now come earlier,
and we did not look at which paths. The detailed route stage's run time with
raised guides from the start was not measured.
