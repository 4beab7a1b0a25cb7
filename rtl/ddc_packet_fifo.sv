// Packet FIFO: one dual-clock SRAM split into a data queue per channel and one context queue
//
// Each queue holds whole packets of a fixed length in slots. The clk_adc side
// writes a packet from its header at the queue's committed address, counts
// it at its last word and, once that word is in the macro, publishes the count
// of committed packets in Gray code. The clk_pkt side publishes the count of
// packets read back, so each side knows the other's progress without a
// pointer crossing. A header that finds its queue full is dropped with the
// rest of its packet. The drop is counted at the packet's last word, so a
// packet abandoned on the way is not counted, and the number of drops goes
// into bits 19:16 of the stream's next stored header, with the stream index in
// bits 27:24 for the transmitter. The context queue keeps one slot for each
// channel's restart context, and a data packet of a channel whose last restart
// context was dropped is dropped at its last word.
module ddc_packet_fifo
  import ddc_pkg::*;
(
  input  logic                          clk_adc,
  input  logic                          rst_adc_n,
  input  logic                          adc_reset_n,
  input  logic                          fifo_write_valid,
  input  logic [STREAM_INDEX_WIDTH-1:0] fifo_write_stream,
  input  logic                          fifo_write_first,
  input  logic                          fifo_write_restart,
  input  logic                          fifo_write_last,
  input  logic [31:0]                   fifo_write_data,
  output logic [NUM_CHANNELS-1:0]       fifo_restart_missing,
  input  logic                          clk_pkt,
  input  logic                          rst_pkt_n,
  output logic [NUM_QUEUES-1:0]         fifo_queue_ready,
  input  logic                          fifo_read_enable,
  input  logic [QUEUE_INDEX_WIDTH-1:0]  fifo_read_queue,
  input  logic                          fifo_read_last,
  output logic [31:0]                   fifo_read_data
);

  localparam int NC = NUM_CHANNELS;
  localparam int NQ = NUM_QUEUES;
  localparam int NS = NUM_STREAMS;
  localparam int SW = STREAM_INDEX_WIDTH;
  localparam int QW = QUEUE_INDEX_WIDTH;

  // Write side (clk_adc)

  // The clk_adc reset as a level in this clock
  logic adc_running;

  ddc_sync u_adc_reset_sync (
    .clk  (clk_adc),
    .rst_n(rst_adc_n),
    .d    (adc_reset_n),
    .q    (adc_running)
  );

  // The write port comes from registers that the clk_adc reset clears at any
  // time, so it passes three stages under the FIFO reset alone. A word that
  // such a reset disturbed reaches the third stage only once adc_running is
  // low, and it is dropped there.
  logic          stage_valid [3];
  logic [SW-1:0] stage_stream [3];
  logic          stage_first [3];
  logic          stage_restart [3];
  logic          stage_last [3];
  logic [31:0]   stage_data [3];

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
        stage_stream[s] <= '0;
        stage_first[s] <= 1'b0;
        stage_restart[s] <= 1'b0;
        stage_last[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= fifo_write_valid;
      stage_stream[0] <= fifo_write_stream;
      stage_first[0] <= fifo_write_first;
      stage_restart[0] <= fifo_write_restart;
      stage_last[0] <= fifo_write_last;
      for (int s = 1; s < 3; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_stream[s] <= stage_stream[s-1];
        stage_first[s] <= stage_first[s-1];
        stage_restart[s] <= stage_restart[s-1];
        stage_last[s] <= stage_last[s-1];
      end
    end
  end

  always_ff @(posedge clk_adc) begin
    stage_data[0] <= fifo_write_data;
    stage_data[1] <= stage_data[0];
    stage_data[2] <= stage_data[1];
  end

  // Word in the last stage
  logic          word_valid;
  logic [SW-1:0] word_stream;
  logic [QW-1:0] word_queue;
  logic          word_first;
  logic          word_restart;
  logic          word_last;

  assign word_valid = stage_valid[2] & adc_running;
  assign word_stream = stage_stream[2];
  assign word_first = stage_first[2];
  assign word_restart = stage_restart[2];
  assign word_last = stage_last[2];
  assign word_queue = word_stream[0] ? QW'(NC) : QW'(word_stream >> 1);

  // Packets read, from clk_pkt
  logic [4*NQ-1:0] read_gray;
  logic [4*NQ-1:0] read_gray_adc;

  ddc_sync #(
    .WIDTH(4 * NQ)
  ) u_read_count_sync (
    .clk  (clk_adc),
    .rst_n(rst_adc_n),
    .d    (read_gray),
    .q    (read_gray_adc)
  );

  // Write queues
  logic [NQ-1:0]    queue_selected;
  logic [NQ-1:0]    queue_has_space;
  logic [NQ-1:0]    queue_in_packet;
  logic [NQ-1:0]    queue_dropping;
  logic [NQ-1:0]    queue_unannounced;
  logic [9*NQ-1:0]  queue_address;
  logic [SW*NQ-1:0] queue_stream;
  logic [4*NQ-1:0]  committed_gray;

  for (genvar q = 0; q < NQ; q++) begin : g_write_queue
    localparam bit IS_CONTEXT = (q == NC);
    localparam int LENGTH = IS_CONTEXT ? CONTEXT_PACKET_WORDS : DATA_PACKET_WORDS;
    localparam int SLOTS = (IS_CONTEXT ? CONTEXT_QUEUE_WORDS : DATA_QUEUE_WORDS) / LENGTH;
    localparam int RESERVE = IS_CONTEXT ? NC : 0;
    localparam logic [8:0] BASE = 9'(q * DATA_QUEUE_WORDS);
    localparam logic [8:0] LAST = 9'(q * DATA_QUEUE_WORDS + SLOTS * LENGTH - 1);

    logic [8:0]    write_pointer;
    logic [8:0]    committed_pointer;
    logic [3:0]    committed_count;
    logic [3:0]    committed_count_next;
    logic [3:0]    publish_count;
    logic [3:0]    read_count;
    logic [3:0]    read_count_gray;
    logic [3:0]    occupancy;
    logic [8:0]    address;
    logic [8:0]    address_next;
    logic          in_packet;
    logic          dropping;
    logic [SW-1:0] packet_stream;

    assign read_count_gray = read_gray_adc[4*q +: 4];
    assign occupancy = committed_count - read_count;
    assign address = word_first ? committed_pointer : write_pointer;
    assign address_next = (address == LAST) ? BASE : address + 9'd1;
    assign committed_count_next = committed_count + 4'd1;

    assign queue_selected[q] = word_valid & (word_queue == QW'(q));
    assign queue_has_space[q] = (occupancy < 4'(SLOTS - RESERVE)) | (word_restart & (occupancy < 4'(SLOTS)));
    assign queue_in_packet[q] = in_packet;
    assign queue_dropping[q] = dropping;
    assign queue_address[9*q +: 9] = address;
    assign queue_stream[SW*q +: SW] = packet_stream;

    // A data packet of a run with no restart context queued is not committed
    if (IS_CONTEXT) begin : g_context
      assign queue_unannounced[q] = 1'b0;
    end else begin : g_data
      assign queue_unannounced[q] = fifo_restart_missing[q];
    end

    always_ff @(posedge clk_adc or negedge rst_adc_n) begin
      if (!rst_adc_n) begin
        read_count <= '0;
        write_pointer <= BASE;
        committed_pointer <= BASE;
        committed_count <= '0;
        publish_count <= '0;
        committed_gray[4*q +: 4] <= '0;
        in_packet <= 1'b0;
        dropping <= 1'b0;
        packet_stream <= '0;
      end else begin
        read_count <= {read_count_gray[3],
                       ^read_count_gray[3:2],
                       ^read_count_gray[3:1],
                       ^read_count_gray[3:0]};

        // The last word is registered for the macro at the commit edge, taken
        // by the macro at the next edge and written in the low phase after it.
        // The count is therefore published two edges after the commit, so a
        // clk_adc stop in between never announces a word that is not yet
        // written. Only the FIFO reset clears this delay, so a packet committed
        // before a clk_adc reset still goes out.
        publish_count <= committed_count;
        committed_gray[4*q +: 4] <= publish_count ^ (publish_count >> 1);

        // A clk_adc reset abandons the packet in assembly; the next header
        // goes to the committed address again
        if (!adc_running) begin
          in_packet <= 1'b0;
          dropping <= 1'b0;
        end else if (queue_selected[q]) begin
          if (word_first) begin
            in_packet <= queue_has_space[q];
            dropping <= ~queue_has_space[q];
            write_pointer <= address_next;
            packet_stream <= word_stream;
          end else if (in_packet) begin
            write_pointer <= address_next;
            if (word_last) begin
              in_packet <= 1'b0;
              if (!queue_unannounced[q]) begin
                committed_pointer <= address_next;
                committed_count <= committed_count_next;
              end
            end
          end
        end
      end
    end
  end

  // Word to store, drop and commit
  logic          store_header;
  logic          store_word;
  logic          drop_packet;
  logic          commit;
  logic [SW-1:0] commit_stream;
  logic [3:0]    drop_count [NS];

  assign store_header = word_first & |(queue_selected & queue_has_space);
  assign store_word = store_header | (~word_first & |(queue_selected & queue_in_packet));
  assign drop_packet = ~word_first & word_last
                     & |(queue_selected & (queue_dropping | queue_in_packet & queue_unannounced));
  assign commit = store_word & word_last & ~word_first & ~drop_packet;
  assign commit_stream = queue_stream[SW*word_queue +: SW];

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      for (int s = 0; s < NS; s++) begin
        drop_count[s] <= '0;
      end
    end else begin
      // Drops count until a packet of the stream is stored whole
      for (int s = 0; s < NS; s++) begin
        if (drop_packet && word_stream == SW'(s)) begin
          drop_count[s] <= drop_count[s] + 4'd1;
        end else if (commit && commit_stream == SW'(s)) begin
          drop_count[s] <= '0;
        end
      end
    end
  end

  // A restart context that finds no room leaves its channel unannounced until
  // the next one is stored
  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      fifo_restart_missing <= '0;
    end else begin
      for (int c = 0; c < NC; c++) begin
        if (queue_selected[NC] && word_first && word_restart && word_stream == SW'(2 * c + 1)) begin
          fifo_restart_missing[c] <= ~queue_has_space[NC];
        end
      end
    end
  end

  // SRAM
  logic [8:0]  read_address;
  logic        sram_write_enable;
  logic [8:0]  sram_write_address;
  logic [31:0] sram_write_data;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      sram_write_enable <= 1'b0;
    end else begin
      sram_write_enable <= store_word;
    end
  end

  always_ff @(posedge clk_adc) begin
    sram_write_address <= queue_address[9*word_queue +: 9];
    if (word_first) begin
      sram_write_data <= {stage_data[2][31:28], 4'(word_stream), stage_data[2][23:20],
                          drop_count[word_stream], stage_data[2][15:0]};
    end else begin
      sram_write_data <= stage_data[2];
    end
  end

  ddc_sram_512x32 u_sram (
    .clk0         (clk_adc),
    .write_enable (sram_write_enable),
    .write_mask   (4'hf),
    .write_address(sram_write_address),
    .write_data   (sram_write_data),
    .clk1         (clk_pkt),
    .read_enable  (fifo_read_enable),
    .read_address (read_address),
    .read_data    (fifo_read_data)
  );

  // Read side (clk_pkt)

  // Packets committed, from clk_adc
  logic [4*NQ-1:0] committed_gray_pkt;

  ddc_sync #(
    .WIDTH(4 * NQ)
  ) u_committed_count_sync (
    .clk  (clk_pkt),
    .rst_n(rst_pkt_n),
    .d    (committed_gray),
    .q    (committed_gray_pkt)
  );

  // Read queues
  logic [9*NQ-1:0] queue_read_pointer;

  assign read_address = queue_read_pointer[9*fifo_read_queue +: 9];

  for (genvar q = 0; q < NQ; q++) begin : g_read_queue
    localparam bit IS_CONTEXT = (q == NC);
    localparam int LENGTH = IS_CONTEXT ? CONTEXT_PACKET_WORDS : DATA_PACKET_WORDS;
    localparam int SLOTS = (IS_CONTEXT ? CONTEXT_QUEUE_WORDS : DATA_QUEUE_WORDS) / LENGTH;
    localparam logic [8:0] BASE = 9'(q * DATA_QUEUE_WORDS);
    localparam logic [8:0] LAST = 9'(q * DATA_QUEUE_WORDS + SLOTS * LENGTH - 1);

    logic [8:0] read_pointer;
    logic [3:0] read_count;
    logic [3:0] read_count_next;
    logic [3:0] committed_count;
    logic [3:0] committed_count_gray;
    logic       selected;

    assign committed_count_gray = committed_gray_pkt[4*q +: 4];
    assign read_count_next = read_count + 4'd1;
    assign selected = fifo_read_enable & (fifo_read_queue == QW'(q));
    assign queue_read_pointer[9*q +: 9] = read_pointer;
    assign fifo_queue_ready[q] = (committed_count != read_count);

    always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
      if (!rst_pkt_n) begin
        committed_count <= '0;
        read_pointer <= BASE;
        read_count <= '0;
        read_gray[4*q +: 4] <= '0;
      end else begin
        committed_count <= {committed_count_gray[3],
                            ^committed_count_gray[3:2],
                            ^committed_count_gray[3:1],
                            ^committed_count_gray[3:0]};
        if (selected) begin
          read_pointer <= (read_pointer == LAST) ? BASE : read_pointer + 9'd1;
          if (fifo_read_last) begin
            read_count <= read_count_next;
            read_gray[4*q +: 4] <= read_count_next ^ (read_count_next >> 1);
          end
        end
      end
    end
  end

endmodule
