Coquimbo-DDC interface specification
====================================

The DDC takes ``NUM_CHANNELS`` (two) channels of 16-bit I/Q samples at
81.92 MHz, removes the satellite's Doppler with an ephemeris-driven chirped
NCO, decimates each channel by R, resamples it to follow the range delay and
sends the result as VITA 49.2 packets on a 32-bit AXI4-Stream. Control
packets arrive on a second AXI4-Stream. This document says what is seen at
the ports and in the registers, fully enough to build a testbench and a
reference model from. The Coquimbo-DDC design plan explains how it is built.

Channel 0 is the beacon channel. All numbers are two's complement unless they
are called unsigned. ``>>>`` is an arithmetic shift right (floor), and every
sum wraps at its stated width unless it is saturated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_adc``
     - in
     - 1
     -
     - ADC sample clock, 81.92 MHz. It can stop at any time.
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - clk_adc domain reset, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 16 per channel
     - clk_adc
     - channel c in bits ``[16c+15:16c]``, one sample each cycle
   * - ``clk_pkt``
     - in
     - 1
     -
     - packet fabric clock, 75 MHz, never stops
   * - ``rst_pkt_n``
     - in
     - 1
     - async
     - clk_pkt domain reset and packet FIFO reset, active low
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 32, 1, 1
     - clk_pkt
     - outbound packets
   * - ``m_axis_tready``
     - in
     - 1
     - clk_pkt
     - outbound back-pressure
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 32, 1, 1
     - clk_pkt
     - inbound control packets
   * - ``s_axis_tready``
     - out
     - 1
     - clk_pkt
     - inbound back-pressure
   * - ``clk_ref``
     - in
     - 1
     -
     - station reference, 10 MHz
   * - ``rst_ref_n``
     - in
     - 1
     - async
     - clk_ref domain reset, active low
   * - ``ref_pps``
     - in
     - 1
     - clk_ref
     - one pulse per second, high for at least one clk_ref cycle
   * - ``mon_in``
     - in
     - 144
     - clk_pkt
     - spectrum monitor bus, north side
   * - ``mon_out``
     - out
     - 144
     - clk_pkt
     - ``mon_in`` delayed by exactly two clk_pkt cycles, south side
   * - ``clk_scan``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk_scan
     - scan chains (``scan_out`` is low until the chains are stitched)

With ``test_mode`` and ``scan_en`` low, the four clocks are unrelated and any
of them may run at any phase against the others.

AXI4-Stream rules
~~~~~~~~~~~~~~~~~

A word moves in a cycle where ``tvalid`` and ``tready`` are both high. Once
``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and
``m_axis_tlast`` unchanged, until the word moves. ``m_axis_tlast`` marks the
last word of every packet. Packets are never interleaved on ``m_axis``.
``s_axis_tready`` may be low for any number of cycles.

Time
----

Time is kept as integer seconds (32 bits, unsigned) and picoseconds within
the second (40 bits, 0 to 999,999,999,999).

Reference time (clk_ref)
~~~~~~~~~~~~~~~~~~~~~~~~

The reference time advances by 100,000 ps at every clk_ref edge. At the first
clk_ref edge at which ``ref_pps`` is sampled high after it was sampled low,
the picoseconds become 0 and the seconds become the value written to
``PPS_SECONDS`` since the last PPS, or the old seconds plus one if nothing
was written. Without a PPS, the picoseconds wrap to 0 after 999,999,900,000
and the seconds step by one. Every clk_ref edge also steps a 3-bit tick
number, which wraps after 7. After ``rst_ref_n`` the time is 0 s, 0 ps and
the tick number is 0.

Sample time (clk_adc)
~~~~~~~~~~~~~~~~~~~~~

Every clk_adc cycle advances the sample time by exactly 390,625/32 ps
(12,207.03125 ps), kept with five fraction bits. The reference time of every
clk_ref edge is sent across with its tick number, and the sample time is
compared with it, allowing for the known crossing latency. A reference time
is received only if its tick number is the one announced by the tick count
that clk_adc synchronizes and its words read the same on two clk_adc edges
in a row. One that arrives while an earlier one is still being compared
cancels that comparison. After a clk_adc reset the sample time is loaded
from the first reference time received.

A slip is a loss of clk_adc edges without a stop long enough to be detected
as a loss. A slip starts at the first comparison that finds the sample time
more than 1.25 sample periods from its reference time, and it ends when the
sample time is loaded from the first confirmed reference time, one whose
neighbours arrived 8 or 9 clk_adc cycles from it with consecutive tick
numbers. The load is applied 13 clk_adc cycles after the confirmed reference
time was received, as that time plus the cycles counted since, and every
running channel is then restarted as described under "Channel stop and
restart". A slip starts within about 20 clk_adc cycles of the lost edges and
normally ends two or three clk_ref periods after it starts. During a slip
the sample time runs on as counted, so a load cycle in that time carries the
counted time, and a comparison neither loads the sample time nor starts
another slip.

The sample time of every ADC sample outside a slip is within one sample
period of its reference time. A comparison with no edge lost lies within
one period of the load's own, so the threshold of 1.25 periods leaves a
quarter period for the spread between the delays of the tick count's bits.
A single lost edge shows as 0 to 2 periods, depending on the phases of the
two clocks at the load and at the comparison, so its slip can start several
clk_ref periods later, or never if the sample time stays within one period
of the reference. Edges lost in the few cycles between the edge of the confirming
reference time and the load cannot be seen, and they start another slip at
the next reference time. Note that all this requires clk_adc to be locked
to the station reference, because a free-running sample clock drifts past
one period and then slips.

The time of an ADC sample is the sample time of the clk_adc edge that
captured it at the ``adc_i`` and ``adc_q`` ports.

Signal processing
-----------------

Each channel runs the same chain at one sample per clk_adc cycle while its
clock gate is open. All channels share the decimation factor R = 2^L
(``DECIM_LOG2`` = L, 4 to 8, so R = 16 to 256) and one cycle counter.

Cycle counter and phases
~~~~~~~~~~~~~~~~~~~~~~~~

The cycle counter counts clk_adc cycles from 0 to 1023 and wraps. It reads 0
in the first cycle after the clk_adc domain leaves reset: when ``rst_adc_n``
rises between clk_adc edges e0 and e1 (with the loss hold already off and an
``rst_adc_n`` that is not seen as a loss), the counter reads 0 in the cycle
that begins at edge e2, and the ADC sample captured at edge e3 is the first
that the domain counts. In general, the ADC sample captured at the edge that
ends a cycle in which the counter reads c has cycle number c and output phase
``p = c mod R``. Each run of 1,024 cycles from count 0 is an evaluation
period, and its first cycle is a load cycle. A sample of phase R - 1 ends an
output period: it is an output instant.

NCO
~~~

The NCO holds a 48-bit phase P, a 48-bit frequency F (cycles per sample
times 2^48) and a 48-bit rate A. For consecutive samples n:

* ``P[n+1] = P[n] + F[n] + Tf[n]`` (mod 2^48)
* ``F[n+1] = F[n] + A`` (mod 2^48)

Tf is the carrier loop's frequency trim (channel 0 only, 0 elsewhere). At
each load (see Ephemeris), F and A are replaced by the channel's new target
frequency and rate. The angle used for sample n is ``theta = P[n] + Tp[n]``
(mod 2^48), where Tp is the carrier loop's phase trim (channel 0 only). P is
cleared to 0 at every restart.

The sine/cosine table holds, at word k (0 to 255), ``Ck`` in bits 31:16 and
``Sk`` in bits 15:0, where ``Sk = round(32767 sin(2 pi k / 1024))`` and
``Ck = round(32767 cos(2 pi k / 1024))``. The table is written through
control packets and is not initialised by any reset. With
``q = theta[47:46]``, ``k = theta[45:38]`` and ``d = theta[37:28]``:

* ``e = (d * 3217) >> 9`` (unsigned)
* ``s1 = Sk + ((Ck * e) >>> 20)`` and ``c1 = Ck - ((Sk * e) >>> 20)`` (17 bits)
* quadrant q = 0, 1, 2, 3 gives (sin, cos) = (s1, c1), (c1, -s1), (-s1, -c1),
  (-c1, s1)

Mixer
~~~~~

With ADC sample (I, Q) and the NCO's (sin, cos) for the same sample:

* ``mI = (I * cos + Q * sin + 2^14) >>> 15``
* ``mQ = (Q * cos - I * sin + 2^14) >>> 15``

Both are 18-bit and never overflow.

CIC
~~~

A five-stage CIC with differential delay 1 decimates by R. Its output for an
output instant m is

``y[m] = sum over j of h[j] * mI[n_m - j]`` (and alike for Q),

where ``h`` is the impulse response of ``((1 - z^-R) / (1 - z^-1))^5``
(5(R - 1) + 1 taps) and ``n_m`` is the sample of phase R - 1 that ends output
period m. Samples from before a restart count as zero. The output is
``cI = sat16((y + 2^(5L+1)) >>> (5L+2))``, where sat16 clips to
-32768 to 32767. The integrators are 58 bits wide and wrap.

Compensation FIR
~~~~~~~~~~~~~~~~

For each CIC output m with N = ``FIR_TAPS`` taps (1 to min(R, 128)):

``fI[m] = sat16((sum over k < N of h_k * cI[m - k] + 2^14) >>> 15)``

``h_k`` is bits 15:0 of word 128b + k of the coefficient memory, b being the
active coefficient bank. CIC outputs from before a restart count as zero.
The FIR pass of output m reads tap k at output phase k. It starts at the
output phase 0 that follows output instant m by the pass lead, which is 33
cycles at R = 16 and R + 1 cycles at larger R (33, 65, 129 and 257 for R = 32
to 256). A channel takes N from the copy of the registers at its restart and keeps it
until the next one. A reload of ``FIR_TAPS`` restarts the running channels at
the next load cycle (see "Channel stop and restart"), so every output before
that restart, and every output of a stopping channel, uses the old N, and
every output after it the new N. Because an output leaves the FIR N cycles
after its pass starts, this also keeps the outputs of a packet one output
period apart. A reload that sets R below a channel's N is the exception.
The new R takes effect at once, and from that reload to the channel's next
restart its FIR uses R taps in place of N. A channel that is stopping then
finishes its open data packet with R taps and stops.

Farrow resampler
~~~~~~~~~~~~~~~~

The resampler applies the fractional part of the range delay. With the
channel's delay D (Q32.32 ADC sample periods, from the ephemeris), the
fractional delay in output periods is ``mu = D[L+31:L+16]`` (unsigned Q0.16)
and the whole output periods are ``W = D >>> (32 + L)``. From the last four
FIR outputs x0 = f[m], x1 = f[m-1], x2 = f[m-2], x3 = f[m-3], computed alike
for I and Q:

* ``u1 = -2 x0 - 3 x1 + 6 x2 - x3``
* ``u2 = 3 x0 - 6 x1 + 3 x2``
* ``u3 = -x0 + 3 x1 - 3 x2 + x3``
* ``v2 = ((u3 * mu) >>> 16) + u2``
* ``v1 = ((v2 * mu) >>> 16) + u1``
* ``v0 = (v1 * mu) >>> 16``
* ``g = sat16(x1 + ((v0 * 10923 + 2^15) >>> 16))``

This is cubic Lagrange interpolation at a delay of 1 + mu outputs. A new mu
and W take effect at the next output instant after the evaluation that gave
them. When W grows by one, that instant gives two outputs. The first is
interpolated with the previous mu and the second, the repeated output, with
the new mu, so each output lies one output period after the one before it. When W falls by one, that instant's
output is dropped. Each drop or repeat is reported in the channel's next
context packet. A change of W by more than one restarts the channel at the load cycle of
that evaluation, with a restart context packet, and the channel opens no new
data packet between the end of the evaluation and the restart. A channel that
is stopping with its data packet still open at such a load restarts there too
and then stops at once. That packet is discarded and never counted, and the
channel sends no context packet for the load. W is compared at one R, so a
change of R is not taken as a change of W.

Carrier loop
~~~~~~~~~~~~

The residual FLL-PLL works on channel 0's resampler outputs (gI, gQ). It is
enabled by ``LOOP_CONTROL`` bit 0; while disabled, and at every restart of
channel 0, both trims are 0. For each output m (repeats included):

* ``ef = sat16((gI[m-1] * gQ[m] - gQ[m-1] * gI[m]) >>> 15)``
* ``ep = gQ[m]`` if ``gI[m] >= 0``, else ``-gQ[m]`` (saturated to 16 bits)
* ``Tf <= Tf + (ef <<< (24 - Gf)) + (ep <<< (24 - Gi))`` (48 bits)
* ``Tp <= ep <<< (32 - Gp)`` (48 bits)

with the shifts Gf = ``LOOP_CONTROL[7:4]``, Gp = ``LOOP_CONTROL[11:8]`` and
Gi = ``LOOP_CONTROL[15:12]``. For output m, ef uses the output before it
(zero for the first output after a restart). The new trims are applied to
the NCO no later than 24 clk_adc cycles after the resampler output that
they come from appears at the loop's input, at every R. The loop is
therefore not bit-exact against a model that uses a different latency, and
it is verified by its behaviour.

Ephemeris
~~~~~~~~~

The ephemeris gives the range delay as a cubic polynomial in the evaluation
index u, where one evaluation period is 1,024 sample periods (12.5 us
exactly, so 80,000 periods a second). A segment is eight words of the
segment memory, four 64-bit coefficients (low word first) in Q32.32 units of
sample periods: c0 at words 0 and 1, c1 at 2 and 3, c2 at 4 and 5, c3 at 6
and 7. Segment s of bank b starts at word 128b + 8s. Segment s covers
``2^SEGMENT_LENGTH_LOG2`` evaluation periods starting at
``EPHEMERIS_EPOCH`` seconds.

An evaluation starts in every load cycle and is loaded in the next one, 1,024
cycles later. After a clk_adc reset the first evaluation starts as soon as the
registers have been reloaded and the sample time has been set (well within the
first evaluation period), and it is loaded at count 0 of the second period. An
evaluation takes up to 400 clk_adc cycles, and one that starts abandons any
evaluation still in progress. At the load that ends a slip, an extra
evaluation starts at once. It is loaded, and the running channels restart, at the next load cycle
if it has ended by then. Otherwise the evaluation started at that load cycle
is loaded, and the channels restart, one load cycle later. No channel starts
or restarts at a load cycle before that. An evaluation reads the sample time t
at its start. t is the time of the sample of cycle number 0 of the load cycle,
and for a slip's extra evaluation the reloaded sample time plus one sample
period. The evaluation reads ``EPHEMERIS_EPOCH``, ``SEGMENT_LENGTH_LOG2``,
``SEGMENT_COUNT``, the segment bank, and every channel's ``FREQ_OFFSET`` and
``CARRIER_FACTOR`` from the copy of the registers as it stands at its start,
so a reload during an evaluation changes these only for the next one. It computes, with 64-bit wrapping arithmetic:

* ``U = (t.seconds - EPHEMERIS_EPOCH) * 80000 + floor(t.ps / 12,500,000)``,
  or 0 if t is before the epoch, saturated at 2^32 - 1 before s and u are
  computed
* ``s = min(U >> SEGMENT_LENGTH_LOG2, SEGMENT_COUNT - 1)`` and
  ``u = U - (s << SEGMENT_LENGTH_LOG2)``, taken as a 32-bit unsigned
  integer, so a coefficient times u is a plain product that wraps at 64 bits
* delay ``D = ((c3 u + c2) u + c1) u + c0``
* rate ``Rt = (3 c3 u + 2 c2) u + c1`` (sample periods per evaluation)
* acceleration ``Ac = 6 c3 u + 2 c2``
* delay in femtoseconds ``Dfs = (D * 390625000) >>> 37``, with the product
  formed at full width

and for each channel c, with carrier factor K (unsigned Q8.24, the carrier
frequency over the sample rate), where each product is formed at full width
and only the shifted result wraps to its stated width (as for Dfs):

* target frequency ``Fc = FREQ_OFFSET - ((K * Rt) >>> 18)`` (48 bits)
* target rate ``Ac_c = -((K * Ac) >>> 28)`` (48 bits)
* frequency for the context packet ``Hz = (Fc * 625) >>> 11`` (64 bits,
  Hz with 20 fraction bits)

The results are loaded into every running or restarting channel (NCO F and
A, resampler D) in the next load cycle, so they apply from the sample of
cycle number 0 onwards. Note that the delay is the range delay
itself, so the fractional part moves the samples and the whole part drops or
repeats them.

Packets
-------

Data packets
~~~~~~~~~~~~

Every channel sends its output samples in data packets of 32 samples (37
words). A channel that runs without interruption sends every output sample
exactly once, in order, with no gap between packets.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header: ``[31:28]`` = 0001 (signal data with stream ID), ``[27:24]`` =
       0000, ``[23:22]`` = 01 (TSI UTC), ``[21:20]`` = 10 (TSF real time),
       ``[19:16]`` packet count, ``[15:0]`` = 37
   * - 1
     - stream ID = ``STREAM_ID_BASE + 2c``
   * - 2
     - integer seconds of the first sample
   * - 3, 4
     - picoseconds of the first sample, high word first
   * - 5 to 36
     - samples: I in ``[31:16]``, Q in ``[15:0]``

The time of an output sample is the time of the newest ADC sample that
contributes to it, which is the sample ``n_m`` of its CIC output instant.
The stamp is that time, with the picoseconds rounded down. A repeated output
has the time of the output it repeats plus R sample periods. Sample k of a
packet has the stamp plus kR sample periods, except across a drop or repeat.
The receiver removes the filters' group delay itself (see the integration
notes).

Context packets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header: ``[31:28]`` = 0100, ``[27:24]`` = 0000, ``[23:22]`` = 01,
       ``[21:20]`` = 10, ``[19:16]`` packet count, ``[15:0]`` = 11
   * - 1
     - stream ID = ``STREAM_ID_BASE + 2c + 1``
   * - 2, 3, 4
     - time from which the values apply (seconds, picoseconds high, low)
   * - 5
     - CIF0 = 0x84110000 (change indicator, RF reference frequency offset,
       timestamp adjustment, state and event indicators)
   * - 6, 7
     - RF reference frequency offset, the evaluation's Hz (high word first)
   * - 8, 9
     - timestamp adjustment, Dfs (high word first)
   * - 10
     - state and event indicators: ``[0]`` restart, ``[1]`` slip, ``[2]``
       drop, ``[3]`` repeat, other bits 0

A channel sends a context packet (a) after every restart, with the stamp of
the run's first data packet, with bit 0 set and bit 1 set if the restart falls
on the load cycle at which a slip restarts the running channels (see
Ephemeris); (b) at the first evaluation load
after a drop or repeat, with bit 2 or 3 set and the time of the load; and (c)
at every ``CONTEXT_INTERVAL``-th evaluation load while its clock gate is open,
other than the load of its own restart (never when it is 0). The loads are
counted from the clk_adc reset, for all channels together, and a context is
due when the count since the last due one reaches ``CONTEXT_INTERVAL``. One
packet covers any number of these reasons that fall on the same load. A
restart context packet follows the header of the run's first data packet into
the FIFO, so a load's context packet of the channel made before that leaves
first.

Packet count and drops
~~~~~~~~~~~~~~~~~~~~~~

Each stream (the data and the context stream of each channel) has its own
4-bit packet count. The first packet of a stream after ``rst_pkt_n`` has
count d, and every later one has the previous count plus 1 plus d, modulo 16,
where d is the number of that stream's packets dropped since the previous
packet that was sent (modulo 16). A ``rst_adc_n`` reset, a loss, a slip or a
restart does not reset the counts. A packet that was started but discarded
by a clk_adc reset is not counted as dropped.

Packet FIFO
~~~~~~~~~~~

All packets pass through one 512-word dual-clock memory, split into one queue
for each channel's data packets, (512 - 128) / ``NUM_CHANNELS`` words each
(192 for two channels), and one 128-word queue that holds the context packets
of all channels. A packet enters its queue only once it is complete, and
``m_axis`` sends only complete packets. A packet is dropped whole, before its
first word is written, when its queue has less free space than the packet's
length. In the context queue one packet's space is kept back for each
channel's restart context, so a periodic or drop and repeat context packet
needs the space of 1 + ``NUM_CHANNELS`` context packets (33 words for two
channels), while a restart context packet needs only its own 11 words. A
restart context that still finds no room (a second restart of the channel
while the queue is held full) is not lost silently. The channel then drops
its data packets, counted as dropped, and offers a restart context packet
with the stamp of each of them, until one of these enters the queue. The
data packet of that stamp is then kept, so no data packet of a run is queued
before a restart context packet that announces it.

The order of packets is kept within each queue. Between queues the
order is free: the transmitter takes the queues in turn, one packet at a
time, starting after the queue it last served, and skips empty queues.

A restart context packet and the data packets of its run are in different
queues, so under back-pressure on ``m_axis`` the data packets can leave
first. A receiver can see up to 11 data packets of the new run before the
restart context packet (the context queue holds 11 packets), and the last
data packets of the old run can come after it. The receiver pairs them by
stream ID and time. The restart context packet of channel c has stream ID
``STREAM_ID_BASE + 2c + 1`` and the stamp of the run's first data packet,
whose stream ID is ``STREAM_ID_BASE + 2c``. If the first data packets of the
run were dropped, the first one to arrive is later than the context packet's
time by whole packets of 32R sample periods, and the data count shows them
as dropped. For example, at R = 16 a restart context packet with the time
77 s 153,078,466 ps pairs with the data packet of that stamp, or with the
one stamped 77 s 159,328,466 ps if the data count skips one.

Control packets
---------------

Control packets arrive on ``s_axis``. Each is a VITA 49.2 command packet:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header: ``[31:28]`` = 0110, ``[15:0]`` = size in words (other bits
       ignored)
   * - 1
     - stream ID (ignored)
   * - 2
     - control-acknowledge mode field (ignored)
   * - 3
     - message ID (ignored)
   * - 4, 6, ...
     - register address in ``[15:0]`` (``[31:16]`` ignored)
   * - 5, 7, ...
     - data for the address before it

Writes take effect in order, one per address-data pair, as the data word
arrives. A packet whose header type is not 0110 is ignored up to its
``tlast``. A packet ends at ``tlast``: an unpaired last address is ignored,
and the size field is not checked. A write to an address that is not listed
below is ignored. There is no read access and no acknowledge packet.

Registers
~~~~~~~~~

All registers are reset only by ``rst_pkt_n``. Reset values are 0 unless the
table gives one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``RUN``
     - ``[c]``
     - 0
     - run level of channel c (1 runs)
   * - 0x001
     - ``DECIM_LOG2``
     - ``[3:0]``
     - 4
     - L, R = 2^L; values outside 4 to 8 are taken as the nearest limit
   * - 0x002
     - ``FIR_TAPS``
     - ``[7:0]``
     - 1
     - N; values outside 1 to min(R, 128) are taken as the nearest limit
   * - 0x003
     - ``BANK_SELECT``
     - ``[0]`` coefficients, ``[1]`` segments
     - 0
     - bank to use
   * - 0x004
     - ``SEGMENT_LENGTH_LOG2``
     - ``[4:0]``
     - 16
     - evaluation periods per segment, as a power of two
   * - 0x005
     - ``SEGMENT_COUNT``
     - ``[4:0]``
     - 1
     - segments in the bank; values outside 1 to 16 are taken as the
       nearest limit
   * - 0x006
     - ``PPS_SECONDS``
     - ``[31:0]``
     - 0
     - seconds for the next PPS
   * - 0x007
     - ``STREAM_ID_BASE``
     - ``[31:0]``
     - 0
     - stream ID of channel 0's data stream
   * - 0x008
     - ``CONTEXT_INTERVAL``
     - ``[15:0]``
     - 0
     - evaluation loads between periodic context packets (0 never)
   * - 0x009
     - ``LOOP_CONTROL``
     - ``[15:0]``
     - 0
     - carrier loop enable and gain shifts
   * - 0x00A
     - ``EPHEMERIS_EPOCH``
     - ``[31:0]``
     - 0
     - seconds at which segment 0 starts
   * - 0x010 + 16c
     - ``FREQ_OFFSET_LOW``
     - ``[31:0]``
     - 0
     - bits 31:0 of channel c's frequency offset
   * - 0x011 + 16c
     - ``FREQ_OFFSET_HIGH``
     - ``[15:0]``
     - 0
     - bits 47:32 of channel c's frequency offset
   * - 0x012 + 16c
     - ``CARRIER_FACTOR``
     - ``[31:0]``
     - 0
     - K of channel c, unsigned Q8.24
   * - 0x100 + 256c + k
     - sine/cosine table word k of channel c
     - ``[31:0]``
     - none
     - written only while channel c is stopped
   * - 0x400 + k
     - coefficient memory word k (bank k[7])
     - ``[31:0]``
     - none
     - written only into the idle bank
   * - 0x500 + k
     - segment memory word k (bank k[7])
     - ``[31:0]``
     - none
     - written only into the idle bank

A write to a sine/cosine table while its channel is not stopped (run level 1,
or its acknowledge still 1) is ignored. A write to a coefficient or segment
bank that is selected, or that the clk_adc side still reports as active, is
ignored. A bank swap (a write to ``BANK_SELECT``) takes effect at the next
output phase 0 for the coefficients, or the next evaluation for the segments,
after the clk_adc side has reloaded the configuration. Every output uses one
coefficient bank whole. The first to use the new bank is the first whose FIR
pass starts at that phase 0, which is the output whose instant lies one pass
lead before it (see Compensation FIR). Until the clk_adc side reports the swap
back to the clk_pkt side, both banks count as busy, so a load that follows a
swap at once is ignored. A reset of the clk_adc domain frees every bank that
is not selected. While the domain is in reset (``rst_adc_n`` low, or clk_adc
lost), the clk_adc side uses no bank, so only the selected banks are busy, and
a swap that it has not yet reported back is complete. When the domain leaves
reset, its first reload takes the banks that are selected at that moment, and
the rules above apply from then on. A write to ``PPS_SECONDS`` applies to the next PPS
that comes at least 1 us after the write.

The clk_adc side works from a copy of the registers. It reloads the whole copy
in one handshake after every clk_adc reset, before it takes its first sample,
and whenever a register has been written since its last reload. While a reload
is in progress (a few clk_pkt and clk_adc cycles), ``s_axis_tready`` is low.
Two writes to one register of the copy that arrive before the clk_adc side has
reloaded its copy leave only the second, and the copy never holds the first.
This is always so while clk_adc is stopped, and for two writes at most four
clk_pkt cycles apart, such as two address-data pairs next to each other in one
control packet, because a reload stalls ``s_axis`` no sooner than that. A
``DECIM_LOG2`` written away and back in one control packet therefore restarts
nothing. Writes further apart can each be loaded, in order. ``RUN`` is not
part of the copy. Each run level reaches the clk_adc side a few cycles after
its write, so ``RUN`` written 0 and back to 1 while clk_adc runs stops the
channel and restarts it (see Channel stop and restart). While clk_adc is
stopped only the last level counts.

Channel stop and restart
------------------------

Setting a channel's run level to 0 stops it: the channel finishes the data
packet that it has started, then its clock gate closes, and its acknowledge
goes to 0. Setting the run level to 1 starts it: in the next load cycle that
follows the run level's arrival in the clk_adc domain (a few cycles after
the write), its NCO and resampler are loaded, its filters are cleared, and
its gate opens, so that the first sample it takes is the one of cycle number
0. Its acknowledge then goes to 1. A channel whose run level is 1 when the
clk_adc domain leaves reset restarts in the load cycle 1,024 cycles after the
release (count 0 of the second evaluation period), once the first evaluation
is ready.

Control packets are accepted as usual while a channel stops or starts. A run
level that changes again before the acknowledge follows is acted on after
the acknowledge. A channel started again while it stops therefore finishes
its data packet, closes its gate and restarts at the first load cycle after
that. A channel stopped again while it starts still restarts at its load
cycle and then stops at once, sending nothing.

A reload that changes ``DECIM_LOG2`` or ``FIR_TAPS`` while a channel runs
restarts every running channel at the next load cycle, because the filters'
state means nothing at the new setting. Until that restart the channels open
no new data packet. A slip starts at the first comparison that finds the
sample time more than 1.25 sample periods from its reference time, and it
ends when the sample time is loaded from the first confirmed reference time
(see "Sample time (clk_adc)"). A data packet that is open when a slip starts
is discarded, and never counted, because its samples after the lost edges
would follow a stamp that is off by the gap. So is every data packet that
opens during the slip, and from its end the channels open no new data
packet until the restart. A slip starts within about 20 clk_adc cycles of
the lost edges, so a data packet that ends in that time is sent with its
stamp as it was. A data packet is open until its last sample has reached
the packetizer, the pass lead plus N + 28 cycles after that sample's output
instant (N + 61 at R = 16 and 32, R + N + 29 at larger R). A channel that
is stopping at a slip is not restarted. Its open data packet is discarded
and it stops. A data packet that is open at such a reload is finished if its last
sample comes before the restart, and it is discarded, and never counted, if
not. A channel that is stopping at the load cycle of such a restart is not
restarted. It finishes its data packet and stops. Note that after a change of
R the samples of a packet so finished come from the old filter state at the
new R, so a receiver that changes R while running must discard the data
packets stamped before the time of the restart's context packet.

A restart happens when a channel starts, after every clk_adc reset for each
channel whose run level is 1, at every slip for each running channel, and at
every load that changes W by more than one for each running channel and each
stopping channel whose data packet is open.
At a restart the channel's NCO phase, CIC, FIR and resampler are cleared and
the FIR taps from before the restart are masked. The NCO frequency and rate
and the resampler delay are loaded from the latest evaluation, which after a
clk_adc reset or a slip is the evaluation made at once. The first output
sample sent after a restart is the one at the (N + 7)-th output instant
after it, the first whose whole filter span lies after the restart; earlier
outputs are not sent. It opens a new data packet, whose stamp the context
packet of the restart carries.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
clock. A reset must stay asserted for at least the minimum length below, so
that every clock, pipeline and handshake that it clears has seen it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_adc_n``
     - 8 clk_adc cycles (100 ns) with clk_adc running
     - Clears the clk_adc domain: channels, ephemeris, sample time,
       packetizer and the copy of the registers. Every packet in assembly is
       discarded and never counted; packets already complete in the FIFO
       still go out. After release the domain reloads the registers,
       evaluates the ephemeris and restarts the channels whose run level is 1.
   * - ``rst_pkt_n``
     - 8 clk_pkt cycles and 8 clk_adc cycles (110 ns) with both running;
       with clk_adc stopped, the FIFO's write side stays in reset until
       clk_adc has run for 8 cycles
     - Clears the registers (so every run level becomes 0), the control
       parser, the transmitter, the packet counts, the monitor stages and the
       whole packet FIFO. The clk_adc side abandons every packet in assembly,
       and each queue then accepts only packets started after the reset. A
       packet counts as started when its first word enters the FIFO, after
       its load, or after its first sample has reached the packetizer (the
       pass lead plus N + 28 cycles after that sample's output instant). The
       shared engine writes the job in progress and the data headers of
       lower channels first, so with two channels the first word of a data
       packet enters at most 28 clk_adc cycles after that point. A context
       packet can also wait for both headers, both restart context packets,
       the lower channel's load context packet and the sample words written
       meanwhile, so it enters 3 to 80 cycles after its load, and the
       context packet of a load up to 80 cycles before the end of the reset
       can still be sent. A running channel then stops as for
       ``RUN`` = 0. The data packet that it finishes is discarded if it was
       started before the end of the reset, which is always so for a reset
       longer than 40 clk_adc cycles. Until its gate closes, up to 32R cycles
       later, it can still send the context packets of its loads.
       ``m_axis_tvalid`` is low during the reset and ``s_axis_tready`` is low
       during the reset and for 4 clk_pkt cycles after it.
   * - ``rst_ref_n``
     - 4 clk_ref cycles (400 ns)
     - Clears the reference time and the clock monitor. While it is asserted,
       and until clk_adc has been seen running after it, the clk_adc domain
       is held in reset. Seconds written to ``PPS_SECONDS`` that no PPS has
       used yet are lost if they reached the clk_ref side before the reset,
       so ``PPS_SECONDS`` is written again after ``rst_ref_n``.

A loss of clk_adc is detected from clk_ref when 4 consecutive clk_ref
samples of the clk_adc activity count show no change from the sample before.
The clk_adc domain is then held in reset until 16 consecutive samples each
show a change, which needs clk_adc to run for about 1.6 us. A clk_adc stop
that the monitor misses (shorter than about 0.4 us) is caught as a slip. A
slip starts at the first comparison that finds the sample time more than 1.25
sample periods from its reference time, and it ends when the sample time is
loaded from the first confirmed reference time (see "Sample time (clk_adc)").

The clk_adc activity count runs in the clk_adc domain. It is cleared by
``rst_adc_n`` and steps again 8 cycles after its synchronized release, so an
``rst_adc_n`` of 15 clk_adc cycles or more can be seen as a loss (a shorter
one only when a synchronizer resolves late), and one of more than about
0.4 us always is. The domain then leaves reset when the loss
hold ends, about 1.9 us after ``rst_adc_n`` rises, and not two edges after
it as under "Cycle counter and phases".

Outside ``test_mode``, a port that is in reset accepts no transfer:
``s_axis_tready`` and ``m_axis_tvalid`` are low while clk_pkt's reset is
asserted. The ADC ports are not flow-controlled. A sample that arrives while
the clk_adc domain is in reset is ignored.

The monitor bus
---------------

``mon_out`` equals ``mon_in`` delayed by exactly two clk_pkt cycles. Both
stages are reset by ``rst_pkt_n`` to 0.

Test mode
---------

With ``test_mode`` high every clock domain runs on ``clk_scan`` and every
clock gate is open, each synchronised reset is replaced by its reset port,
and the loss hold is ignored. With ``scan_en`` also high the scan flip-flops
shift from ``scan_in[i]`` to ``scan_out[i]``. Nothing else is specified in
test mode.
