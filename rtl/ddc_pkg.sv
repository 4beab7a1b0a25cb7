// Coquimbo-DDC shared sizes and register map
package ddc_pkg;

  // Channels and samples
  localparam int NUM_CHANNELS = 2;
  localparam int SAMPLE_WIDTH = 16;
  localparam int MIXER_WIDTH = 18;
  localparam int CIC_WIDTH = 58;
  localparam int PHASE_WIDTH = 48;

  // Decimation and filter
  localparam int DECIM_LOG2_MIN = 4;
  localparam int DECIM_LOG2_MAX = 8;
  localparam int FIR_TAPS_MAX = 128;

  // Packets
  localparam int SAMPLES_PER_PACKET = 32;
  localparam int DATA_HEADER_WORDS = 5;
  localparam int DATA_PACKET_WORDS = DATA_HEADER_WORDS + SAMPLES_PER_PACKET;
  localparam int CONTEXT_PACKET_WORDS = 11;
  localparam int FIFO_WORDS = 512;
  localparam int CONTEXT_QUEUE_WORDS = 128;
  localparam int DATA_QUEUE_WORDS = (FIFO_WORDS - CONTEXT_QUEUE_WORDS) / NUM_CHANNELS;

  // Output-instant tags: the stamp history must outlast the longest channel
  // latency from an instant to its output (about 2R + N + 40 cycles)
  localparam int TAG_WIDTH = 3;
  localparam int HISTORY_DEPTH = 1 << TAG_WIDTH;

  // Ephemeris
  localparam int EVALUATION_CYCLES = 1024;

  // Time: picoseconds with five fraction bits per clk_adc sample
  localparam int TIME_FRACTION_BITS = 5;
  localparam longint SAMPLE_PERIOD_PS32 = 390625;
  localparam longint REF_TICK_PS = 100000;
  localparam longint PS_PER_SECOND = 64'd1_000_000_000_000;

  // Register word addresses
  localparam logic [15:0] REG_RUN = 16'h0000;
  localparam logic [15:0] REG_DECIM_LOG2 = 16'h0001;
  localparam logic [15:0] REG_FIR_TAPS = 16'h0002;
  localparam logic [15:0] REG_BANK_SELECT = 16'h0003;
  localparam logic [15:0] REG_SEGMENT_LENGTH = 16'h0004;
  localparam logic [15:0] REG_SEGMENT_COUNT = 16'h0005;
  localparam logic [15:0] REG_PPS_SECONDS = 16'h0006;
  localparam logic [15:0] REG_STREAM_ID_BASE = 16'h0007;
  localparam logic [15:0] REG_CONTEXT_INTERVAL = 16'h0008;
  localparam logic [15:0] REG_LOOP_CONTROL = 16'h0009;
  localparam logic [15:0] REG_EPHEMERIS_EPOCH = 16'h000A;
  localparam logic [15:0] REG_CHANNEL_BASE = 16'h0010;
  localparam logic [15:0] REG_SINE_TABLE_BASE = 16'h0100;
  localparam logic [15:0] REG_COEFFICIENT_BASE = 16'h0400;
  localparam logic [15:0] REG_SEGMENT_BASE = 16'h0500;

  // Packet streams and FIFO queues
  localparam int NUM_STREAMS = 2 * NUM_CHANNELS;
  localparam int STREAM_INDEX_WIDTH = (NUM_STREAMS > 4) ? 3 : 2;
  localparam int NUM_QUEUES = NUM_CHANNELS + 1;
  localparam int QUEUE_INDEX_WIDTH = 2;

endpackage
