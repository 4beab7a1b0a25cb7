Coquimbo-DDC design plan
========================

The DDC is one flat sky130hd block, top module ``ddc``. Each of its two
channels (``NUM_CHANNELS``, channel 0 being the beacon channel) takes one
16-bit I/Q sample per clk_adc cycle at 81.92 MHz, mixes it with a chirped NCO
that follows the satellite's Doppler, decimates it by R = 16 to 256 in a
five-stage CIC and a compensation FIR, and resamples it with a cubic Farrow
filter so that symbol timing follows the range delay. The outputs leave as
VITA 49.2 data packets on a 32-bit AXI4-Stream at 75 MHz, with context
packets that report the corrections applied. Control packets arrive on a
second stream. The behaviour at the ports and registers is specified in the
interface specification (Coquimbo-DDC interface specification). This plan
explains how the block is built and derives its main sizes and margins.

Data flow
---------

Samples enter on the west edge and are registered once at the pins on
clk_adc. Each channel then runs its own chain behind a root clock gate: the
NCO and mixer bring the carrier to zero frequency, the CIC integrators run
at the full rate, the combs and the FIR run at the output rate, and the
Farrow filter applies the fractional range delay. Every R cycles a channel
hands one output to the packetizer, which builds packets of 32 samples and
writes them into the packet FIFO. The stream transmitter on clk_pkt reads
whole packets from the FIFO and sends them east on ``m_axis``.

Once every 1,024 cycles the shared ephemeris unit evaluates the range
polynomial for the current sample time and scales the range rate and
acceleration by each channel's carrier factor. The results are loaded into
the NCO and the Farrow filter of each running channel in the next load
cycle. On channel 0 the carrier loop measures the residual frequency and
phase error at the Farrow output and trims the NCO.

Control packets are parsed on clk_pkt, which never stops, so the modem can
load the tables for the next pass while clk_adc is stopped. The clk_adc side
works from a mirror of the registers that it reloads in full by one
handshake. Time comes from the station reference on clk_ref and is carried
into the clk_adc domain at every clk_ref edge.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Clock
     - Job
   * - ``ddc_ctrl_rx``
     - clk_pkt
     - parses control packets, holds the master registers, bank selects and
       run levels, writes the SRAM tables through their write ports
   * - ``ddc_config_mirror``
     - clk_adc
     - reloads and clamps the register copy after each clk_adc reset and
       after register writes
   * - ``ddc_sequencer``
     - clk_adc
     - cycle counter, output phase, load and evaluate pulses, channel stop
       and restart, clock gate enables, coefficient read address
   * - ``ddc_ephemeris``
     - clk_adc
     - Horner evaluation and carrier scaling with one shared sequential
       multiplier, reads the segment SRAM
   * - ``ddc_channel``
     - channel clock
     - holds ``ddc_nco``, ``ddc_mixer``, ``ddc_cic``, ``ddc_cfir`` and
       ``ddc_farrow`` of one channel
   * - ``ddc_carrier_loop``
     - channel 0 clock
     - residual FLL-PLL, a fixed pipeline that trims channel 0's NCO
   * - ``ddc_packetizer``
     - clk_adc
     - data and context packets, stamps from the output instants
   * - ``ddc_packet_fifo``
     - clk_adc, clk_pkt
     - one 512x32 dual-clock SRAM split into queues, whole-packet commits
   * - ``ddc_stream_tx``
     - clk_pkt
     - reads whole packets in turn over the queues, inserts packet counts
   * - ``ddc_monitor_pipe``
     - clk_pkt
     - two register stages on the 144-bit spectrum monitor bus
   * - ``ddc_timebase_ref``
     - clk_ref
     - reference time, disciplined by PPS
   * - ``ddc_timebase_adc``
     - clk_adc
     - sample time, slip detection
   * - ``ddc_clock_monitor``
     - clk_ref
     - loss and return of clk_adc, holds the clk_adc domain in reset

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``ddc_sram_256x32``, ``ddc_sram_512x32``,
``ddc_clock_gate``, ``ddc_clock_mux``, ``ddc_sync`` and ``ddc_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 18 29 29

   * - Memory
     - Macro
     - Port 0 (read/write)
     - Port 1 (read)
   * - sine/cosine table, one per channel (``u_sine_table``)
     - 32x256, 1 kB
     - clk_pkt, table writes while the channel is stopped
     - channel clock, NCO reads every cycle
   * - FIR delay line, one per channel (``u_delay_line``)
     - 32x256, 1 kB
     - channel clock, one CIC output written per output period
     - channel clock, one tap read per cycle
   * - FIR coefficients, shared (``u_coefficient_sram``)
     - 32x256, 1 kB
     - clk_pkt, loads into the idle bank
     - clk_adc, one read per cycle serves all channels
   * - ephemeris segments, shared (``u_segment_sram``)
     - 32x256, 1 kB
     - clk_pkt, loads into the idle bank
     - clk_adc, evaluator reads
   * - packet FIFO (``u_sram``)
     - 32x512, 2 kB
     - clk_adc, packetizer writes
     - clk_pkt, transmitter reads

The macros are ``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8``. One coefficient read serves all
channels because the channels step through their taps on the same shared
output phase, so tap k is read in the cycle of phase k.

SRAM read timing
~~~~~~~~~~~~~~~~

The macro captures the read address at the rising edge and drives the read
data after the following falling edge. In the kit's simulation model the data
appear 3 ns after the falling edge, which is 6.10 + 3 = 9.10 ns after the
address edge on clk_adc and leaves 3.10 ns to the next rising edge. On
clk_pkt the same figures are 6.67 + 3 = 9.67 ns and 3.67 ns. The Liberty view
gives 0.34 to 0.48 ns from the falling edge, but it exists only for the
typical corner and is derated by 10% for sign-off, so the SRAM timing
figures in this plan are estimates.

With only half a period left, any logic between the macro and its first
register would be on a half-cycle path. We therefore register the read data
in the wrapper, next to the macro's read-data pins, before any logic. An
address presented in cycle c is captured at the edge that ends c, the data
arrive during c+1 and are registered at the edge that ends c+1, so the data
are valid in cycle c+2. A read therefore has a latency of two cycles, and
each unit that reads an SRAM counts them in its pipeline.

Word widths
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - Bits
     - Reason
   * - ADC sample, each rail
     - 16
     - the ADC word
   * - mixer output
     - 18
     - the table is loaded by control packets, so sine and cosine can
       both be at their 17-bit extremes, and the sum of the two products
       shifted by 15 then reaches about 65,900, beyond a signed 17-bit
       word
   * - CIC integrators and combs
     - 58
     - 18 input bits plus the growth of 5 x log2(256) = 40 bits at the
       largest R, so the wrapping integrators give the exact result
   * - CIC output
     - 16
     - shifted right by 5L + 2, which removes the gain R^5 = 2^(5L) and
       the 2 extra mixer bits, then saturated
   * - FIR accumulator
     - 39
     - 16-bit data times 16-bit coefficients, plus log2(128) = 7 bits for
       up to 128 taps
   * - NCO phase, frequency and rate
     - 48
     - resolution of 81.92 MHz / 2^48 = 1250 / 2^32 Hz, about 0.29 uHz,
       so ramps over a whole pass add no visible frequency error
   * - sine table address and correction
     - 2 + 8 + 10
     - quadrant, quarter-wave word and first-order correction from the
       top 20 phase bits

At R = 16 only 18 + 20 = 38 of the 58 bits carry information,
and the shift by 5L + 2 takes the top 16 of them.

Single-cycle loops
------------------

The CIC integrators and the NCO phase and frequency accumulators must add
once per clk_adc cycle, and an ordinary pipeline register cannot cut a loop.
We build each one as a carry-pipelined accumulator: the lower part adds in
one cycle and registers its carry, the upper part adds that carry one cycle
later, and the lower part is delayed by one register at the output so that
both halves line up again. The NCO splits 48 bits as 24 + 24. The CIC splits
58 bits into two stages of at most about 30 bits (for example 29 + 29),
and the RTL chooses the exact split. The result is bit-exact, because the
upper part sees every carry, only one cycle later, and the output takes both
parts of the same sample.

A ripple carry of 30 bits does not fit. At the slow corner a majority cell
on the carry path takes about 0.86 ns a bit, so 30 bits take about 26 ns,
and one cycle has room for about ten. Synthesis in the flow builds the
carry of every adder as a parallel-prefix (Kogge-Stone) network, and the flow
leaves the kit's full-adder map off (empty ``ADDER_MAP_FILE``) so that ABC
can restructure the whole network for delay. For 30 bits that is
log2(30), about five levels of AND-OR cells at 0.3 to 0.5 ns each, plus the
propagate and generate terms in front and the sum XOR behind, so about 3 ns
of logic at ss.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item, slow corner (ss, 1.60 V, 100 C)
     - ns
   * - clk_adc period
     - 12.207
   * - setup uncertainty (3%)
     - -0.366
   * - clock to Q of the accumulator register
     - about -0.7
   * - setup of a scan flop (the scan mux costs 0.18 of it)
     - about -0.5
   * - 5% OCV on the data path
     - about -0.4
   * - clear and load mux in front of the register (restart, load)
     - about -0.5
   * - wire across about 30 bit columns
     - about -1.0
   * - left for the carry logic
     - about 8.7
   * - 30-bit parallel-prefix adder, estimate
     - about 3

That leaves more than half of the carry budget as margin for placement and
clock skew. A single 58-bit stage would need one more prefix level and top
wires twice as long, in each of the 20 integrators. The split keeps the
margin above for placement and costs only the realignment registers. At
placement (run place-2) the worst clk_adc path at the slow corner kept
+0.387 ns, and it runs from the delay line into the FIR, not through an
accumulator. The other multiplies
are pipelined or time-shared over the R >= 16 cycles of an output period,
except the carrier loop's, which have a fixed pipeline (see Carrier loop
latency).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 12 50

   * - Clock
     - Period
     - Setup uncertainty
     - Modes
     - Reaches
   * - clk_adc
     - 12.207 ns
     - 0.366 ns
     - func
     - west pin, two channel root gates, clk_adc logic of the band's east
       end, FIFO write port
   * - clk_pkt
     - 13.333 ns
     - 0.400 ns
     - func
     - east pin, control and stream logic, FIFO read port, monitor stages
       in the middle, write ports of the coefficient, segment and both
       sine/cosine SRAMs
   * - clk_ref
     - 100 ns
     - 3.0 ns
     - func
     - east pin, reference time and clock monitor
   * - clk_scan
     - 40 ns
     - 1.2 ns
     - shift
     - every domain through its clock mux

The four clocks are asynchronous. Hold uncertainty is 0.05 ns everywhere.
Each domain root passes a ``ddc_clock_mux`` that selects clk_scan when
``test_mode`` is high. Each channel clock comes from a root clock gate
(``sky130_fd_sc_hd__sdlclkp_4`` in ``ddc_clock_gate``) after the clk_adc mux,
and the gate is forced open by ``scan_en`` or ``test_mode``. The gate passes
the rising edge that ends a cycle in which its enable was high, so the
sequencer raises the enable at the edge that begins the load cycle.

Resets
------

Each reset port is asserted asynchronously and released through a
``ddc_reset_sync`` in its own clock. The minimum lengths are in the
interface specification, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 16 32 52

   * - Port
     - Released in
     - Also held by
   * - ``rst_adc_n``
     - clk_adc (domain reset), clk_adc (port only, for the monitor's
       divider)
     - the clock monitor's loss hold, from clk_ref
   * - ``rst_pkt_n``
     - clk_pkt (domain and FIFO read side), clk_adc (FIFO write side only)
     -
   * - ``rst_ref_n``
     - clk_ref
     -

The clk_adc domain reset is the largest fanout in the block, with several
thousand flops behind one synchronizer. It is buffered as a tree from the
synchronizer, which sits on the balanced part of the clk_adc tree. Recovery
at ss has the whole period less the tree's delay, so it is easy. Removal at
ff is the hard side, since a short reset branch to a flop on a late gated
branch must still arrive after that flop's clock edge. The reset tree's
shortest path at ff must therefore exceed the largest clock skew between the
synchronizer and any endpoint (at most 0.6 ns) plus the removal time. Repair
adds delay on the short branches if the first run shows a miss.

The activity divider that the clock monitor watches is reset only by
``rst_adc_n`` itself, so it keeps running while the monitor holds the domain
in reset. In shift mode ``test_mode`` selects each reset port in place of its
synchronized reset and of the loss hold, so shifted data can never fire an
internal reset.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Crossing
     - Scheme
   * - configuration, bank selects, clk_pkt to clk_adc
     - held master registers, reloaded in full by one four-phase handshake
       (request from clk_adc, acknowledge from clk_pkt)
   * - run levels and their acknowledges, both ways
     - levels through ``ddc_sync``, four-phase
   * - active coefficient and segment banks, clk_adc to clk_pkt
     - levels through ``ddc_sync``
   * - FIFO committed packet counts and read packet counts, both ways
     - Gray code, one step a packet, through ``ddc_sync``
   * - clk_adc domain reset into the FIFO write pipeline
     - ``ddc_sync`` of the clk_adc reset level cancels writes and commits
       in the last of three stages
   * - FIFO reset into the packetizer (dropped restart context flags)
     - ``ddc_sync`` in the packetizer
   * - reference time, clk_ref to clk_adc
     - held registers with the tick number, used when the tick number
       matches a 3-bit Gray tick count through ``ddc_sync`` and two samples
       in a row agree
   * - clk_adc activity, clk_adc to clk_ref
     - Gray count of clk_adc/8 through ``ddc_sync``
   * - loss hold, clk_ref to clk_adc
     - asynchronous assertion, release through ``ddc_reset_sync``
   * - PPS seconds, clk_pkt to clk_ref
     - held register, four-phase request and acknowledge

The receiver always instantiates the synchronizer, and a crossing carries a
level or a held value, never a pulse. Each crossing is bounded in the
constraints by a maximum delay of about one destination period, without
clock latency, and its hold check is removed. The three bits of the Gray
tick count have a tighter bound of 3 ns, a quarter of a clk_adc period. The
sample time is loaded as if the count were captured 2.5 periods after its
clk_ref edge, and a delay d of the count, counted with the insertion delays
of both trees, puts each load d - 0.5 to d + 0.5 periods off, so d must stay
well under half a period. The clock figures report d for each bit at each
corner on the routed block. No crossing is cut by a false
path or a clock group. The only clock groups are the exclusive ones between
clk_scan and the functional clocks behind the domain muxes.

The FIFO write side is the one place where a reset can race a data path, and
it does so in both directions. The packetizer's write and commit strobes come
from flops that the clk_adc reset clears asynchronously, so they can change
inside the setup window of the FIFO's registers. Writes and commits therefore
pass three clk_adc stages that only the FIFO reset clears, and a synchronized
copy of the clk_adc reset cancels them in the last stage and rewinds each
write address to its committed address. Each queue publishes its committed
count two clk_adc edges after the commit. By then the macro has taken the
packet's last word and written it, so a clk_adc stop can never announce a
word that is not yet in the memory. The committed state never sees an
asynchronous edge of the clk_adc reset. The other way, the FIFO flags each
channel whose last restart context it dropped, and the FIFO reset clears
these flags at any time. The packetizer therefore reads them through a
``ddc_sync`` of its own. A flag changes at most once a data packet, so the
two cycles of the synchronizer cost nothing.

Modes and scan
--------------

The sign-off modes are ``func`` (the four clocks, ``test_mode`` and
``scan_en`` held at 0) and ``shift`` (clk_scan on all domains, both held
at 1). Capture is not a sign-off mode.

Scan uses muxed flops in 8 chains, and no chain mixes clock domains, so no
lockup latches are needed. In shift all domains run on clk_scan, each
through its own tree, and the trees are not balanced against each other.
Chains 0 to 5 take the clk_adc flops, gated and ungated alike, in six
strips of equal flop count by x, chain 6 the clk_pkt flops (monitor stages
included) and chain 7 the clk_ref flops. Inside each strip a chain runs up
the west half and back down the east half, so that both of its ends lie near
the test pins on the south edge. make-signoff-2 has six clk_adc chains of
2,027 flops, one clk_pkt chain of 1,040 and one clk_ref chain of 128.

Flops are swapped for scan flops after the floorplan and stitched by
location after global placement. No chain ends on the first stage of a
synchronizer. A scan shift simulation drives a pattern through every chain
and checks that it comes out unchanged. The scan ports stand in the RTL,
with ``scan_out`` tied low until the chains are stitched.

Clock stop, loss and restart
----------------------------

Loss monitor
~~~~~~~~~~~~

The monitor watches a Gray count that steps once per 8 clk_adc cycles and is
sampled on clk_ref through ``ddc_sync``, once in 100 ns. The divider sets
both thresholds. With a divide by 16 the count would step once in
16 x 12.207 = 195.3 ns, and any 195.3 ns without a step contains at most two
samples. The synchronizer can resolve a change one clk_ref cycle late, which
stretches the apparent quiet time to 295.3 ns and three equal samples. A loss
threshold of three equal samples would then fire in normal running, so it
must be at least four samples. That count could not serve the release rule
either, which wants a step between each pair of consecutive samples. We
therefore divide by 8, so the count steps once in 97.66 ns, just under the
clk_ref period. While clk_adc runs, each sample then sees one or two steps,
and only a late resolution can show one sample without a step. A loss is
declared after 4 consecutive samples without a step, which leaves a margin
of three samples and detects a real stop within about 0.6 us. The hold is
released after a step in each of 16 consecutive samples (1.6 us). A late
resolution during that time only starts the count of 16 again.

A short gap escapes the monitor. A resync that drops 8 edges (97.7 ns)
removes one step, so the count rests for 195.3 ns. That gives at most two
samples without a step, or three with a late resolution, so the monitor
misses it. The sample time catches it instead.

``ddc_timebase_ref`` steps a 3-bit tick number with the reference time at
every clk_ref edge and holds it beside the time in binary, with a Gray copy
for the synchronizer. ``ddc_timebase_adc`` captures the held words at every
step of the synchronized count. A capture is used only if its own tick
number equals the count, so it can never take the words of a later tick
after a gap, and only if the words read the same on two edges in a row, so
no capture is taken while they change. The count and its synchronizer take
2 to 3 clk_adc periods, so the comparison expects the sample time 2.5
periods after the reference time. A stop that the monitor misses is shorter
than 0.5 us even with a late resolution at both ends, so at most 5 ticks
fall into it and the count moves by at most 6 between two clk_adc samples.
Three bits are therefore enough, and a move of more than one tick is just a
capture of the newest one.

A slip starts at the first comparison that finds the sample time more than
1.25 sample periods from its reference time, and it ends when the sample time
is loaded from the first confirmed reference time, one whose neighbours
arrived 8 or 9 clk_adc cycles from it with consecutive tick numbers. Ticks
come 8.192 cycles apart, so a good capture is 8 or 9 cycles from the one
before. A gap of two or more edges between two captures shortens that
distance below 8, and so does a gap that delays the capture of a tick. The
load is applied 13 cycles after the confirmed capture, 4 or 5 cycles after
the capture of the tick after it, as its reference time plus the cycles
counted since. The part of a gap that falls between a tick and its capture
delays that capture by exactly the edges lost, so it cannot be seen until
the next tick, and no load can be made correctly from the first capture
after a gap. That is why the load waits for the tick after. Edges lost in
the few cycles from the confirming tick to the load are still unseen, and
they start a second slip at the next tick.

A gap of 8 edges shows as about 8 periods at the next clk_ref tick, so its
slip starts up to one clk_ref period and the crossing latency after the
first lost edge, within about 20 cycles of the gap in the unit testbench.
A comparison with no edge lost lies within one period of the load's own,
because the sample time counts edges exactly and only the phase of the
capture moves. A threshold of exactly one period would therefore turn any
spread between the delays of the tick count's three bits into false slips,
so a slip starts beyond 1.25 periods, and the clock figures hold that spread
to 1 ns. A single lost edge shows as 0 to 2 periods, depending on the phases
of the two clocks at the load and at the tick. The phase moves by 0.192 of a
clk_adc period at each tick, so the slip is seen within a few ticks, unless
the lost edge leaves the sample time within one period of the reference,
which is then no slip. Until the slip is seen the stamps are about one
period off, inside the limit of two. The confirmation also passes one lost
edge where the distance would otherwise have been 9, and then the load is
0.5 to 0.7 periods late, plus the tick count's delay, which a later check
can find as a slip of its own.

From the start of the slip to its load the packetizer abandons every data
packet as it opens and discards the one in assembly without counting it,
because its samples after the lost edges would follow a stamp that is off
by the gap. Comparisons during the slip neither load the time nor start a
second slip, and the time runs on as counted, so a load cycle in that time
carries the counted time in its context packet. The load gives the slip
pulse, which starts an extra evaluation at once and holds the channels'
restart. The pulse comes in the cycle after the load, and the sequencer's
pending restart stops new packets from the cycle after that, so no packet
can open between the end of the slip and the restart. Every running channel
restarts at the next load cycle if that evaluation (384 cycles) has ended by
then. Otherwise the evaluation that starts at that load cycle abandons it,
and the channels restart one load cycle later with that evaluation.
Slip detection needs clk_adc locked to the station reference, since a
free-running clock drifts by more than one period and then slips.

Restart timeline
~~~~~~~~~~~~~~~~

On a restart the channel's filters are cleared and its old delay-line taps
are masked, so the first output that can be sent is the first whose whole
filter span lies after the restart. Counting output instants from the
restart (the first instant is the sample of cycle number R - 1), the CIC
output of instant j is clean when jR - 1 - 5(R - 1) >= 0, which first holds
at j = 5. The FIR with N taps needs N clean CIC outputs, so its output is
clean from instant N + 4. The Farrow filter uses four FIR outputs, so its
output is clean from instant N + 7. That output is at cycle number
(N + 7)R - 1 after the load cycle.

The worked example is a loss of clk_adc at R = 16 and N = 16. It is counted
in clk_adc periods from the return of clk_adc.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Total
   * - divided activity count makes its first step
     - at most 8
     - 8
   * - loss hold released: about 1.6 us of steady activity, the
       synchronizer's two clk_ref cycles and one cycle of phase
     - about 156
     - 164
   * - clk_adc domain reset released through its synchronizer, counter
       reads 0
     - 3
     - 167
   * - registers reloaded, sample time set, first evaluation done, all
       inside the first evaluation period
     - 1,024
     - 1,191
   * - load cycle at count 0 of the second period: channels restart
     - 0
     - 1,191
   * - first deliverable output, instant N + 7 = 23, at cycle 367
     - 368
     - 1,559
   * - 32nd output, instant 54, completes the first data packet
     - 496
     - 2,055
   * - channel pipeline from the output instant to the packetizer
     - not yet measured
     -
   * - commit (three stages and a two-edge publish), Gray count crossing, two-cycle SRAM read and
       11 + 37 words at 75 MHz
     - about 60
     - about 2,115

So the first data packet, with its context packet ahead of it, leaves about
2,115 cycles (26 us) after clk_adc returns, plus the channel's pipeline
latency. A stop and start by control packet takes longer in the worst case.
The stop waits for the data packet in progress (at most 32 x 16 = 512
cycles), the start waits for the next load cycle (at most 1,024 cycles), and
the first packet follows about 920 cycles after the load, so about 2,460
cycles in all. The restart run has 16 events of both kinds. At the worst
case of 2,460 cycles each they take about 39,400 cycles, which leaves about
10,000 cycles of the 50,000 for the slip, the time that each loss needs to
be detected and the bench's own checks. The run's own figure is not yet
measured.

Carrier loop latency
--------------------

The residual loop must close within 24 clk_adc cycles from the Farrow output
at the loop's input to the trims at the NCO. The loop is a fixed pipeline in
which each stage is a register that advances on each clock of channel 0.
Nothing in it is time-shared over R, so its latency in cycles is the same at
all R, and only the spacing of its inputs changes. A typical allocation is
three stages for the 16 x 16 discriminator products, one for the difference,
shift and saturation, two for the 48-bit frequency trim sum (split as 24 +
24), one for the phase trim and one for the NCO's trim register, which comes
to about 8 cycles. At R = 16 an output arrives once in 16 cycles, so each
trim reaches the NCO before the output after next enters the loop. An
assertion in the unit checks the bound, and the unit testbench prints the
latency at R = 16 and R = 256. It prints 9 cycles at both.

Packet FIFO
-----------

The 512-word SRAM holds one data queue per channel of
(512 - 128) / 2 = 192 words and one context queue of 128 words shared by all
channels. A data packet is 5 + 32 = 37 words, so a data queue holds 5 whole
packets (185 words) and 7 words stay unused. A context packet is 11 words, so
the context queue holds 11 packets (121 words). Queue occupancy is counted in
whole packets, and a packet is dropped whole at its header if its queue has
less free space than its length. The drop is counted at the packet's last
word, so a packet that a restart, a slip or a clk_adc reset abandons on the
way is not counted.

The context queue keeps one packet's space for each channel's restart
context. A periodic or drop and repeat context packet enters only while at
most 11 - 3 = 8 context packets are queued, which leaves room for itself and
both restart contexts, and a restart context enters while at most 10 are. With ``m_axis_tready`` held low and a periodic context at
every load, the queue therefore stops at 9 packets, and a restart of each
channel still finds room. A second restart while the queue is held full loses
its restart context. The FIFO then flags the channel, the packetizer follows
each of the channel's data headers with a new restart context of that
packet's stamp, and the FIFO drops the channel's data packets at their last
word, counted as dropped, until one of these restart contexts is stored. The
header of a data packet comes before the restart context with its stamp, but
its last word comes about 31R cycles later (about 500 cycles at R = 16), so
the flag is settled long before the packet could be committed.

At R = 16 a channel fills one data packet every 32 x 16 = 512 cycles
(6.25 us), so a full data queue covers 5 x 6.25 = 31.25 us of
``m_axis_tready`` held low before a packet is dropped. Both channels together
produce 2 x 37 words per 6.25 us, about 11.8 Mwords/s, which is 16% of the
75 Mwords/s that ``m_axis`` can take. With three channels the data queues
would be 128 words, which is 3 packets.

Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area (taps included, fill and decap left
out) over the core area that the macros leave free, and it starts at 45%
with the scan netlist. The six 1 kB macros are 479.78 x 397.5 um =
190,712.55 um2 each, and the FIFO macro is 683.1 x 416.54 um =
284,538.47 um2, so the macros take 1,428,813.77 um2, about 1.429 mm2. With
about 0.5 mm2 of cells the free area is 0.5 / 0.45 = 1.111 mm2 and the core
is about 2.540 mm2.

The south row sets the width. From west to east it holds a 30 um side row,
the sine/cosine table of channel 1 (479.78 um), 40 um of spacing, the delay
line of channel 1 (479.78 um), the 100 um bus gap, the FIFO (683.1 um) and
another 30 um side row. That is 1,842.66 um of core width at least. A core of
2.540 mm2 at that width is 1,378.4 um tall, an aspect of 1.337, inside the
allowed 1.25 to 1.35. At an aspect of 1.25 the core would be only 1,782 um
wide and the south row would not fit. The aspect stays inside 1.35 only
while the core is at least 1,842.66^2 / 1.35 = 2.515 mm2, that is with at
least 0.489 mm2 of cells at 45%. The outline was computed from the
synthesized cell area until RTL freeze and has been fixed since then: the
floorplan script now sets the frozen die and core (2,136.70 x 1,651.04 um
and 2,116.46 x 1,629.28 um) and reports the utilization that the netlist
gives them.

The first synthesis gave about 0.91 mm2 of cells, not 0.5, with 13,364
scan flops, so the core grew to 2200.18 x 1694.56 um (aspect 1.298) at
44.9% utilization (run place-2). The south row then fits, with room to
spare east of the FIFO (about 360 um).

Macro placement
~~~~~~~~~~~~~~~

Samples flow west to east, channel 0 in the north half and channel 1 in the
south half. Six macros sit in two rows along the north and south edges, and
the coefficient SRAM sits in the middle of the logic band between them. The
positions below are for the core of 1,842.66 x 1,378.4 um, measured from the
core's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 12 20

   * - Macro
     - x (um)
     - y (um)
     - Orient
     - Place
   * - sine/cosine table, channel 0
     - 30
     - 950.9
     - R0
     - north-west corner
   * - FIR delay line, channel 0
     - 549.8
     - 950.9
     - R0
     - north row
   * - ephemeris segments
     - 1,129.6
     - 950.9
     - R0
     - north row, east of the gap
   * - FIR coefficients
     - 549.8
     - 490.5
     - R0
     - middle of the band
   * - sine/cosine table, channel 1
     - 30
     - 30
     - MX
     - south-west corner
   * - FIR delay line, channel 1
     - 549.8
     - 30
     - MX
     - south row
   * - packet FIFO
     - 1,129.6
     - 30
     - MX
     - south-east corner

In R0 port 1 has its read data, clock and one address bit on the north edge
(34 nets in use), and port 0 has its data, mask, clock and one address bit on
the south edge (42 nets in use). Port 0 carries the table and segment loads,
a 32-bit bus that reaches every macro from the control parser in the band's
east end, so port 0 faces the band. The north row stays in R0 and the south
row, the FIFO included, is mirrored (MX). The first global route had the
opposite choice, and the load bus then crossed the north macros through
gcells with no capacity (run grt-2). The read data of port 1 leaves the
outer edge and reaches the wrapper's register around the macro's end. In
run place-5 the read paths still kept 3.48 ns or more of setup slack at ss
with ideal clocks. No macro is turned
by a quarter turn. Each macro keeps a row of cells 40 um wide toward the
core edge (30 um at least), which carries its 34 outer nets on the
horizontal layers, and at least 40 um to its neighbour.

The band between the rows is 1,378.4 - 60 - 2 x 397.5 = 523.4 um tall under
the 1 kB macros. The coefficient SRAM, centred in it, leaves a strip of
about 63 um above and below. The 100 um gap between the delay lines and the
east macros runs through both rows at the same x (1,029.6 to 1,129.6 um).

The first global routes changed three of these figures (runs grt-2 to
grt-8). The outer rows are 40 um wide and hold no logic, since logic placed
there drew its nets across the macro beside it. The 13 um next to each
macro keep their rows (three rows after the 2 um halo, four under the
FIFO) under a soft blockage. The placer leaves them empty, and they take the buffers beside
the macros' outer pins. The gap is 140 um, since
at 100 um its met2 stayed over capacity with the 144 monitor nets and the
outer nets of the macros on both sides (97 overflow edges, most of the
remainder). With the core of run place-7 the gap runs from x = 1,069.96 to
1,210.26 um.

The global route works on gcells of 6.9 um (15 met2 tracks) from the die
origin. Along each macro's north edge it counted the gcell that holds the
edge as closed to the vertical layers (capacity 0 in its congestion
report), however little of it the macro covered, and the first cell row
above the macro lay in that gcell. With the top edges 0.8 um above a line
of the grid the route kept an overflow of 214 on 150 gcell edges there,
on all seven macros,
and sent the nets that had to leave them round detours of up to 4 mm
(make-signoff-6). The top edge of every macro therefore sits 0.1 um below a
line of the grid, so the gcell row north of each macro is whole. In a trial
on make-signoff-6's clock tree database, with the seven macros moved down by
0.9 um and nothing else changed, the route ended without overflow (runs
grt-19 and grt-20). The band-facing south edges of the north row and the
coefficient SRAM enter their gcell by 4.3 um, and no overflow was seen
there before or after.

The move leaves these margins in the frozen core: 40.02 um to the west and
south core edges (41.68 um under the FIFO), 46.36 um to the north edge,
233.22 um from the FIFO to the east edge, 175.2 um of band above and below
the coefficient SRAM, and the bus gap from x = 1,069.96 to 1,210.26 um in
both rows. The pins on the west and east edges follow the band, so each
moves down by one met3 track (0.68 um).

Logic placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Logic
   * - west band, between the sine/cosine tables
     - ADC port registers, NCOs, mixers, CIC integrators and combs
   * - strips beside the coefficient SRAM
     - FIR logic of each channel, next to its delay line
   * - band just east of the coefficient SRAM, at the gap
     - Farrow filters, carrier loop, the two monitor stages in the middle
   * - band's east end
     - packetizer, FIFO control, stream transmitter, control parser,
       timebase, sequencer, register mirror
   * - below the segment SRAM
     - ephemeris

The channel root gates are placed near the middle of their channel's logic,
not at the clk_adc pin, so that each gated branch stays short. The strips are
narrow (about 0.03 mm2 each), so the FIR logic will spread into the band at
both ends of the coefficient SRAM. At the first placement we check the cell
density of the west band, the strips and the east band. The west band is
expected to be the fullest, since it holds all the full-rate arithmetic.

The placer aims only a little above the lowest feasible density, which is
58% of the rows that the blockages leave. With a target 0.10 of the
remaining range above it, the clock tree, hold and antenna cells later
raised 365 bins of 20 um over 80% (route-1), and detailed routing spent its
first iterations on met1 shorts at the cell pins there. The target is now
0.03 above it.

Every SRAM input and every used read data output gets a buf_6 beside its
pin once the clock tree is built. The macro views give each input 0.06 um2
of gate area, so a long wire that ends on a macro pin needs dozens of
antenna diodes, and route-1 carried 41,000 of them on 341 macro nets. With
the buffer, the long wire ends on 0.495 um2 of gate and the macro's own net
is a few microns long. The read data outputs are rated for 27.6 fF, and port
1 faces the outer rows, so every read register sits at least one macro
height away by wire. Without a buffer 193 of the 208 used dout1 pins broke
that limit (up to 230 fF on route-2), and the slew on those nets reached
4.8 ns. The buffers of the outer pins sit in the pin strips, within 30 um of
their pins (sram-1).

Every port buffer sits at its pin. Global placement draws a port's buffer
toward the logic that it serves, and the port itself then drives or loads the
long wire, on the driver and load that the port budgets assume. In closure-1
the mon_in buffers sat about 750 um from their pins, and with the routing
detours those port nets reached 429 fF at ss. Before placement repair we move
each buffer back to its pin, and repair_design buffers the wire inside. The
scan ports get their buffers when the chains are stitched, because the flow
buffers the ports before the chains exist.

Some nets are routed far longer than the placement estimates them. A net
that crosses the coefficient SRAM, or the busy channel above it, is routed
round, and repair_design buffers along a Steiner tree that goes straight
through. In eco-7 the mixer_valid net of channel 0 ran 2,034 um for an
estimate of about 710 um, and its slew at ss was 1.95 ns where the estimate
gave 0.59 ns. The timing ECO therefore repairs on the extracted parasitics,
and a net that is still over its slew or capacitance limit after that gets
a buf_16 at its driver, or its driver becomes a buf_16 if it is a buffer. A
net of over about 2.5 mm stays over the limit with any driver, because the
wire's own resistance sets its slew, and such nets come only from the ECO's
own reroute, which puts them back on their old guides.

The global route stage repairs on the route's own parasitics before
detailed routing starts. It repairs slew and capacitance, then setup with
0.1 ns in hand, legalises only the new and resized cells around the others,
routes what changed, and then runs the antenna repair. The main route must
end without overflow, or the stage stops. It also stops when setup at ss is
negative or more than 50 nets are over their limits on the route's
parasitics after the antenna repair, because the ECO is meant for a few
dozen cells. The antenna diodes load a few long
nets over their limits again, and those are left to the ECO, because a
second repair after the antenna repair stopped on an inconsistent
parasitics state (grt-21).

The SRAM views limit the slew on the address and mask inputs to 0.04 ns,
the last point of their tables, which no cell of the library drives at ss.
The macro latches these inputs at the clock edge just like its data, chip
select and write enable inputs, for which the same views allow 0.5 ns (their
default limit). The flow therefore holds the address and mask pins to 0.5 ns
through its run-time copy of the views, and the buffer beside each pin keeps
them well below that. Sign-off reads the kit's views unchanged and lists these
pins as macro pins whose limit no cell meets. It then holds them to the SDC's
design limit of 1.5 ns, the standard cells' own limit at ss, because an SDC
cannot put a slew limit on a single pin. Note that the macro's delays at any
slew above 0.04 ns are extrapolated from its tables, which adds to the reasons
why every SRAM timing figure is an estimate.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Side
     - Pins
   * - west
     - ``clk_adc``, ``rst_adc_n``, ``adc_i``, ``adc_q``, between the two
       sine/cosine tables, with ``clk_adc`` north of the coefficient SRAM's
       rows
   * - east
     - ``m_axis_*``, ``s_axis_*``, ``clk_pkt``, ``rst_pkt_n``, ``clk_ref``,
       ``rst_ref_n``, ``ref_pps``, on the band's east end
   * - north
     - ``mon_in[143:0]``, over the bus gap
   * - south
     - ``mon_out[143:0]`` over the bus gap, and ``clk_scan``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` away from it

The 144 monitor pins need 66 um at the minimum met2 pitch of 0.46 um, so
they fit over the gap. Through a 100 um gap the bus has 217 met2 tracks and
about 100 met4 tracks between the grid straps, for 144 nets, but the macros'
outer nets share them, which is why the gap is now 140 um.

Signals route on met1 to met4. The power grid uses met4 and met5.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. The table
gives what the outside delay leaves inside the block before the setup of the
first register (about 0.3 ns, or 0.5 ns for a scan flop) and the 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 36

   * - Ports
     - Clock
     - Outside (max)
     - Inside
     - Path inside
   * - ``adc_i``, ``adc_q`` in
     - clk_adc
     - 5.5 ns
     - 12.207 - 5.5 - 0.366 = 6.34 ns
     - pin to the port register beside it
   * - ``s_axis_*``, ``m_axis_tready`` in
     - clk_pkt
     - 5.3 ns
     - 13.333 - 5.3 - 0.4 = 7.63 ns
     - pin to the parser's and transmitter's first logic
   * - ``m_axis_*``, ``s_axis_tready`` out
     - clk_pkt
     - 5.3 ns
     - 7.63 ns
     - register clock to output, then the pin
   * - ``ref_pps`` in
     - clk_ref
     - 40 ns
     - 100 - 40 - 3 = 57 ns
     - pin to the PPS edge register
   * - ``mon_in`` in
     - clk_pkt
     - 7.3 ns
     - 13.333 - 7.3 - 0.4 = 5.63 ns
     - north pin to ``stage_1`` in the middle
   * - ``mon_out`` out
     - clk_pkt
     - 7.3 ns
     - 5.63 ns
     - ``stage_2`` in the middle to the south pin

The monitor bus is the only port path that crosses half the block. From the
north pin to the middle is about 690 um (the 30 um side row, a 397.5 um
macro row and half the band), and the same from the middle to the south pin.
A buffered met2 or met3 wire of that length takes about 1 to 1.5 ns at ss,
well inside 5.63 ns less setup and clock to output. With both stages in the
middle, each port path gets only half the crossing, ``stage_1`` to
``stage_2`` is a short path, and clk_pkt reaches all 288 bus flops at one
spot. The same wire also gives the monitor ports, whose minimum delay is 0
ns, their hold margin without hold buffers. The ADC inputs have a minimum of
0.4 ns against a hold uncertainty of 0.05 ns, and the port registers sit at
the pins.

In shift mode ``scan_in`` and ``scan_out`` get 10 ns outside, a quarter of
the clk_scan period, which leaves 40 - 10 - 1.2 = 28.8 ns inside.

Clock tree
----------

The targets at the slow corner are a skew of 0.6 ns and an insertion delay of
3.5 ns on clk_adc and on clk_pkt. We budget the longest clk_adc branch, the
gated channel branch, as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - clk_adc, gated branch, ss
     - ns, estimate
   * - pin, input buffer and clock mux
     - 0.6
   * - trunk from the west pin to the root gate, about 500 um
     - 0.5
   * - root clock gate
     - 0.6
   * - leaf tree over one channel's half of the band, four levels
     - 1.4
   * - total
     - 3.1

The ungated branch to the band's east end is longer (about 1.8 mm from the
west pin) but passes no gate, and it is balanced to the gated branches within
the 0.6 ns skew. A rough slow-corner estimate of the gated branch at the
first review was 3.4 to 3.5 ns, which is why the root gates and the Farrow
filters sit near the middle and not at the pin. clk_pkt enters on the east
edge. Its longest branch goes to the write ports of the two sine/cosine
tables in the west corners, about 1.8 mm away, and that branch sets its
insertion delay. The monitor stages take a branch to the middle.

As built, the clk_adc root mux (a mux2_8) sits at the middle of the
domain's sinks and is fed from the west pin by one clkbuf_16 repeater. It
drives the two channel gates and the two ungated taps (north and south,
each a clkbuf_4), which sit beside it. Below each gate and tap we build our
own tree of four inverter levels: one or two roots beside the head, an
inverter for each part of about 40 sink clusters (at least six parts, so two
roots, and two roots at most below a channel gate), one for every eight
clusters, and a leaf inverter for each cluster of at most 24 sinks within
110 um. The two levels whose output falls on the rising clock edge (the
roots and the third level) are inv_16, which falls at 0.51 pF in 0.33 ns
where a clkinv_16 takes 0.53 ns. Their slower rise only shapes the falling
clock edge, which no register here uses, and the clkinv_16 leaves keep that
edge under 150 ps at tt. clk_pkt has the same tree below its tap, and the
tree builder serves only clk_ref. The SRAM clock pins sit in the leaf
clusters with the registers. Delay cells (clkbuf_2, clkbuf_4 and the
two-drive clkdlybuf4s cells) then align every branch and leaf on the latest
one, and a last pass times every group again and takes out the delay cell
of any group left more than 0.05 ns late. A group whose feed must pass a
macro, whichever L-shaped way it takes, gets no delay cell, because its
route goes round the macro and it arrives later than the estimate says. In
closure-1 such a leaf below the FIFO came 0.39 ns later than estimated,
behind its delay cell, and made the latest clk_adc sink.

On routed parasitics the tree runs later than these estimates. In closure-1
clk_adc reached 3.639 ns at ss with OCV against 3.245 ns estimated. The
trunk from the west pin goes round the coefficient SRAM, 1,516 um where the
straight line is 1,065 um, which alone makes the mux output 0.16 ns late.
In make-signoff-3 the router took it over 1,906 um and the mux output came
0.32 ns later than estimated, so clk_adc reached 3.522 ns. The clk_adc pin
therefore sits north of the coefficient SRAM's rows, at y = 1,057 um, 23 um
clear of the SRAM's top edge with its margin. The trunk is then an L of about
1,280 um that passes no macro, which one clkbuf_16 drives, since trunk
repeaters stand up to 1,400 um apart. In make-signoff-5 it was routed over
1,368 um and the root mux output came 0.24 ns earlier than in
make-signoff-3. A second repeater at the SRAM's corner was tried at the clock tree
stage first (clock-trunk-1). It put the estimated clk_adc insertion at
3.503 ns against 3.126 ns, since a second clkbuf_16 stage costs more than a
shorter wire saves.

The latest gated branch (cts-9) takes 1.59 ns to the gate output and
1.41 ns in its four levels. With placement parasitics on the full design
(cts-10), clk_adc comes to 3.11 ns and clk_pkt to 2.94 ns in mission mode,
and 0.18 ns more in shift mode, where the clk_scan repeater stands 216 um
from its pin. The skew is 0.26 ns on clk_adc and 0.22 ns on clk_pkt.

The tree's nets above the registers and macros route on met3 and met4,
whose wires have about a sixth of the resistance per micron of met1 and
met2. The global router keeps to that range only where met3 and met4 have
room. In make-signoff-8 it took channel 0's root net over 426 um of met2
and 128 um of met1 in the west band, and its sinks came 0.3 ns later than
balanced. After the global route, and again in the ECO, every guide of
such a net that runs along met1 or met2 is therefore moved to met3 or met4,
and the detailed router makes room there (clock-route-1).

The clk_ref tree is the tree builder's. Its sinks sit in two groups about
950 um apart, the reference time beside the east pins and the clock
monitor in the south-east corner, and the builder puts its leaf buffers
between them. A leaf wire of 500 um or more then slows the driver's output
enough to take the flops on it past the 150 ps clock slew limit at tt. A
clock ECO after the timing ECO therefore reads every register clock pin's
slew at tt on its own extraction. Where a clk_ref net has a pin over
135 ps, its loads more than 100 um beyond the driver on the far side move
to a clkbuf_16 at their centroid, and if loads beyond 100 um remain on the
other side, a second clkbuf_16 beside the driver takes the long wire to the
first. Every register pin is then on a short net. Loads near the driver,
the builder's balancing loads among them, stay where they are. The clk_adc
and clk_pkt trees are balanced for their skew and port budgets, so their
nets are only reported. The moved flops get their clock one buffer later
than their neighbours, which the sign-off's hold check covers at both
corners. The same stage sizes up by one step each signal driver within 3%
of a slew limit of 1 ns or more at ss, because the sign-off's extraction
can read slightly more than the timing ECO's.

Power grid
----------

The grid has met1 rails along the rows, vertical met4 straps and horizontal
met5 straps. The met5 straps also run across each macro and connect through
via4 to the two vertical met4 bars of the macro's vccd1 and vssd1 ring. The
block is fed on its met5 straps.

The limit is a static drop of 3% on each rail, that is 48 mV at 1.60 V and
54 mV at 1.80 V (the typical corner, at which the drop is analysed). Each
SRAM macro is assumed to draw 3 mW, which is 1.67 mA at 1.80 V and 11.7 mA
for all seven. The cell power comes from the workload run's activity on the
final netlist and is not yet measured, so the drop is not yet measured
either. The macros sit along the edges, near the feed, and the highest
current density is expected in the west band with its full-rate logic. The
strap pitch is set in the grid script and is widened only if that region
exceeds the limit.