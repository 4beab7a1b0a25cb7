function-1: bench, coverage and mutants on the RTL
==================================================

The sign-off command ran its function group on the RTL at commit d8a1796
and after.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass (14 of 14 design items)
   * - bench
     - pass, 17 of 17 items, 11 runs in 62 s
   * - coverage
     - pass, 3 of 3 items (lines and branches at 90% or more)
   * - mutants
     - fail, 22 of 30 caught (bar 26) and 13 of 20 in control logic (bar 14)

The first mutant run stopped before drawing any mutant, because with no
mutant on the workload run failed on the RTL as Yosys reads it::

    BENCH FAIL check context_frequency: channel 1 0000000000000000,
    expected ffffff969abfffff

The ephemeris unit test reproduced it on a copy read with ``read_slang``
and passed through the same flatten and optimisation passes: channel 1's
frequency, rate and Hz came out as zero. The cause was slice writes at a
variable offset (``frequency_stage[48*channel +: 48]``). They were
rewritten as one enable per channel with constant slices (commit ee716f9),
after which the unit test passes on the Yosys copy and the mutant check
runs. Verilator had simulated the original RTL correctly, so only the
mutant check and the gate-level simulation would have shown it.

Bench figures: ``samples_per_r_cycles`` 1.0; restart run 16 events (8
losses, 8 gate stops, and one 8-edge slip) in 37,819 cycles, no packet lost
or repeated, worst first-sample stamp error 0.473 periods; carrier loop
rotation from -0.2 to -0.0003 rad per output, settled in 115 outputs.

The 15 surviving mutants are listed by the command in its mutants.csv. The
answer was sharper bench checks, never a change of the design.

function-2 (commit 865c4bd) added a run at a time far past the ephemeris
epoch (saturated index, sixteen segments, non-zero c1 and c2, channels with
different carrier factors, every context and data word checked), a stop of
channel 1 alone around a packet's first sample, a clk_pkt reset during a
reload, and a carrier-loop restart under zero error::

    PASS  bench        18 of 18 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 127 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Seven survivors remain. Three change nothing that the ports can show (the
reset of ``u_timebase_adc.low_carry``, which the first load rewrites; the
enable of ``own_seconds``, since a capture within one period of the
reference cannot wrap the second in the next cycle; the clear of the
packetizer's ``write_count``, which is already 0 then). One needs a
repeated output that opens a packet across a second boundary, about 1 s of
simulated time. One shortens the reload handshake after ``rst_pkt_n`` by a
cycle, which the specification leaves free. Two change behaviour that the
specification did not fix: what becomes of a packet open at a slip or a
change of R (now specified, and a check is the next step), and which copy
of ``SEGMENT_COUNT`` an evaluation already running uses.
