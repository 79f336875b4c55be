// ----------------------------------------------------------------------
// venc_dct_miter.sv   venc_dct against a mutant copy
// ----------------------------------------------------------------------

module venc_dct_miter #(
  parameter bit SLICE_LAST_IDLE  = 1'b0,
  parameter bit SLICE_FIRST_IDLE = 1'b0
)(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [19:0] smp_data,
  input  logic        smp_frame_first,
  input  logic        smp_frame_last,
  input  logic        frame_drop,
  input  logic        sb_wr_ready
);

  // ----------------------------------------------------------------------
  // Both copies on the same inputs
  // ----------------------------------------------------------------------

  logic        original_smp_ready;
  logic        original_sb_wr_valid;
  logic [31:0] original_sb_wr_data;
  logic        original_sb_wr_slice_first;
  logic        original_sb_wr_slice_last;
  logic        original_sb_wr_drop;
  logic        original_clock_enable;

  logic        mutant_smp_ready;
  logic        mutant_sb_wr_valid;
  logic [31:0] mutant_sb_wr_data;
  logic        mutant_sb_wr_slice_first;
  logic        mutant_sb_wr_slice_last;
  logic        mutant_sb_wr_drop;
  logic        mutant_clock_enable;

  venc_dct original (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_frame_first   (smp_frame_first),
    .smp_frame_last    (smp_frame_last),
    .smp_ready         (original_smp_ready),
    .frame_drop        (frame_drop),
    .sb_wr_valid       (original_sb_wr_valid),
    .sb_wr_data        (original_sb_wr_data),
    .sb_wr_slice_first (original_sb_wr_slice_first),
    .sb_wr_slice_last  (original_sb_wr_slice_last),
    .sb_wr_ready       (sb_wr_ready),
    .sb_wr_drop        (original_sb_wr_drop),
    .clock_enable      (original_clock_enable)
  );

  venc_dct_mutant mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_frame_first   (smp_frame_first),
    .smp_frame_last    (smp_frame_last),
    .smp_ready         (mutant_smp_ready),
    .frame_drop        (frame_drop),
    .sb_wr_valid       (mutant_sb_wr_valid),
    .sb_wr_data        (mutant_sb_wr_data),
    .sb_wr_slice_first (mutant_sb_wr_slice_first),
    .sb_wr_slice_last  (mutant_sb_wr_slice_last),
    .sb_wr_ready       (sb_wr_ready),
    .sb_wr_drop        (mutant_sb_wr_drop),
    .clock_enable      (mutant_clock_enable)
  );

  // ----------------------------------------------------------------------
  // Control registers that the mutants leave alone
  // ----------------------------------------------------------------------

  // The datapath registers feed only sb_wr_data and are left to the
  // equivalence run, which excludes just the mutated slice flag's chain.
  logic same_state;

  assign same_state = original.in_beat           == mutant.in_beat
                   && original.in_block          == mutant.in_block
                   && original.frame_open        == mutant.frame_open
                   && original.first_slice       == mutant.first_slice
                   && original.block_slice_first == mutant.block_slice_first
                   && original.row_index         == mutant.row_index
                   && original.row_slice_first   == mutant.row_slice_first
                   && original.row_frame_last    == mutant.row_frame_last
                   && original.row_valid         == mutant.row_valid
                   && original.row_phase         == mutant.row_phase
                   && original.row1_valid        == mutant.row1_valid
                   && original.row1_index        == mutant.row1_index
                   && original.row1_slice_first  == mutant.row1_slice_first
                   && original.row1_frame_last   == mutant.row1_frame_last
                   && original.row1_phase        == mutant.row1_phase
                   && original.row2_valid        == mutant.row2_valid
                   && original.row2_index        == mutant.row2_index
                   && original.row2_slice_first  == mutant.row2_slice_first
                   && original.row2_frame_last   == mutant.row2_frame_last
                   && original.row2_phase        == mutant.row2_phase
                   && original.held              == mutant.held
                   && original.copy_pending      == mutant.copy_pending
                   && original.copy_slice_first  == mutant.copy_slice_first
                   && original.copy_frame_last   == mutant.copy_frame_last
                   && original.col_active        == mutant.col_active
                   && original.col_count         == mutant.col_count
                   && original.pipe_valid        == mutant.pipe_valid
                   && original.pipe_slice_first  == mutant.pipe_slice_first
                   && original.pipe_slice_last   == mutant.pipe_slice_last
                   && original.sb_wr_valid       == mutant.sb_wr_valid
                   && original.sb_wr_slice_first == mutant.sb_wr_slice_first
                   && original.sb_wr_slice_last  == mutant.sb_wr_slice_last;

  // ----------------------------------------------------------------------
  // Slice flags
  // ----------------------------------------------------------------------

  // Each parameter lets one flag differ while the column side and its
  // pipeline are empty, where nothing shifts it on. An idle load of
  // col_slice_first at a pass end that leaves the pipeline draining takes
  // copy_slice_first, which then still equals it.
  logic column_busy;
  logic same_slice_last;
  logic same_slice_first;
  logic copy_agrees;

  assign column_busy = original.col_active || original.pipe_valid != 6'd0;

  assign same_slice_last = original.col_slice_last == mutant.col_slice_last
                        || (SLICE_LAST_IDLE && !column_busy);

  assign same_slice_first = original.col_slice_first == mutant.col_slice_first
                         || (SLICE_FIRST_IDLE && !column_busy);

  assign copy_agrees = original.copy_pending
                    || !column_busy
                    || original.col_slice_first == original.copy_slice_first;

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  // sb_wr_data is left to the equivalence run with the datapath.
  logic same_outputs;

  assign same_outputs = original_smp_ready         == mutant_smp_ready
                     && original_sb_wr_valid       == mutant_sb_wr_valid
                     && original_sb_wr_slice_first == mutant_sb_wr_slice_first
                     && original_sb_wr_slice_last  == mutant_sb_wr_slice_last
                     && original_sb_wr_drop        == mutant_sb_wr_drop
                     && original_clock_enable      == mutant_clock_enable;

  // ----------------------------------------------------------------------
  // Start and checks
  // ----------------------------------------------------------------------

  // Both copies power up in the same arbitrary state and start in reset.
  // The mutant's unreset col_slice_last is left out of same_state, so it
  // starts free, as after a reset that comes in mid-traffic.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (same_state);
    end
  end

  always_comb begin
    assert (same_outputs);
    assert (same_state);
    assert (same_slice_last);
    assert (same_slice_first);
    assert (copy_agrees);
  end

endmodule
