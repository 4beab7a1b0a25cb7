eco-3: the timing ECO on route-1 with setup repair by sizing, signed off as signoff-3
=====================================================================================

eco-3 repeats eco-2 on route-1 with one change: setup repair sizes cells
and swaps pins only, so that every routed net keeps its extracted
parasitics. The stage and finishing took 64 minutes at 8 threads, and
signoff-3 is the whole sign-off run on the result (finish-3).

.. list-table::
   :header-rows: 1

   * - Step
     - eco-2
     - eco-3
   * - shift-mode hold delay cells
     - 64
     - 64
   * - ``repair_design``
     - 132 resized, 479 buffers in 350 nets
     - the same
   * - setup repair, 45 endpoints from -0.780 ns
     - +0.398 ns (own estimate) with 9 resizes, 2 pin swaps, 1 buffer, 4 clones
     - +0.391 ns (own estimate) with 10 resizes and 2 pin swaps
   * - cells new or resized, nets rerouted
     - 689, 696
     - 682, 685
   * - antenna nets left after one repair round
     - 20
     - 23

Sign-off now reads the setup miss of finish-3 at -1.01 ns on four
endpoints, against -23.59 ns in signoff-2 and -0.790 ns in signoff-1. The
CIC enable path of signoff-1 is met. The worst path now reads the channel 0
delay line on the falling edge, and its data crosses a chain of buffers
from the placement stage, the first of them a clkbuf_1 that
``repair_design`` put on the macro's output net in the ECO:

.. code-block:: text

   8  202.4853  0.1091  1.6122  12.2824 ^ .../u_delay_line/u_macro/dout1[15] (sky130_sram_1kbyte_1rw1r_32x256_8)
   1  117.9053  2.1569  1.7197  14.0021 ^ wire10355/X (sky130_fd_sc_hd__clkbuf_1)
   ...
   fail setup/func/ss_100C_1v60: -1.01 ns ... 4 of 32661 endpoints miss, by 2.241 ns in all

That buffer was sized against a wire-load estimate, like the clones of
eco-2, and the macro's output net carries antenna diodes. The read register
also sits far from its macro on place-7. Both are left for the next pass
on the new placement, where the SRAM input buffers have cut the diodes.

Slew at ss is over on 916 pins (1,198 in signoff-2), most of them antenna
diode pins again, and capacitance on 253 (271).

signoff-3
---------

The whole sign-off run on finish-3 (``signoff run signoff/ddc.toml -j 6
--record``, configuration of commit 22e5dff) took 48 minutes and ended
SIGNOFF OPEN: 24 checks pass, and the five that fail all stand under rows
of signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2
     - signoff-3
   * - setup, func, ss
     - -23.59 ns, 235 endpoints
     - -1.01 ns, 4 endpoints (SRAM read on the falling edge)
   * - setup, func, tt
     - -6.39 ns
     - met
   * - hold, both modes, every corner
     - met
     - met
   * - slew at ss
     - 1,198 pins
     - 916 pins, worst 7.7 ns on antenna diodes
   * - capacitance at ss
     - 271 pins
     - 253 pins
   * - clock slew at tt (cts-7 tree)
     - 373.7 ps, 382 pins
     - 372.1 ps, 400 pins
   * - antenna
     - 20 nets
     - 23 nets
   * - rtl
     - 488 registers
     - 488 registers
