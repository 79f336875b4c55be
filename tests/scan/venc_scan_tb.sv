// ----------------------------------------------------------------------
// venc_scan_tb.sv   shift test of every scan chain
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module venc_scan_tb;

  localparam int  CHAINS      = 10;
  localparam time HALF_PERIOD = 20ns;

  // ====================================================================
  // Design
  // ====================================================================

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic [31:0]       out_data;
  logic              out_valid;
  logic              stat_frame_done;
  logic              stat_overflow;

  // Functional clocks stay low and raw resets stay released while the
  // chains shift.
  venc dut (
    .mem_clk         (1'b0),
    .mem_rst_n       (1'b1),
    .in_data         (32'd0),
    .in_valid        (1'b0),
    .in_ready        (in_ready),
    .tx_clk          (1'b0),
    .tx_rst_n        (1'b1),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (1'b0),
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .stat_frame_done (stat_frame_done),
    .stat_overflow   (stat_overflow),
    .scan_clk        (scan_clk),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Chain lengths
  // ====================================================================

  int length [CHAINS];
  int longest;

  // Lines of the chain list such as "chain 3 core_clk 1250", each
  // followed by the chain's flops
  initial begin
    string path;
    string line;
    string domain;
    int    file;
    int    chain;
    int    count;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    length = '{default: 0};
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d %s %d", chain, domain, count) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = count;
      end
    end
    $fclose(file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1) begin
        $fatal(1, "chain %0d is not listed in %s", index, path);
      end
      longest = (length[index] > longest) ? length[index] : longest;
    end
  end

  // ====================================================================
  // Pattern
  // ====================================================================

  // Zeros until the mark, a single one at the mark, zeros to twice the
  // mark, then ones and zeros in turn. The single one gives the length
  // exactly, and the alternating part shows that every stage passes both
  // values in successive cycles.
  function automatic logic pattern(int cycle, int mark);
    if (cycle < 2 * mark) begin
      return cycle == mark;
    end else begin
      return cycle[0];
    end
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================

  initial begin
    int mark;
    int cycles;
    int errors [CHAINS];
    int measured [CHAINS];
    int failed;

    #1ns;
    mark   = longest + 8;
    cycles = 4 * mark;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]   = 0;
      measured[chain] = -1;
    end

    // Each pass samples the outputs after the previous rising edge and
    // then drives the next inputs, half a period from either edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= mark && measured[chain] < 0 && scan_out[chain] === 1'b1) begin
          measured[chain] = cycle - mark;
        end
        if (cycle >= length[chain] && scan_out[chain] !== pattern(cycle - length[chain], mark)) begin
          if (errors[chain] < 4) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], pattern(cycle - length[chain], mark));
          end
          errors[chain]++;
        end
        scan_in[chain] = pattern(cycle, mark);
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;
    end

    // Results
    failed = 0;
    $display("chain  length  measured  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %6d", chain, length[chain], measured[chain], errors[chain]);
      if (errors[chain] != 0 || measured[chain] != length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL: %0d of %0d chains do not shift as listed", failed, CHAINS);
    end
    $display("PASS: %0d chains shift %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
