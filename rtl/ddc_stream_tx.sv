// Stream transmitter: whole packets from the FIFO queues onto m_axis
//
// We take the queues in turn, one packet at a time, starting after the queue
// served last and skipping empty ones. Reads run ahead of the output into a
// four-word buffer, so a packet moves at one word a cycle while m_axis_tready
// is high. The header takes the stream's packet count, which steps by one
// plus the drops that the FIFO stored in the header.
module ddc_stream_tx
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  output logic [31:0]                  m_axis_tdata,
  output logic                         m_axis_tvalid,
  output logic                         m_axis_tlast,
  input  logic                         m_axis_tready,
  input  logic [NUM_QUEUES-1:0]        fifo_queue_ready,
  output logic                         fifo_read_enable,
  output logic [QUEUE_INDEX_WIDTH-1:0] fifo_read_queue,
  output logic                         fifo_read_last,
  input  logic [31:0]                  fifo_read_data
);

  localparam int NC = NUM_CHANNELS;
  localparam int NQ = NUM_QUEUES;
  localparam int NS = NUM_STREAMS;
  localparam int SW = STREAM_INDEX_WIDTH;
  localparam int QW = QUEUE_INDEX_WIDTH;

  // Next queue after the one served last
  logic [QW-1:0] last_served;
  logic [QW-1:0] next_queue;
  logic          next_found;

  always_comb begin
    next_found = 1'b0;
    next_queue = '0;
    for (int step = NQ; step >= 1; step--) begin
      int candidate;
      candidate = int'(last_served) + step;
      if (candidate >= NQ) begin
        candidate = candidate - NQ;
      end
      if (fifo_queue_ready[candidate]) begin
        next_found = 1'b1;
        next_queue = QW'(candidate);
      end
    end
  end

  // Packet reads
  logic       reading;
  logic       reading_first;
  logic [5:0] words_left;
  logic [2:0] buffer_level;
  logic [1:0] read_delay_valid;
  logic [1:0] read_delay_first;
  logic [1:0] read_delay_last;
  logic       buffer_has_room;

  // Room counts the words already on their way
  assign buffer_has_room = (buffer_level + 3'(read_delay_valid[0]) + 3'(read_delay_valid[1])) < 3'd4;
  assign fifo_read_enable = reading & buffer_has_room;
  assign fifo_read_last = (words_left == 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_first <= 1'b0;
      words_left <= '0;
      fifo_read_queue <= '0;
      last_served <= QW'(NQ - 1);
      read_delay_valid <= '0;
      read_delay_first <= '0;
      read_delay_last <= '0;
    end else begin
      read_delay_valid <= {read_delay_valid[0], fifo_read_enable};
      read_delay_first <= {read_delay_first[0], reading_first};
      read_delay_last <= {read_delay_last[0], fifo_read_last};

      if (!reading) begin
        if (next_found) begin
          reading <= 1'b1;
          reading_first <= 1'b1;
          fifo_read_queue <= next_queue;
          last_served <= next_queue;
          words_left <= (next_queue == QW'(NC)) ? 6'(CONTEXT_PACKET_WORDS) : 6'(DATA_PACKET_WORDS);
        end
      end else if (fifo_read_enable) begin
        reading_first <= 1'b0;
        words_left <= words_left - 6'd1;
        if (fifo_read_last) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Packet counts: reset to 15, so the first packet of a stream counts its drops
  logic [3:0]    packet_count [NS];
  logic [SW-1:0] header_stream;
  logic [3:0]    header_count;
  logic          header_returned;
  logic [31:0]   returned_word;

  assign header_returned = read_delay_valid[1] & read_delay_first[1];
  assign header_stream = fifo_read_data[24 +: SW];
  assign header_count = packet_count[header_stream] + 4'd1 + fifo_read_data[19:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < NS; s++) begin
        packet_count[s] <= 4'hf;
      end
    end else if (header_returned) begin
      packet_count[header_stream] <= header_count;
    end
  end

  always_comb begin
    returned_word = fifo_read_data;
    if (read_delay_first[1]) begin
      returned_word[27:24] = 4'd0;
      returned_word[19:16] = header_count;
    end
  end

  // Return buffer
  logic [32:0] buffer_word [4];
  logic [1:0]  buffer_write_pointer;
  logic [1:0]  buffer_read_pointer;
  logic        buffer_push;
  logic        buffer_pop;

  assign buffer_push = read_delay_valid[1];
  assign buffer_pop = (buffer_level != 3'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_word[buffer_write_pointer] <= {read_delay_last[1], returned_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_level <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_level <= buffer_level + 3'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_level <= buffer_level - 3'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else if (buffer_pop) begin
      m_axis_tvalid <= 1'b1;
      {m_axis_tlast, m_axis_tdata} <= buffer_word[buffer_read_pointer];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

endmodule
