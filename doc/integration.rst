Coquimbo-DDC integration notes
==============================

The DDC is a flat sky130hd hard block with seven SRAM macros inside. It
takes the ADC samples on its west edge, sends VITA 49.2 packets and takes
control packets on its east edge, and passes the spectrum monitor bus from
its north edge to its south edge. The behaviour at the ports is given in the
interface specification (Coquimbo-DDC interface specification). These notes
cover what the chip must provide and what it receives.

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
with the reference at every clk_ref edge. Any difference of more than one
sample period is treated as a slip and restarts every running channel (the
interface specification, section "Sample time"). At a frequency error of
1 ppm a free-running clk_adc drifts by one period in 12.2 ms, so the
channels would restart about every 12 ms.

When clk_adc stops, the block detects the loss from clk_ref within about
0.6 us and holds its clk_adc domain in reset. Packets already complete in the
FIFO still go out. After clk_adc returns, the first packets of each running
channel leave about 26 us later at R = 16 and N = 16.

Port timing counts from the mean clock arrival at the block's registers, not
from its clock pins. The chip's clock tree must therefore allow for the
block's own insertion delay (at most 3.5 ns on clk_adc and clk_pkt at the
slow corner) when it times the paths to and from the block. The measured
insertion delay is given by the Liberty view.

Resets
------

Each reset port is active low, asserted asynchronously and released
synchronously inside the block. The minimum lengths, and what each reset
alone does, are in the interface specification, section "Resets". The block
needs no particular order of release, but we recommend this one at power-up.

#. Start clk_ref and clk_pkt, and clk_adc if the ADC is ready. Assert all
   three resets.
#. Release ``rst_ref_n`` after at least 4 clk_ref cycles.
#. Release ``rst_pkt_n`` once clk_pkt and clk_adc have both run for at least
   8 cycles. If clk_adc is not yet available, keep ``rst_pkt_n`` asserted
   until it has run for 8 cycles.
#. Configure the block over ``s_axis`` (see Configuration at start).
#. Release ``rst_adc_n`` after at least 8 clk_adc cycles.

While ``rst_ref_n`` is asserted, and until clk_adc has been seen running
after it, the clk_adc domain stays in reset. ``rst_pkt_n`` clears every
register, so the configuration must be written again after it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Side
     - Pins
     - Timing (func mode)
   * - west
     - ``clk_adc``, ``rst_adc_n``, ``adc_i[31:0]``, ``adc_q[31:0]``
     - ADC inputs 0.4 ns min, 5.5 ns max on clk_adc
   * - east
     - ``m_axis_*``, ``s_axis_*``, ``clk_pkt``, ``rst_pkt_n``
     - 0 ns min, 5.3 ns max in and out on clk_pkt
   * - east
     - ``clk_ref``, ``rst_ref_n``, ``ref_pps``
     - ``ref_pps`` 0 ns min, 40 ns max on clk_ref
   * - north
     - ``mon_in[143:0]``, over the gap between the north macros
     - 0 ns min, 7.3 ns max on clk_pkt
   * - south
     - ``mon_out[143:0]``, under the same gap
     - 0 ns min, 7.3 ns max on clk_pkt
   * - south
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, away from the monitor pins
     - shift mode only

The exact pin order is the one that the flow places, and the LEF view gives
it. ``test_mode`` and ``scan_en`` must be tied or driven low in functional
operation.

Monitor bus
-----------

``mon_out`` is ``mon_in`` delayed by exactly two clk_pkt cycles, through two
register stages placed in the middle of the block. Both stages are cleared
to 0 by ``rst_pkt_n``. The chip must deliver ``mon_in`` at the north pins no
later than 7.3 ns after the clk_pkt edge, and it receives ``mon_out`` at the
south pins no later than 7.3 ns before the next edge. The bus passes only
through the block, so the monitor's source and sink must sit north and south
of it.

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

The channels start at the next load cycle, which is 1,024 cycles after
``rst_adc_n`` is released when ``RUN`` was written before it. At R = 16 and
N = 16 each channel's first data packet then leaves about 920 cycles after
its start, plus the channel's pipeline latency. For the next pass, the
coefficients and segments are loaded into the bank that is not selected, and
only after the clk_adc side has reported the last swap back, which takes a
few cycles of both clocks while clk_adc runs. After a swap and until that
report, both banks are busy and every load is ignored. A sine/cosine table
can only be loaded while its channel is stopped.

Hand-off views
--------------

``make handoff`` builds the views from the finished database into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the block's layout, SRAM macros included
   * - LEF
     - abstract with the signal pins, met1 to met4 obstructed over the whole
       block, and the met5 power straps as the VDD and VSS pins, so that the
       chip can route and strap over the block between them
   * - Liberty
     - a timing model for each mode at the slow, typical and fast corners,
       each written in a session of its own with one corner loaded
   * - netlist
     - the routed Verilog netlist with scan chains and clock gates
       (``ddc.v``), and the same with supplies and physical cells
       (``ddc.pg.v``) for the chip's LVS
   * - SPEF
     - extracted parasitics at each corner, with maximum RC at the slow
       corner and minimum RC at the fast one
   * - SDC
     - the constraints of each mode at each corner, written out with the
       port budgets resolved against that corner's clock tree
   * - pin order
     - ``pin_order.cfg``, the order of the pins along each edge

The timing models are written without the ports' driving cells, because
the model would otherwise add the clock port's driver to every arc. The
SDC that goes with them keeps the drivers.

The SRAM macros come with a Liberty view at the typical corner only. Timing
at the slow and fast corners uses that view with a derate of 10%, and power
uses an assumed 3 mW for each macro. Every timing, power and IR figure that
includes an SRAM is therefore an estimate. This holds for the read paths of
all seven memories, for the block's Liberty arcs through them, and for the
power and drop figures.

The block meets a static IR drop of 3% on each rail from its own met5
straps. That is the block's own share, and the chip's grid drop up to those
straps adds to it.