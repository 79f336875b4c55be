// ----------------------------------------------------------------------
// venc_pack.sv   bit packer, staging buffer and slice header
// ----------------------------------------------------------------------

module venc_pack (
  input  logic        clk,
  input  logic        rst_n,

  // codes and events from the coder
  input  logic        code_valid,
  input  logic [53:0] code_bits,
  input  logic [5:0]  code_length,
  input  logic        code_slice_start,
  input  logic        code_dec_valid,
  input  logic        code_dec_commit,
  input  logic        code_dec_close,
  input  logic        code_dec_frame_last,
  input  logic        code_slice_first,
  input  logic [12:0] code_slice_number,
  input  logic [8:0]  code_slice_budget,

  // output FIFO write side
  output logic        of_wr_en,
  output logic [8:0]  of_wr_addr,
  output logic [31:0] of_wr_data,
  output logic        of_close,
  output logic        of_close_last,
  output logic [9:0]  of_next_base,
  input  logic [9:0]  of_rd_ptr,
  input  logic        of_flush,

  output logic        clock_enable
);

  localparam int STAGING_DEPTH = 32;

  // ------------------------------------------------------------------
  // Events
  // ------------------------------------------------------------------

  logic commit;
  logic rewind;
  logic close;

  assign commit = code_dec_valid & code_dec_commit;
  assign rewind = code_dec_valid & ~code_dec_commit;
  assign close  = commit & code_dec_close;

  // ------------------------------------------------------------------
  // Slice state
  // ------------------------------------------------------------------

  logic [9:0]  base;
  logic        slice_first;
  logic [12:0] slice_number;
  logic [8:0]  slice_budget;
  logic        frame_last;
  logic        discard;

  // ------------------------------------------------------------------
  // Accumulator
  // ------------------------------------------------------------------

  // The partial word is left-aligned with zeros below its fill, and the
  // position counts the words of the slice with the header as word 0.
  logic [31:0] partial;
  logic [4:0]  fill;
  logic [9:0]  position;
  logic [31:0] partial_saved;
  logic [4:0]  fill_saved;
  logic [9:0]  position_saved;

  logic [84:0] window;
  logic [6:0]  total;
  logic [1:0]  words;

  assign window = {partial, 53'd0} | ({31'd0, code_bits} << ~fill);
  assign total  = 7'(fill) + 7'(code_length);
  assign words  = total[6:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial  <= '0;
      fill     <= '0;
      position <= '0;
    end else if (code_slice_start) begin
      partial  <= '0;
      fill     <= '0;
      position <= 10'd1;
    end else if (rewind) begin
      partial  <= partial_saved;
      fill     <= fill_saved;
      position <= position_saved;
    end else if (code_valid) begin
      fill     <= total[4:0];
      position <= position + 10'(words);
      case (words)
        2'd0:    partial <= window[84:53];
        2'd1:    partial <= window[52:21];
        default: partial <= {window[20:0], 11'd0};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_saved  <= '0;
      fill_saved     <= '0;
      position_saved <= '0;
    end else if (code_slice_start) begin
      partial_saved  <= '0;
      fill_saved     <= '0;
      position_saved <= 10'd1;
    end else if (commit) begin
      partial_saved  <= partial;
      fill_saved     <= fill;
      position_saved <= position;
    end
  end

  // ------------------------------------------------------------------
  // Words to stage
  // ------------------------------------------------------------------

  // A code cycle gives up to two full words. A closing commit gives the
  // padded partial word, when there is one, and then the header.
  logic        pad;
  logic [31:0] header;
  logic        want0;
  logic        want1;
  logic [31:0] slot0_data;
  logic [31:0] slot1_data;
  logic [9:0]  address0;
  logic [9:0]  address1;
  logic [9:0]  position_next;
  logic        within0;
  logic        within1;

  assign pad    = fill != 5'd0;
  assign header = {slice_first, slice_number, slice_budget, 9'(position + 10'(pad) - 10'd1)};

  assign want0      = code_valid ? words != 2'd0 : close & pad;
  assign want1      = code_valid ? words[1] : close;
  assign slot0_data = code_valid ? window[84:53] : partial;
  assign slot1_data = code_valid ? window[52:21] : header;

  assign position_next = position + 10'd1;
  assign address0      = base + position;
  assign address1      = code_valid ? address0 + 10'd1 : base;
  assign within0       = position < 10'(slice_budget);
  assign within1       = !code_valid || position_next < 10'(slice_budget);

  // Words and pointer events wait one cycle here, so the staging write
  // does not follow the accumulator in the same cycle.
  logic        word0_valid;
  logic        word1_valid;
  logic        word1_header;
  logic [31:0] word0_data;
  logic [31:0] word1_data;
  logic [8:0]  word0_address;
  logic [8:0]  word1_address;
  logic        staged_commit;
  logic        staged_rewind;
  logic        accept0;
  logic        accept1;

  assign accept0 = want0 & within0 & ~discard & ~of_flush;
  assign accept1 = want1 & within1 & ~discard & ~of_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_valid   <= 1'b0;
      word1_valid   <= 1'b0;
      staged_commit <= 1'b0;
      staged_rewind <= 1'b0;
    end else begin
      word0_valid   <= accept0;
      word1_valid   <= accept1;
      staged_commit <= commit;
      staged_rewind <= rewind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_data    <= '0;
      word0_address <= '0;
    end else if (accept0) begin
      word0_data    <= slot0_data;
      word0_address <= address0[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_data    <= '0;
      word1_address <= '0;
      word1_header  <= 1'b0;
    end else if (accept1) begin
      word1_data    <= slot1_data;
      word1_address <= address1[8:0];
      word1_header  <= ~code_valid;
    end
  end

  // ------------------------------------------------------------------
  // Staging buffer
  // ------------------------------------------------------------------

  // Pointers carry a wrap bit. Words between head and tail_saved are
  // committed. A speculative word that drains drags tail_saved along, so
  // a rewind never reaches behind the head.
  //
  // A nonempty buffer drains in every cycle, so the entry at the head is
  // free for a load on the same edge. Only a second word into a full
  // buffer is dropped. That happens only in a pass whose priced backlog
  // exceeds the limit, which the rate controller then re-encodes.
  logic [5:0]  head;
  logic [5:0]  tail;
  logic [5:0]  tail_saved;
  logic [5:0]  head_next;
  logic [5:0]  tail_next;
  logic [5:0]  tail_saved_next;
  logic [5:0]  occupancy_next;
  logic        drain;
  logic        full;
  logic        load0;
  logic        load1;
  logic [5:0]  tail_loaded;
  logic [5:0]  tail_drained;
  logic        slot1_parity;

  logic [31:0] entry_data    [STAGING_DEPTH];
  logic [8:0]  entry_address [STAGING_DEPTH];
  logic        entry_header  [STAGING_DEPTH];

  assign load0        = word0_valid;
  assign load1        = word1_valid & ~full;
  assign tail_loaded  = tail + 6'(load0) + 6'(load1);
  assign tail_drained = tail_saved + 6'(drain && head == tail_saved);
  assign slot1_parity = tail[0] ^ load0;

  always_comb begin
    head_next       = head + 6'(drain);
    tail_next       = staged_rewind ? tail_drained : tail_loaded;
    tail_saved_next = staged_commit ? tail_loaded : tail_drained;
    if (of_flush) begin
      head_next       = '0;
      tail_next       = '0;
      tail_saved_next = '0;
    end
  end

  assign occupancy_next = tail_next - head_next;

  // Empty and full are registered, to keep the pointer arithmetic off
  // the clock-enable and entry-write paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      tail_saved <= '0;
      drain      <= 1'b0;
      full       <= 1'b0;
    end else begin
      head       <= head_next;
      tail       <= tail_next;
      tail_saved <= tail_saved_next;
      drain      <= occupancy_next != 6'd0;
      full       <= occupancy_next[5];
    end
  end

  // Two words always land in entries of opposite parity, so each half
  // of the buffer needs one shared input select.
  logic [31:0] half_data    [2];
  logic [8:0]  half_address [2];
  logic        half_header  [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (slot1_parity == 1'(h)) begin
        half_data[h]    = word1_data;
        half_address[h] = word1_address;
        half_header[h]  = word1_header;
      end else begin
        half_data[h]    = word0_data;
        half_address[h] = word0_address;
        half_header[h]  = 1'b0;
      end
    end
  end

  // the second word goes to the entry after the first one, if any
  logic [STAGING_DEPTH-1:0] at_tail;
  logic [STAGING_DEPTH-1:0] load_entry;

  always_comb begin
    for (int i = 0; i < STAGING_DEPTH; i++) begin
      at_tail[i]    = tail[4:0] == 5'(i);
      load_entry[i] = at_tail[i] & (load0 | load1) | at_tail[(i + STAGING_DEPTH - 1) % STAGING_DEPTH] & load0 & load1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGING_DEPTH; i++) begin
      if (load_entry[i]) begin
        entry_data[i]    <= half_data[i % 2];
        entry_address[i] <= half_address[i % 2];
        entry_header[i]  <= half_header[i % 2];
      end
    end
  end

  // ------------------------------------------------------------------
  // Slice base and header fields
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else if (of_flush) begin
      base <= of_rd_ptr;
    end else if (close && !discard) begin
      base <= address0 + 10'(pad);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_first  <= 1'b0;
      slice_number <= '0;
      slice_budget <= '0;
    end else if (code_slice_start) begin
      slice_first  <= code_slice_first;
      slice_number <= code_slice_number;
      slice_budget <= code_slice_budget;
    end
  end

  // One header at most waits in staging, because slices close at least
  // 60 cycles apart and the staging drains in 32.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_last <= 1'b0;
    else if (close && !discard)
      frame_last <= code_dec_frame_last;
  end

  // output is discarded from a flush to the next frame's first slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      discard <= 1'b0;
    else if (of_flush)
      discard <= 1'b1;
    else if (code_slice_start && code_slice_first)
      discard <= 1'b0;
  end

  assign of_next_base = base;

  // ------------------------------------------------------------------
  // FIFO write
  // ------------------------------------------------------------------

  logic write;
  logic write_header;
  logic write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write        <= 1'b0;
      write_header <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      write        <= drain & ~of_flush;
      write_header <= drain & ~of_flush & entry_header[head[4:0]];
      write_last   <= drain & ~of_flush & entry_header[head[4:0]] & frame_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      of_wr_addr <= '0;
      of_wr_data <= '0;
    end else if (drain) begin
      of_wr_addr <= entry_address[head[4:0]];
      of_wr_data <= entry_data[head[4:0]];
    end
  end

  // a flush also stops the write already registered
  assign of_wr_en      = write & ~of_flush;
  assign of_close      = write_header & ~of_flush;
  assign of_close_last = write_last & ~of_flush;

  // ------------------------------------------------------------------
  // Clock enable
  // ------------------------------------------------------------------

  assign clock_enable = code_valid | code_slice_start | code_dec_valid | word0_valid | word1_valid | staged_commit | staged_rewind | drain | write | of_flush;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) 6'(tail - head) <= 6'd32);

  assert property (@(posedge clk) disable iff (!rst_n) drain == (head != tail) && full == (6'(tail - head) == 6'd32));

  // at most two words a cycle, so at most 31 bits stay behind
  assert property (@(posedge clk) disable iff (!rst_n) code_valid -> (code_length <= 6'd54 && words != 2'd3));

  assert property (@(posedge clk) disable iff (!rst_n) accept0 -> (address0 - base < 10'(slice_budget)));

  assert property (@(posedge clk) disable iff (!rst_n) (accept1 && code_valid) -> (address1 - base < 10'(slice_budget)));

  assert property (@(posedge clk) disable iff (!rst_n) (accept1 && !code_valid) -> (address1 == base));

endmodule
