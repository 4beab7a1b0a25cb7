Coquimbo-DDC integration notes
==============================

The DDC is a flat sky130hd hard block with seven SRAM macros inside. It
takes the ADC samples on its west edge, sends VITA 49.2 packets and takes
control packets on its east edge, and passes the spectrum monitor bus from
its north edge to its south edge. The behaviour at the ports is given in the
interface specification (Coquimbo-DDC interface specification), and the
design plan (Coquimbo-DDC design plan) explains how the block is built.
These notes cover what the chip must provide and what it receives.

The block is not yet signed off (see Not signed off below). Every measured
figure here comes from the run make-signoff-3 (commit 18beb7a), which is
named beside it, and will be replaced by the figure of the final run. A
figure that rests on the SRAMs' typical-only timing model is marked as an
estimate (see SRAM estimates).

Outline and pins
----------------

The die is 2136.70 x 1651.04 um and the core 2116.46 x 1629.28 um
(make-signoff-3). The outline was frozen with the RTL.

Signal pins are 1.2 um deep, on met3 on the west and east edges and on met2
on the north and south edges. Each group of pins is spread evenly over a
span of its edge, which the macro rows set (design plan, section "Pins").

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Span
     - Edge
     - Place
     - Pins lie within (make-signoff-8)
   * - ``west_band``
     - west
     - between the two sine/cosine tables
     - y = 468.71 to 1176.21 um
   * - ``east_band``
     - east
     - the band's east end, above the packet FIFO
     - y = 480.27 to 1185.05 um
   * - ``bus_gap``
     - north and south
     - over the gap between the delay lines and the east macros
     - x = 1106.92 to 1172.84 um
   * - ``test``
     - south
     - under channel 1's FIR delay line, west of the gap
     - x = 598.16 to 1061.98 um

The west and east pins sit 0.68 um lower than in make-signoff-3, one met3
track, because they follow the band and the macros moved down with their
top edges onto the global route's grid (design plan, section "Macro
placement"). ``clk_adc`` is at y = 1056.38 um on the west edge, ``clk_pkt``
at y = 823.14 um and ``clk_ref`` at y = 1175.38 um on the east edge (pin
centres, make-signoff-8).

The table below gives every port group in its order along the edge. The west
and east edges count from the south and the north and south edges from the
west. A bus range runs in the order written, so ``adc_q[31]`` is the
southernmost pin of the west edge. The table is generated from the pin order
that the flow places, and ``make handoff`` fails when the two differ.

.. include:: pin_table.inc

The supply pins are the block's horizontal met5 straps, 59 for VDD and 60
for VSS (make-signoff-3). Each is 1.6 um wide and runs from x = 10.12 to
2126.58 um, with 13.6 um from a VDD strap to the next VSS strap. Nothing
else in the block uses met5, so the abstract leaves met5 open between the
straps and obstructs met1 to met4 over the whole block. The chip must feed
every strap, because the drop figures below assume it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Source and conditions
   * - ``clk_adc``
     - 81.92 MHz
     - the ADC sample clock. It must be locked to the station reference.
       It may stop between passes and on ADC resync.
   * - ``clk_pkt``
     - 75 MHz
     - the packet fabric clock. It must never stop while the block is in
       use.
   * - ``clk_ref``
     - 10 MHz
     - the station reference, with ``ref_pps`` sampled on it
   * - ``clk_scan``
     - 25 MHz
     - scan shift only

The four clocks are asynchronous to each other, and the block makes every
crossing itself. The lock of clk_adc to the reference matters because the
block counts sample time at exactly 390,625/32 ps a cycle and compares it
with the reference at every clk_ref edge. A slip starts at the first
comparison that finds the sample time more than 1.25 sample periods from its
reference time, and it ends when the sample time is loaded from the first
confirmed reference time. No data packet is sent during a slip, and its end
restarts every running channel (interface specification, "Sample time
(clk_adc)"). At a frequency error of 1 ppm a free-running clk_adc drifts by
one period in 12.2 ms, so the channels would restart about every 12 ms.

When clk_adc stops, the block detects the loss from clk_ref within about
0.6 us and holds its clk_adc domain in reset. Packets already complete in the
FIFO still go out. After clk_adc returns, the first packets of each running
channel leave about 26 us later at R = 16 and N = 16.

Insertion delay
~~~~~~~~~~~~~~~

To balance its clock tree against the block, the chip needs the delay from
each clock pin to the block's registers. The table gives it for the rising
edge, with the sign-off's 5% on-chip variation: the earliest sink on early
delays, the mean over the registers, which the port budgets count from, and
the latest sink on late delays. In shift mode clk_scan drives
every domain's tree through its clock mux, so its spread covers all of them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 24 24

   * - Clock
     - Mode
     - ss, earliest / mean / latest (ns, make-signoff-3)
     - tt (ns, make-signoff-3)
     - ff (ns, make-signoff-3)
   * - ``clk_adc``
     - func
     - 2.868 / 3.210 / 3.522
     - 1.608 / 1.798 / 2.011
     - 1.062 / 1.199 / 1.349
   * - ``clk_pkt``
     - func
     - 2.547 / 2.820 / 3.104
     - 1.409 / 1.570 / 1.740
     - 0.932 / 1.044 / 1.164
   * - ``clk_ref``
     - func
     - 1.657 / 1.772 / 1.880
     - 0.898 / 0.961 / 1.022
     - 0.595 / 0.637 / 0.677
   * - ``clk_scan``
     - shift
     - 2.551 / 3.017 / 3.339
     - 1.413 / 1.689 / 1.908
     - 0.938 / 1.127 / 1.281

The earliest and latest sinks are those of the hand-off timing reports and
the mean is the sign-off's. At ss in func the latest clk_adc sink is over
the block's own insertion delay target (see Not signed off).

The timing models measure their arcs from the block's ports, so they
already hold these delays. A chip that times the block through its models
needs no further allowance for them.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, not
from its clock pins. For example, the ADC inputs have a maximum input delay
of 5.5 ns on clk_adc. At ss the registers see clk_adc 3.210 ns after its pin
on average (make-signoff-3), so the samples must be at the ``adc_i`` and
``adc_q`` pins within 3.210 + 5.5 = 8.71 ns of the clk_adc edge at its pin.
The design plan shows how each period is shared between the outside and
the block (section "Port budgets"). In the SDC written for each corner, the
register whose clock arrives nearest the mean serves as the reference pin.

.. list-table::
   :header-rows: 1
   :widths: 42 10 16 16 16

   * - Ports, func mode
     - Dir
     - Clock
     - Min (ns)
     - Max (ns)
   * - ``adc_i``, ``adc_q``
     - in
     - clk_adc
     - 0.4
     - 5.5
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``m_axis_tready``
     - in
     - clk_pkt
     - 0.0
     - 5.3
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``s_axis_tready``
     - out
     - clk_pkt
     - 0.0
     - 5.3
   * - ``mon_in``
     - in
     - clk_pkt
     - 0.0
     - 7.3
   * - ``mon_out``
     - out
     - clk_pkt
     - 0.0
     - 7.3
   * - ``ref_pps``
     - in
     - clk_ref
     - 0.0
     - 40.0
   * - ``scan_in[i]``, ``scan_out[i]``
     - in, out
     - clock of chain i (see Scan)
     - 0.0
     - 2.0

The minimum and maximum are the outside delays of the SDC, so an output's
maximum is the time that the chip needs after the pin before the next edge.
The reset ports have no clock. Each is bounded by a maximum delay from the
port to its synchronizers, 12.207 ns for ``rst_adc_n`` and ``rst_pkt_n``
and 100 ns for ``rst_ref_n``, and has no hold check. ``test_mode`` and
``scan_en`` are held at 0 in func mode.

In shift mode every data input and output, the scan ports included, is
timed against clk_scan with 0.0 ns minimum and 10.0 ns maximum, the reset
ports are bounded by 40 ns, and ``test_mode`` and ``scan_en`` are held at 1.

The block was timed with a ``sky130_fd_sc_hd__buf_4`` driving every input,
the clocks included, and 10 fF on every output, with a transition limit of
1.5 ns on every net. A port that the chip drives more weakly, or an output
that it loads more, must be timed with the chip's own driver and load, which
the timing models allow.

Slack
~~~~~

The hand-off timing reports give the block's own slack against these
budgets. As in the reports, recovery is counted as setup and removal as
hold. The worst paths differ between modes and corners, as the table shows.
Only paths that start or end at an SRAM are estimates. Among the worst
paths these are the setup paths at ff in func and at every corner in shift,
which all read channel 1's FIR delay line macro. The worst hold paths in
shift mode run from ``adc_q`` to the registers beside the pins, so those
figures rely on the chip keeping the minimum input delay of shift mode.

.. list-table::
   :header-rows: 1
   :widths: 9 9 14 25 14 29

   * - Mode
     - Corner
     - Setup (ns, make-signoff-3)
     - Worst setup path
     - Hold (ns, make-signoff-3)
     - Worst hold path
   * - func
     - ss
     - +0.168
     - configuration mirror to channel 1's FIR tap address
     - +0.456
     - removal at the packet FIFO's write pointers, from their reset
       synchronizer
   * - func
     - tt
     - +3.324
     - ``mon_in`` to the first monitor stage
     - +0.229
     - scan connection from channel 1's mixer to the sequencer
   * - func
     - ff
     - +4.112, estimate
     - SRAM read, channel 1's FIR delay line
     - +0.104
     - as at tt
   * - shift
     - ss
     - +14.755, estimate
     - as in func at ff
     - +0.118
     - ``adc_q`` to its input register
   * - shift
     - tt
     - +16.477, estimate
     - as in func at ff
     - +0.031
     - as at ss
   * - shift
     - ff
     - +17.170, estimate
     - as in func at ff
     - +0.003
     - as at ss

Resets
------

Each reset port is active low. Its minimum length, and what it does, are
given in the interface specification, section "Resets". The block needs no
particular order of release, but we recommend this one at power-up.

#. Start clk_ref and clk_pkt, and clk_adc if the ADC is ready, with all
   three resets asserted.
#. Release ``rst_ref_n`` after its minimum length.
#. Release ``rst_pkt_n`` after its minimum length.
#. Configure the block over ``s_axis`` (see Configuration at start).
#. Release ``rst_adc_n`` last, with clk_adc running.

``rst_ref_n`` goes first because the clk_adc domain stays in reset while it
is asserted, and because seconds written to ``PPS_SECONDS`` before it can be
lost. ``rst_pkt_n`` clears every register, so the configuration follows it.
Since ``rst_adc_n`` is then held for longer than the loss threshold, the
clk_adc domain leaves reset when the loss hold ends, about 1.9 us after
``rst_adc_n`` rises (interface specification, section "Resets").

Monitor bus
-----------

The monitor bus passes only through the block, so the monitor's source must
sit north of it and its sink south of it. The two register stages sit in the
middle of the block, so that ``mon_in`` and ``mon_out`` each cross half of it
within the budgets above (design plan, section "Port budgets").

Group delay and stamps
----------------------

The stamp of a data packet is the time of its first sample, and the time of
an output sample is the time of the newest ADC sample that contributes to
it. The filters delay the signal behind that instant, and the receiver
removes that delay itself. With R the decimation factor, N the number of FIR
taps, mu the resampler's fractional delay and T the ADC sample period
(12.207 ns), the delay is

* CIC: 5(R - 1)/2 input samples,
* compensation FIR: (N - 1)/2 output periods, which holds only for a
  symmetric (linear-phase) set of coefficients,
* Farrow filter: 1 + mu output periods,

so in all ``(5(R - 1)/2 + R(N - 1)/2 + R(1 + mu)) T``. The part with mu is
the fractional range delay that the block applies on purpose. The context
packets report the whole applied delay in femtoseconds as the timestamp
adjustment, so the receiver removes only the fixed part,
``(5(R - 1)/2 + R(N + 1)/2) T``, and treats the rest as the range
correction. At R = 16 and N = 16 the fixed part is 173.5 samples
(2.118 us). At R = 256 and N = 32 it is 4,861.5 samples (59.34 us).

Configuration at start
----------------------

After ``rst_pkt_n`` every channel is stopped and bank 0 of the coefficient
and segment memories is selected, so the first loads go to bank 1. A write
to a selected bank, or to a sine/cosine table of a running channel, is
ignored without notice.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Writes
   * - 1
     - sine/cosine tables of every channel, 256 words each at
       0x100 + 256c + k, while the channels are stopped
   * - 2
     - FIR coefficients into bank 1 (tap k at 0x480 + k) and ephemeris
       segments into bank 1 (segment s at 0x580 + 8s)
   * - 3
     - ``BANK_SELECT`` = 3, which selects bank 1 of both memories
   * - 4
     - ``DECIM_LOG2``, ``FIR_TAPS``, ``SEGMENT_LENGTH_LOG2``,
       ``SEGMENT_COUNT``, ``EPHEMERIS_EPOCH``, ``STREAM_ID_BASE``,
       ``CONTEXT_INTERVAL``, ``LOOP_CONTROL``, and ``FREQ_OFFSET`` and
       ``CARRIER_FACTOR`` of each channel
   * - 5
     - ``PPS_SECONDS``, at least 1 us before the next PPS, then once a second
   * - 6
     - ``RUN``, last

The channels start at the next load cycle, which is 1,024 cycles after the
clk_adc domain leaves reset when ``RUN`` was written before it. At R = 16 and
N = 16 each channel's first data packet then leaves about 920 cycles after
its start, plus the channel's pipeline latency. For the next pass, the
coefficients and segments are loaded into the bank that is not selected, and
only after the clk_adc side has reported the last swap back, which takes a
few cycles of both clocks while clk_adc runs. After a swap and until that
report, both banks are busy and every load is ignored, unless the clk_adc
domain is in reset, as it is while clk_adc is stopped. Then only the selected
bank is busy. A sine/cosine table
can only be loaded while its channel is stopped.

Power and IR drop
-----------------

The block draws 132.4 mW at the typical corner on the workload run of the
testbench (make-signoff-3, an estimate). That run has both channels running
at R = 16 and N = 16 with every clock at its sign-off period. The activity
comes from a simulation of the routed netlist without cell delays, so
glitches are left out. The figure is the average over the whole run of
113.1 us, in which the channels deliver data only from 68.8 us on, so the
power while both channels run is higher. That figure has not been measured.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Share
     - mW (make-signoff-3)
   * - clock network
     - 30.38
   * - registers
     - 41.14
   * - other logic
     - 21.81
   * - SRAM macros, of which 21.0 assumed (estimate)
     - 39.07
   * - total, of which 0.075 leakage
     - 132.39

At that power the static drop is 0.657 mV (0.037%) on VDD and 0.617 mV
(0.034%) on VSS at 1.80 V (make-signoff-3, an estimate). The analysis feeds
each rail ideally at every one of its met5 straps, so it covers only
the block's own grid below them. The limit of 3% on each rail, 54 mV at
1.80 V, holds for the block and the chip together. The chip's grid may
therefore drop up to 53.3 mV on each rail between the supply and the
block's straps.

SRAM estimates
--------------

The SRAM macros come with a Liberty view at the typical corner only (1.8 V,
25 C). The sign-off and the hand-off views use that view at every corner
with a derate of 10% on the macros' delays, and power adds an assumed 3 mW
for each macro to what the view gives. Every figure that includes an SRAM
is therefore an estimate:

* the slack of every path that starts or ends at a macro, among them the
  worst setup path at ff in func and at every corner in shift (+4.112 ns
  at ff in func, make-signoff-3),
* the macros' share of the power (39.07 mW, make-signoff-3) and so the total,
* the IR drop, which follows from that power.

The read paths are the tightest of them, because a macro drives its read
data after the falling edge and leaves half a period to the next register
(design plan, section "SRAM read timing"). At ss and tt in func the worst
setup paths do not touch a macro, but the macros' own paths there are
estimates all the same.

Scan
----

The block has eight scan chains of muxed flops, each in one clock domain,
so no lockup latches are needed. A chain is not inverted, and ``scan_out[i]``
gives back the bit shifted into ``scan_in[i]`` after exactly the chain's
length in clk_scan cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Domain
     - Flops (make-signoff-3)
   * - 0, 1, 3, 4
     - clk_adc
     - 2,028 each
   * - 2, 5
     - clk_adc
     - 2,029 each
   * - 6
     - clk_pkt
     - 1,041
   * - 7
     - clk_ref
     - 127

The 13,338 flops were shifted through every chain of the routed netlist
without a wrong bit, starting from all zeros, from all ones and from a
random pattern, in 4,090 clk_scan cycles each time (make-signoff-3). What
the block does in test mode is given in the interface specification,
section "Test mode".

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Port
     - Functional
     - Shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``rst_adc_n``, ``rst_pkt_n``, ``rst_ref_n``
     - as in Resets
     - 1
   * - ``clk_scan``
     - unused, may be tied low
     - 25 MHz at most

In shift mode each reset port stands in for its synchronized reset, so a
reset asserted while shifting clears the flops of its domain. The three
reset ports must therefore stay high while the chains shift. Capture
(``test_mode`` at 1 and ``scan_en`` at 0) is not a sign-off mode, and its
timing has not been checked.

Hand-off views
--------------

``make handoff`` builds the views from the finished database into
``build/handoff/``. The present views come from the database of
make-signoff-3, and ``make handoff`` took 41 minutes to build them on a
machine shared with other runs.

.. list-table::
   :header-rows: 1
   :widths: 18 30 36 16

   * - View
     - Files
     - Content
     - Run
   * - GDS
     - ``gds/ddc.gds``
     - the block's layout, SRAM macros included
     - make-signoff-3
   * - LEF
     - ``lef/ddc.lef``
     - abstract with the signal pins and the met5 straps as the supply
       pins (see Outline and pins)
     - make-signoff-3
   * - netlist
     - ``netlist/ddc.v``, ``netlist/ddc.pg.v``
     - the routed Verilog netlist with scan chains and clock gates, and
       the same with supplies and physical cells for the chip's LVS
     - make-signoff-3
   * - SPEF
     - ``spef/CORNER.spef``
     - parasitics at each corner, with maximum RC at the slow corner and
       minimum RC at the fast one
     - make-signoff-3, the sign-off command's extraction
   * - Liberty
     - ``lib/ddc_MODE_CORNER.lib``
     - a timing model for each mode at each corner
     - make-signoff-3
   * - SDC
     - ``sdc/ddc_MODE_CORNER.sdc``
     - the constraints of each mode at each corner, with the port budgets
       resolved against that corner's clock tree
     - make-signoff-3
   * - timing reports
     - ``reports/timing_MODE_CORNER.rpt``
     - setup and hold of each mode at each corner: a summary, the clock
       latencies, the 20 worst endpoints and the 5 worst paths of each
       path group with the clocks expanded
     - make-signoff-3
   * - reset reports
     - ``reports/reset_timing_MODE_CORNER.rpt``
     - recovery and removal by reset source, at ss and ff
     - make-signoff-3
   * - pin order
     - ``pin_order.cfg``
     - the order of the pins along each edge
     - make-signoff-3

The corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``,
and the modes ``func`` and ``shift``. Each timing model is written in a
session with one corner loaded, and without the ports' driving cells,
because the model would otherwise add the clock port's driver to every arc.
The SDC that goes with it keeps the drivers. The SPEF is the sign-off
command's own when its run read this very database, and otherwise our own
extraction with the same RC corners. The sign-off's SPEF names ``|`` as its
hierarchy divider, because the flat netlist's instance names contain ``/``.

Each timing report comes from an OpenROAD session of its own that reads the
mode's constraints as the sign-off reads them, with that corner's SPEF and
the clocks propagated. Its figures agree with those of the sign-off run
(make-signoff-3). ``make handoff`` fails when a report cannot be made, for
example when the SPEF leaves a loaded net without parasitics or the
constraints name an object that does not exist.

Not signed off
--------------

make-signoff-3 ended with SIGNOFF OPEN. Setup, hold, recovery and removal
are met in both modes at every corner, and so are DRC, LVS, the antenna
rule and the IR drop. The following are open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State (make-signoff-3)
   * - slew and capacitance
     - In both modes, 136 pins are over the 1.5 ns slew limit and 6 pins
       over their capacitance limit at ss, 38 and 3 at tt, and 3 and 1 at
       ff. The worst slew, 3.82 ns at ss, is on a net to a scan data
       input in the packet FIFO, at the antenna diode on it.
       The worst load, 606.1 fF against a limit of 350.7 fF at ss, is on an
       output of the control receiver's table write data register.
   * - ``clk_adc`` insertion delay at ss, func
     - 3.522 ns at the latest sink, over the block's own target of 3.5 ns,
       so our clock tree check fails there. It passes at ff, and in shift
       mode at ss and ff.
   * - capture mode
     - not timed
   * - SRAM timing and power
     - estimates only (see SRAM estimates)
   * - DRC and LVS inside the SRAMs
     - not checked, because both treat the macros as black boxes. DRC
       does not check density either.

A later run will replace the figures above. The outline is frozen and the
pin table follows the flow's pin order. The pin spans under Outline and
pins are those of make-signoff-8, with ``clk_adc`` north of the coefficient
SRAM's rows as the 55th of the 66 west pins from the south, where
make-signoff-3 had it in the middle of the edge.
