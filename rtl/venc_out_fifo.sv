// ----------------------------------------------------------------------
// venc_out_fifo.sv   dual-clock output FIFO with slice padding
// ----------------------------------------------------------------------

module venc_out_fifo (
  input  logic        test_enable,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_stop,
  input  logic        core_flush,
  input  logic        of_wr_en,
  input  logic [8:0]  of_wr_addr,
  input  logic [31:0] of_wr_data,
  input  logic        of_close,
  input  logic        of_close_last,
  output logic [9:0]  of_rd_ptr,
  output logic        of_flush,
  output logic        stat_frame_done,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        tx_stop,
  input  logic        tx_flush,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  // A slice starts only with 256 words free and holds at least 12, so no
  // more than 22 closed slices wait and a 6-bit count cannot wrap past the
  // read side.
  localparam int COUNT_BITS = 6;

  // Gray code
  function automatic logic [COUNT_BITS-1:0] count_gray(input logic [COUNT_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [9:0] pointer_gray(input logic [9:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [9:0] pointer_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [COUNT_BITS-1:0] closed_gray;
  logic [9:0]            read_gray;
  logic                  read_enable;
  logic [9:0]            read_ptr;
  logic [31:0]           read_data;

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  logic [COUNT_BITS-1:0] closed_count;
  logic [COUNT_BITS-1:0] closed_next;
  logic                  close_counted;
  logic [9:0]            read_gray_seen;
  logic [9:0]            read_ptr_seen;
  logic                  frame_done_q;

  assign close_counted = of_close & !core_flush;
  assign closed_next   = closed_count + COUNT_BITS'(close_counted);

  for (genvar i = 0; i < 10; i++) begin : g_read_sync
    venc_sync u_sync (
      .clk (core_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );
  end

  // Closed-slice count and read pointer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      closed_count  <= '0;
      closed_gray   <= '0;
      read_ptr_seen <= '0;
      frame_done_q  <= 1'b0;
    end else begin
      frame_done_q <= close_counted & of_close_last & !core_stop;
      if (core_flush) begin
        closed_count  <= '0;
        closed_gray   <= '0;
        read_ptr_seen <= '0;
      end else begin
        closed_count  <= closed_next;
        closed_gray   <= count_gray(closed_next);
        read_ptr_seen <= pointer_binary(read_gray_seen);
      end
    end
  end

  assign of_rd_ptr       = read_ptr_seen;
  assign of_flush        = core_flush;
  assign stat_frame_done = frame_done_q;

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  venc_sram_2p #(
    .ADDRESS_BITS (9)
  ) u_sram (
    .test_enable   (test_enable),
    .write_clk     (core_clk),
    .write_enable  (of_wr_en),
    .write_address (of_wr_addr),
    .write_data    (of_wr_data),
    .read_clk      (tx_clk),
    .read_enable   (read_enable),
    .read_address  (read_ptr[8:0]),
    .read_data     (read_data)
  );

  // ------------------------------------------------------------------
  // Read sequencer
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    HEADER = 2'd1,
    BODY   = 2'd2
  } phase_t;

  phase_t                phase;
  logic [COUNT_BITS-1:0] closed_gray_seen;
  logic [COUNT_BITS-1:0] taken;
  logic                  slice_waiting;
  logic                  zero_fill;
  logic [8:0]            code_left;
  logic [8:0]            words_left;
  logic [8:0]            current_code;
  logic [8:0]            current_words;
  logic                  room;
  logic                  sending;
  logic                  issue_header;
  logic                  issue_code;
  logic [9:0]            read_ptr_next;
  logic                  flight_valid;
  logic                  flight_zero;
  logic                  flight_header;
  logic [1:0]            skid_count;
  logic                  skid_head_header;
  logic                  skid_tail_header;
  logic                  unstarted;
  logic                  discard;

  for (genvar i = 0; i < COUNT_BITS; i++) begin : g_closed_sync
    venc_sync u_sync (
      .clk (tx_clk),
      .d   (closed_gray[i]),
      .q   (closed_gray_seen[i])
    );
  end

  assign slice_waiting = closed_gray_seen != count_gray(taken);

  // The header is still on the read port during HEADER, so its lengths
  // are used directly. Words after the header are budget minus one.
  assign current_code  = (phase == HEADER) ? read_data[8:0] : code_left;
  assign current_words = (phase == HEADER) ? read_data[17:9] - 9'd1 : words_left;

  // A word is issued only while the skid buffer can take it and the word
  // in flight, because out_ready is not allowed on this path.
  assign room          = (skid_count + 2'(flight_valid)) <= 2'd1;
  assign sending       = (phase != IDLE) & room & !tx_stop & !discard;
  assign issue_header  = (phase == IDLE) & room & !tx_stop & !tx_flush & slice_waiting;
  assign issue_code    = sending & !tx_flush & !zero_fill & (current_code != 9'd0);
  assign read_enable   = issue_header | issue_code;
  assign read_ptr_next = read_ptr + 10'(read_enable);

  // A slice starts when its header is offered at the port. A header still
  // in flight or in the skid buffer when the core resets is dropped with
  // the words behind it, so that slice is flushed like any other.
  assign unstarted     = (flight_valid & flight_header)
                       | ((skid_count != 2'd0) & skid_head_header)
                       | ((skid_count == 2'd2) & skid_tail_header);
  assign discard       = tx_flush & unstarted;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      phase        <= IDLE;
      taken        <= '0;
      read_ptr     <= '0;
      read_gray    <= '0;
      zero_fill    <= 1'b0;
      code_left    <= '0;
      words_left   <= '0;
      flight_valid  <= 1'b0;
      flight_zero   <= 1'b0;
      flight_header <= 1'b0;
    end else begin
      flight_valid  <= issue_header | sending;
      flight_zero   <= !issue_header & !issue_code;
      flight_header <= issue_header;

      // A slice already started when the core resets is completed with
      // zero words, so the link keeps its slice alignment.
      if (tx_flush) begin
        taken     <= '0;
        read_ptr  <= '0;
        read_gray <= '0;
      end else begin
        taken     <= taken + COUNT_BITS'(issue_header);
        read_ptr  <= read_ptr_next;
        read_gray <= pointer_gray(read_ptr_next);
      end

      // Slice phase and word counts
      if (discard) begin
        phase <= IDLE;
      end else if (issue_header) begin
        phase <= HEADER;
      end else if (sending) begin
        code_left  <= current_code - 9'(issue_code);
        words_left <= current_words - 9'd1;
        if (current_words == 9'd1) begin
          phase <= IDLE;
        end else begin
          phase <= BODY;
        end
      end

      if (sending && current_words == 9'd1) begin
        zero_fill <= 1'b0;
      end else if (tx_flush && phase != IDLE && !unstarted) begin
        zero_fill <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Skid buffer and output register
  // ------------------------------------------------------------------

  logic [31:0] incoming;
  logic [31:0] skid_head;
  logic [31:0] skid_tail;
  logic        load;
  logic [1:0]  skid_level;
  logic        skid_empty;
  logic        arriving;
  logic        out_valid_q;
  logic [31:0] out_data_q;

  // out_ready reaches the registers below only through load, which acts
  // as their enable. With the skid empty, a word in flight bypasses it.
  // On a discard, the skid keeps only the words ahead of the header.
  assign incoming   = flight_zero ? 32'd0 : read_data;
  assign arriving   = flight_valid & !discard;
  assign load       = out_ready | !out_valid_q;

  always_comb begin
    skid_level = skid_count;
    if (discard && skid_head_header) begin
      skid_level = 2'd0;
    end else if (discard && skid_count == 2'd2 && skid_tail_header) begin
      skid_level = 2'd1;
    end
  end

  assign skid_empty = skid_level == 2'd0;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      skid_count       <= '0;
      skid_head_header <= 1'b0;
      skid_tail_header <= 1'b0;
      out_valid_q      <= 1'b0;
    end else begin
      if (load) begin
        skid_count <= skid_empty ? 2'd0 : skid_level - 2'(!arriving);
      end else begin
        skid_count <= skid_level + 2'(arriving);
      end

      // Header flags of the skid words
      if (load) begin
        if (skid_level == 2'd2) begin
          skid_head_header <= skid_tail_header;
        end else if (arriving && !skid_empty) begin
          skid_head_header <= flight_header;
        end

        if (skid_level == 2'd2 && arriving) begin
          skid_tail_header <= flight_header;
        end
      end else if (arriving) begin
        if (skid_empty) begin
          skid_head_header <= flight_header;
        end else begin
          skid_tail_header <= flight_header;
        end
      end

      if (tx_stop) begin
        out_valid_q <= 1'b0;
      end else if (load) begin
        out_valid_q <= !skid_empty | arriving;
      end
    end
  end

  // Output and skid data
  always_ff @(posedge tx_clk) begin
    if (load) begin
      if (!skid_empty) begin
        out_data_q <= skid_head;
      end else if (arriving) begin
        out_data_q <= incoming;
      end

      if (skid_level == 2'd2) begin
        skid_head <= skid_tail;
      end else if (arriving && !skid_empty) begin
        skid_head <= incoming;
      end

      if (skid_level == 2'd2 && arriving) begin
        skid_tail <= incoming;
      end
    end else if (arriving) begin
      if (skid_empty) begin
        skid_head <= incoming;
      end else begin
        skid_tail <= incoming;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  skid_never_overflows : assert property (
    @(posedge tx_clk) disable iff (!tx_rst_n) skid_count != 2'd3
  );

endmodule
