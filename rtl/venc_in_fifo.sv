// ----------------------------------------------------------------------
// venc_in_fifo.sv   dual-clock input FIFO with first-word fall-through head
// ----------------------------------------------------------------------

module venc_in_fifo (
  input  logic        test_enable,

  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        mem_stop,
  input  logic        mem_hold,
  input  logic        mem_flush,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_stop,
  input  logic        core_flush,
  output logic        flush,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_pop
);

  // Gray code
  function automatic logic [8:0] to_gray(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic        write_enable;
  logic [8:0]  write_ptr;
  logic [8:0]  write_gray;
  logic        read_enable;
  logic [8:0]  read_ptr;
  logic [8:0]  read_gray;
  logic [31:0] read_data;

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic        ready_q;
  logic [8:0]  read_gray_seen;
  logic [8:0]  read_ptr_seen;
  logic [8:0]  write_ptr_next;
  logic [8:0]  committed;

  // Port registers, the only loads of in_valid and in_data
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      beat_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_ready <= ready_q;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (in_valid && ready_q) begin
      beat_data <= in_data;
    end
  end

  assign write_enable   = beat_valid & beat_ready & !mem_flush;
  assign write_ptr_next = write_ptr + 9'(write_enable);

  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    venc_sync u_sync (
      .clk (mem_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );
  end

  // Entries that are written, being written, or may be accepted on the
  // current edge. in_ready is a register, so it must fall while one more
  // beat still fits.
  assign committed = write_ptr - read_ptr_seen + 9'(beat_valid & beat_ready) + 9'(ready_q);

  // Write pointer and ready
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      write_ptr     <= '0;
      write_gray    <= '0;
      read_ptr_seen <= '0;
      ready_q       <= 1'b0;
    end else begin
      read_ptr_seen <= to_binary(read_gray_seen);
      ready_q       <= !mem_stop & !mem_hold & (committed <= 9'd255);
      if (mem_flush) begin
        write_ptr  <= '0;
        write_gray <= '0;
      end else begin
        write_ptr  <= write_ptr_next;
        write_gray <= to_gray(write_ptr_next);
      end
    end
  end

  assign in_ready = ready_q;

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  venc_sram_2p #(
    .ADDRESS_BITS (8)
  ) u_sram (
    .test_enable   (test_enable),
    .write_clk     (mem_clk),
    .write_enable  (write_enable),
    .write_address (write_ptr[7:0]),
    .write_data    (beat_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_ptr[7:0]),
    .read_data     (read_data)
  );

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------

  logic [8:0]  write_gray_seen;
  logic [8:0]  write_ptr_seen;
  logic [8:0]  read_ptr_next;
  logic        read_pending;
  logic        head_valid_q;
  logic [31:0] head_data_q;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        head_load;
  logic        head_full;

  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    venc_sync u_sync (
      .clk (core_clk),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  // A read is issued only when the word it returns has a free register,
  // so the spare and a read in flight are never both valid.
  assign head_load   = !head_valid_q | head_pop;
  assign head_full   = !head_load & (spare_valid | read_pending);
  assign read_enable = (write_ptr_seen != read_ptr) & !core_stop & !core_flush & !head_full;
  assign read_ptr_next = read_ptr + 9'(read_enable);

  // Read pointer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr_seen <= '0;
      read_ptr       <= '0;
      read_gray      <= '0;
      read_pending   <= 1'b0;
    end else begin
      write_ptr_seen <= to_binary(write_gray_seen);
      if (core_flush) begin
        read_ptr     <= '0;
        read_gray    <= '0;
        read_pending <= 1'b0;
      end else begin
        read_ptr     <= read_ptr_next;
        read_gray    <= to_gray(read_ptr_next);
        read_pending <= read_enable;
      end
    end
  end

  // The spare register takes a word that arrives while the head is held,
  // which hides the macro's read cycle from the parser.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (core_flush) begin
      head_valid_q <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= spare_valid | read_pending;
      spare_valid  <= 1'b0;
    end else begin
      spare_valid  <= spare_valid | read_pending;
    end
  end

  // Head and spare data
  always_ff @(posedge core_clk) begin
    if (head_load && spare_valid) begin
      head_data_q <= spare_data;
    end else if (head_load && read_pending) begin
      head_data_q <= read_data;
    end

    if (read_pending && !head_load) begin
      spare_data <= read_data;
    end
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_data_q;
  assign flush      = core_flush;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  pop_needs_head : assert property (
    @(posedge core_clk) disable iff (!core_rst_n) !head_pop || head_valid_q
  );

  write_needs_room : assert property (
    @(posedge mem_clk) disable iff (!mem_rst_n)
      !write_enable || (write_ptr - read_ptr_seen) < 9'd256
  );

endmodule
