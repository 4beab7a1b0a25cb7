# Registers that synthesis must keep as written

# The stream transmitter's last_served and fifo_read_queue both load the
# queue chosen next, and bit 0 resets to 0 in each, so Yosys would share one
# flip-flop between them. Keep both: with the two bits merged, the rtl check
# cannot pair one of them and fails the FIFO read side.
setattr -set keep 1 ddc_stream_tx*/w:last_served ddc_stream_tx*/w:fifo_read_queue %u %ci1:+\$aldff\[Q\]

# The Gray tick count and the tick number held beside the reference time load
# the same top bit, which Yosys would share as well. Keep both: the Gray bit
# goes to the clk_adc synchroniser and the held bit is sampled as data, and
# one flip-flop cannot be both kinds of crossing.
setattr -set keep 1 ddc_timebase_ref*/w:tick_gray ddc_timebase_ref*/w:ref_tick %u %ci1:+\$aldff\[Q\]
