// ----------------------------------------------------------------------
// venc_tb.sv   self-checking top-level testbench of venc
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module venc_tb;

  // ======================================================================
  // Constants
  // ======================================================================

  localparam int  IN_DEPTH     = 1 << 18;
  localparam int  OUT_DEPTH    = 1 << 16;
  localparam int  STAT_WORDS   = 8;
  localparam int  MAX_FRAMES   = 64;
  localparam int  MAX_ERRORS   = 10;

  localparam real MEM_PERIOD   = 7.5;
  localparam real TX_PERIOD    = 13.468;
  localparam real SCAN_PERIOD  = 40.0;

  localparam real POWER_ON_NS  = 1.0;
  localparam real TRAFFIC_NS   = 300.0;
  localparam real RELEASE_NS   = 600.0;
  localparam real STALL_NS     = 100000.0;
  localparam real DRAIN_NS     = 12000.0;

  localparam int  RESET_CYCLES = 64;
  localparam int  SLICE_BEATS  = 1024;
  localparam int  FRAME_PAUSE  = 300;
  localparam int  PACKET_PAUSE = 1000;

  localparam int  MAIN         = 0;
  localparam int  POST         = 1;

  localparam int  REENCODE     = 263;
  localparam int  EARNED       = 15;
  localparam int  CREDIT_CAP   = 262143;
  localparam int  REENCODE_NS  = 80000;

  localparam int  NEXT_ANY      = 0;
  localparam int  NEXT_FULL     = 1;
  localparam int  NEXT_FALLBACK = 2;

  localparam int  READY_HIGH   = 0;
  localparam int  READY_RANDOM = 1;
  localparam int  READY_HELD   = 2;

  // ======================================================================
  // Device under test
  // ======================================================================

  logic        mem_clk    = 1'b0;
  logic        mem_rst_n  = 1'b1;
  logic [31:0] in_data    = '0;
  logic        in_valid   = 1'b0;
  wire         in_ready;

  logic        tx_clk     = 1'b0;
  logic        tx_rst_n   = 1'b1;
  wire  [31:0] out_data;
  wire         out_valid;
  logic        out_ready  = 1'b0;

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  wire         stat_frame_done;
  wire         stat_overflow;

  logic        scan_clk   = 1'b0;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [9:0]  scan_in    = '0;
  wire  [9:0]  scan_out;

  venc dut (
    .mem_clk         (mem_clk),
    .mem_rst_n       (mem_rst_n),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .stat_frame_done (stat_frame_done),
    .stat_overflow   (stat_overflow),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ======================================================================
  // Run options
  // ======================================================================

  string test_name      = "workload";
  string period_text    = "";
  string case_folder    = "tests/cases";
  string main_case      = "workload";
  string reset_domain   = "";
  int    seed           = 1;
  real   core_period    = 8.417;
  int    valid_percent  = 100;
  int    ready_mode     = READY_HIGH;
  int    ready_percent  = 100;
  bit    frame_pauses   = 1'b0;
  bit    packet_pauses  = 1'b0;
  bit    slice_pauses   = 1'b0;
  bit    measure        = 1'b0;
  bit    reencode_reset = 1'b0;

  // ======================================================================
  // Case files
  // ======================================================================

  logic [31:0] main_in   [IN_DEPTH];
  logic [31:0] main_out  [OUT_DEPTH];
  logic [31:0] main_stat [STAT_WORDS];
  logic [31:0] post_in   [IN_DEPTH];
  logic [31:0] post_out  [OUT_DEPTH];
  logic [31:0] post_stat [STAT_WORDS];
  logic [31:0] stat_file [STAT_WORDS + 1];

  int main_in_count  = 0;
  int main_out_count = 0;
  int post_in_count  = 0;
  int post_out_count = 0;

  // ======================================================================
  // Bench state
  // ======================================================================

  int          errors              = 0;
  bit          finishing           = 1'b0;
  real         last_progress       = 0.0;

  logic [31:0] source_random       = 32'h1;
  logic [31:0] sink_random         = 32'h2;

  // source
  bit          source_active       = 1'b0;
  bit          source_restart      = 1'b0;
  int          source_stream       = MAIN;
  int          source_index        = 1;
  int          source_pause        = 0;
  longint      beats_accepted      = 0;
  longint      mem_edges           = 0;
  longint      input_release_edge  = -100;
  logic [31:0] source_held_data    = '0;
  bit          source_held         = 1'b0;

  // input stream tracking
  int          packet_left         = 0;
  logic [31:0] packet_fields [1:3];
  int          pending_width       = 120;
  int          pending_height      = 68;
  bit          frame_open          = 1'b0;
  int          frame_samples       = 0;
  int          frame_total         = 0;
  int          frame_mb            = 0;
  int          frames_started      = 0;
  int          frames_ended        = 0;
  int          ended_mb [MAX_FRAMES];

  // sink and output monitor
  bit          monitor_active      = 1'b0;
  longint      tx_edges            = 0;
  longint      output_release_edge = -100;
  longint      slice_release_edge  = -100;
  real         ready_release_ns    = 0.0;
  bit          ready_release_set   = 1'b0;
  bit          output_stalled      = 1'b0;
  bit          inside_slice        = 1'b0;
  int          words_left          = 0;
  int          word_in_slice       = 0;
  int          slice_budget        = 0;
  int          slice_number        = 0;
  int          slices_seen         = 0;
  int          first_headers       = 0;
  int          expect_stream       = MAIN;
  int          expect_index        = 1;
  bit          await_first         = 1'b0;
  bit          watch_first         = 1'b0;
  bit          zero_fill_allowed   = 1'b0;
  bit          zero_fill           = 1'b0;
  bit          output_disturbed    = 1'b0;
  bit          hold_pending        = 1'b0;
  logic [31:0] hold_data           = '0;
  longint      words_received      = 0;

  // resets
  real         mem_fall_ns         = -1.0e9;
  real         core_fall_ns        = -1.0e9;
  real         tx_fall_ns          = -1.0e9;
  real         release_ns          = 0.0;
  bit          reset_released      = 1'b0;
  int          done_at_reset       = 0;
  int          overflow_at_reset   = 0;

  // rate-controller decisions
  bit          pass_open           = 1'b0;
  bit          pass_is_full        = 1'b0;
  logic [4:0]  pass_step_seen      = '0;
  bit          last_dec_valid      = 1'b0;
  bit          last_slice_start    = 1'b0;
  bit          last_cfg_take       = 1'b0;
  int          mb_passes           = 0;
  int          mb_reencodes        = 0;
  logic [4:0]  mb_first_step       = '0;
  int          next_pass           = NEXT_ANY;
  bit          take_seen           = 1'b0;
  int          take_credit         = 0;
  int          take_stride         = 0;
  int          take_q_max          = 0;
  bit          credit_known        = 1'b0;
  int          credit              = 0;
  int          lowest_credit       = -1;
  int          frame_stride        = 0;
  int          frame_q_max         = 0;
  int          seen_macroblocks    = 0;
  int          seen_full_first     = 0;
  int          seen_reencodes      = 0;
  int          seen_fallbacks      = 0;
  int          seen_fallback_start = 0;
  int          seen_reencode_miss  = 0;

  // status
  bit          counting            = 1'b0;
  longint      core_cycles         = 0;
  int          done_count          = 0;
  int          overflow_count      = 0;
  longint      done_cycle [MAX_FRAMES];

  // ======================================================================
  // Clocks
  // ======================================================================

  initial begin
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(MEM_PERIOD / 2.0) mem_clk = ~mem_clk;
  end

  initial begin
    #2.9;
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  // scan_clk runs with scan_mode and scan_en held low, so no flop sees it
  initial begin
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // ======================================================================
  // Reporting
  // ======================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("bench: stopped after %0d errors", errors);
      finish_run();
    end
  endtask

  function automatic int unsigned next_random(inout logic [31:0] state, input int unsigned limit);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state % limit;
  endfunction

  // ======================================================================
  // Case loading
  // ======================================================================

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input int which, input string name);
    string base;
    int    skip;
    int    in_count;
    int    out_count;
    int    index;
    int    slices;
    int    budget;

    base = {case_folder, "/", name};
    if (!file_exists({base, ".in.hex"}) || !file_exists({base, ".out.hex"}) || !file_exists({base, ".stat.hex"})) begin
      fail($sformatf("case %s is missing from %s", name, case_folder));
      return;
    end

    // The stat file may open with its count of words, like the others
    for (int index = 0; index <= STAT_WORDS; index++)
      stat_file[index] = '1;
    $readmemh({base, ".stat.hex"}, stat_file);
    skip = stat_file[STAT_WORDS] != '1 && stat_file[0] == STAT_WORDS ? 1 : 0;

    if (which == MAIN) begin
      $readmemh({base, ".in.hex"}, main_in);
      $readmemh({base, ".out.hex"}, main_out);
      for (int index = 0; index < STAT_WORDS; index++)
        main_stat[index] = stat_file[index + skip];
      in_count  = int'(main_in[0]);
      out_count = int'(main_out[0]);
    end else begin
      $readmemh({base, ".in.hex"}, post_in);
      $readmemh({base, ".out.hex"}, post_out);
      for (int index = 0; index < STAT_WORDS; index++)
        post_stat[index] = stat_file[index + skip];
      in_count  = int'(post_in[0]);
      out_count = int'(post_out[0]);
    end

    if (in_count <= 0 || in_count >= IN_DEPTH || out_count < 0 || out_count >= OUT_DEPTH) begin
      fail($sformatf("case %s gives %0d input and %0d output words", name, in_count, out_count));
      return;
    end

    // Walk the expected slices so that a framing error in the case shows here
    index  = 1;
    slices = 0;
    while (index <= out_count) begin
      budget = int'(which == MAIN ? main_out[index][17:9] : post_out[index][17:9]);
      if (budget < 12 || budget > 256) begin
        fail($sformatf("case %s: expected word %0d is no slice header", name, index));
        return;
      end
      index += budget;
      slices++;
    end
    if (index != out_count + 1 || slices != int'(which == MAIN ? main_stat[2] : post_stat[2])) begin
      fail($sformatf("case %s: %0d expected slices do not fill %0d words or match the stat file", name, slices, out_count));
      return;
    end

    if (which == MAIN) begin
      main_in_count  = in_count;
      main_out_count = out_count;
    end else begin
      post_in_count  = in_count;
      post_out_count = out_count;
    end
    $display("bench: case %s, %0d input words, %0d output words, %0d slices", name, in_count, out_count, slices);
  endtask

  // ======================================================================
  // Input stream tracking
  // ======================================================================

  // Follows the stream syntax of the words accepted, so that the source
  // knows where frames and slices end. Returns {slice end, frame end}.
  function automatic logic [1:0] track_word(input logic [31:0] word);
    logic [1:0] events;
    int         payload;
    int         width;
    int         height;
    int         budget;
    int         q_min;
    int         q_max;
    int         stride;
    int         credit;

    events = 2'b00;
    if (packet_left > 0) begin
      payload = 36 - packet_left;
      if (payload <= 3)
        packet_fields[payload] = word;
      packet_left--;
      if (packet_left == 0) begin
        width  = int'(packet_fields[1][7:0]);
        height = int'(packet_fields[1][15:8]);
        budget = int'(packet_fields[1][24:16]);
        q_min  = int'(packet_fields[2][4:0]);
        q_max  = int'(packet_fields[2][9:5]);
        stride = int'(packet_fields[2][16:15]);
        credit = int'(packet_fields[3][17:0]);
        if (width >= 4 && width <= 252 && width % 4 == 0 && height >= 1 && budget >= 12 && budget <= 256
            && q_max >= q_min && stride >= 1 && credit <= 107520) begin
          pending_width  = width;
          pending_height = height;
        end
      end
    end else if (word[31]) begin
      if (word[30:24] == 7'h01) begin
        frame_open    = 1'b1;
        frame_samples = 0;
        frame_mb      = pending_width * pending_height;
        frame_total   = frame_mb * 256;
        frames_started++;
      end else if (word[30:24] == 7'h02) begin
        packet_left = 35;
      end
    end else if (frame_open) begin
      frame_samples++;
      if (frame_samples % SLICE_BEATS == 0)
        events[1] = 1'b1;
      if (frame_samples == frame_total) begin
        events[0]  = 1'b1;
        frame_open = 1'b0;
        if (frames_ended < MAX_FRAMES)
          ended_mb[frames_ended] = frame_mb;
        frames_ended++;
      end
    end
    return events;
  endfunction

  // ======================================================================
  // Source on the input stream
  // ======================================================================

  // A reset of mem_clk or core_clk stands behind the input port. The port
  // stops within five mem_clk edges of its own reset, or four edges of each
  // clock for a core_clk reset, and stays stopped for the two cycles in
  // which the internal reset releases.
  function automatic bit input_blocked();
    real now;
    now = $realtime;
    if (!mem_rst_n && now - mem_fall_ns > 5.0 * MEM_PERIOD)
      return 1'b1;
    if (!core_rst_n && now - core_fall_ns > 4.0 * core_period + 4.0 * MEM_PERIOD)
      return 1'b1;
    if (mem_edges - input_release_edge <= 2)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] source_word(input int stream, input int index);
    return stream == MAIN ? main_in[index] : post_in[index];
  endfunction

  function automatic int source_count(input int stream);
    return stream == MAIN ? main_in_count : post_in_count;
  endfunction

  // After frame 2 of the main stream the reset runs go on with the
  // post-reset case, once the reset has been released.
  function automatic bit source_waiting();
    return reset_domain != "" && source_stream == MAIN && frames_ended >= 2;
  endfunction

  // The beat offered in the first cycle after the release must be taken
  // once in_ready returns, within eight mem_clk and six core_clk edges of a
  // mem_clk release, or four core_clk and six mem_clk edges of a core_clk
  // release.
  task automatic check_recovery();
    int  edges;
    real delay;
    edges = int'(mem_edges - input_release_edge);
    delay = $realtime - release_ns;
    $display("bench: first post-reset beat taken at mem_clk edge %0d, %0.1f ns after the release", edges, delay);
    if (reset_domain == "mem" && delay > 9.0 * MEM_PERIOD + 6.0 * core_period)
      fail($sformatf("in_ready returned %0.1f ns after the mem_clk reset, more than 8 mem_clk and 6 core_clk edges",
                     delay - MEM_PERIOD));
    if (reset_domain == "core" && delay > 4.0 * core_period + 7.0 * MEM_PERIOD)
      fail($sformatf("in_ready returned %0.1f ns after the core_clk reset, more than 4 core_clk and 6 mem_clk edges",
                     delay - MEM_PERIOD));
  endtask

  always @(posedge mem_clk or posedge source_restart) begin
    logic [1:0] events;

    if (source_restart) begin
      source_restart = 1'b0;
      source_stream  = POST;
      source_index   = 1;
      source_pause   = 0;
      source_held    = 1'b0;
      packet_left    = 0;
      frame_open     = 1'b0;
      in_valid      <= 1'b1;
      in_data       <= post_in[1];
    end else begin
      mem_edges++;

      // input handshake
      if (in_valid && in_ready) begin
        if (input_blocked())
          fail($sformatf("input beat %0d accepted while a reset behind the input port is asserted", source_index));
        events = track_word(in_data);
        if (source_stream == POST && source_index == 1 && reset_domain != "tx")
          check_recovery();
        beats_accepted++;
        source_index++;
        last_progress = $realtime;
        if (events[0] && frame_pauses && source_index <= source_count(source_stream))
          source_pause = FRAME_PAUSE;
        if (events[1] && slice_pauses)
          source_pause = 200 + int'(next_random(source_random, 201));

        // Pause after payload word 2 of a packet, so that the parser waits
        // with half the packet staged while the frame copy is taken.
        if (packet_pauses && packet_left == 33)
          source_pause = PACKET_PAUSE;
      end

      // source rule
      if (source_held && mem_rst_n && core_rst_n && (!in_valid || in_data !== source_held_data))
        fail("the source changed a beat that was not yet accepted");
      source_held      = in_valid && !in_ready;
      source_held_data = in_data;

      // next beat
      if (!in_valid || in_ready) begin
        if (source_waiting() && reset_released && reset_domain == "tx") begin
          source_stream = POST;
          source_index  = 1;
        end
        if (source_pause > 0) begin
          source_pause--;
          in_valid <= 1'b0;
        end else if (source_active && !source_waiting() && source_index <= source_count(source_stream)
                     && int'(next_random(source_random, 100)) < valid_percent) begin
          in_valid <= 1'b1;
          in_data  <= source_word(source_stream, source_index);
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // ======================================================================
  // Sink and output monitor
  // ======================================================================

  // A tx_clk reset lowers out_valid within five edges, and a core_clk
  // reset stops new slices within four edges of each clock.
  function automatic bit transfer_blocked();
    if (!tx_rst_n && $realtime - tx_fall_ns > 5.0 * TX_PERIOD)
      return 1'b1;
    if (tx_edges - output_release_edge <= 2)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit slice_blocked();
    if (transfer_blocked())
      return 1'b1;
    if (!core_rst_n && $realtime - core_fall_ns > 4.0 * core_period + 4.0 * TX_PERIOD)
      return 1'b1;
    if (tx_edges - slice_release_edge <= 2)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] expected_word(input int stream, input int index);
    return stream == MAIN ? main_out[index] : post_out[index];
  endfunction

  function automatic int expected_count(input int stream);
    return stream == MAIN ? main_out_count : post_out_count;
  endfunction

  task automatic take_word(input logic [31:0] word);
    logic [31:0] expected;
    int          budget;

    words_received++;
    last_progress = $realtime;

    // slice header
    if (!inside_slice) begin
      if (slice_blocked())
        fail($sformatf("slice %0d started during a reset", slices_seen));
      budget = int'(word[17:9]);
      if (budget < 12 || budget > 256 || int'(word[8:0]) >= budget) begin
        fail($sformatf("slice %0d: word 0x%08h is no slice header (expected 0x%08h)", slices_seen, word,
                       expected_word(expect_stream, expect_index)));
        budget = 12;
      end
      if (await_first && !word[31])
        fail($sformatf("slice %0d: first slice after the reset has no first-slice flag (header 0x%08h)", slices_seen, word));
      if ((await_first || watch_first) && word[31]) begin
        $display("bench: first post-reset slice at %0.1f ns, after %0d slices", $realtime, slices_seen);
        expect_stream    = POST;
        expect_index     = 1;
        await_first      = 1'b0;
        watch_first      = 1'b0;
        output_disturbed = 1'b0;
      end
      if (word[31])
        first_headers++;
      inside_slice      = 1'b1;
      slice_budget      = budget;
      slice_number      = int'(word[30:18]);
      words_left        = budget;
      word_in_slice     = 0;
      zero_fill         = 1'b0;
      zero_fill_allowed = !core_rst_n;
      slices_seen++;
    end

    // scoreboard
    if (expect_index > expected_count(expect_stream)) begin
      fail($sformatf("slice %0d word %0d: unexpected word 0x%08h after the last expected one", slices_seen - 1,
                     word_in_slice, word));
    end else begin
      expected = expected_word(expect_stream, expect_index);
      if (zero_fill) begin
        if (word != 32'h0)
          fail($sformatf("slice %0d word %0d: got 0x%08h where the zero fill after the reset had begun", slices_seen - 1,
                         word_in_slice, word));
      end else if (word !== expected) begin
        if (zero_fill_allowed && word == 32'h0 && word_in_slice > 0) begin
          zero_fill = 1'b1;
          $display("bench: slice %0d completed with zero words from word %0d of %0d", slices_seen - 1, word_in_slice,
                   slice_budget);
        end else
          fail($sformatf("mismatch in slice %0d (number %0d) word %0d of %0d, output word %0d: expected 0x%08h, got 0x%08h",
                         slices_seen - 1, slice_number, word_in_slice, slice_budget, expect_index, expected, word));
      end
      expect_index++;
    end

    word_in_slice++;
    words_left--;
    if (words_left == 0)
      inside_slice = 1'b0;
  endtask

  always @(posedge tx_clk) begin
    tx_edges++;

    if (monitor_active) begin
      // sink rule
      if (hold_pending && tx_rst_n && (!out_valid || out_data !== hold_data))
        fail($sformatf("out_data changed from 0x%08h while out_valid was high and out_ready low", hold_data));
      hold_pending = out_valid && !out_ready && tx_rst_n;
      hold_data    = out_data;

      // transfer
      if (out_valid && !tx_rst_n && $realtime - tx_fall_ns > 5.0 * TX_PERIOD)
        fail("out_valid high while the tx_clk reset is asserted");
      if (out_valid && out_ready) begin
        if (transfer_blocked())
          fail("output word sent while the tx_clk reset is asserted");
        take_word(out_data);
      end else if (inside_slice && out_ready && !output_disturbed) begin
        fail($sformatf("slice %0d word %0d: out_valid low inside a slice while out_ready is high", slices_seen - 1,
                       word_in_slice));
      end

      if (out_valid && !ready_release_set && ready_mode == READY_HELD) begin
        ready_release_set = 1'b1;
        ready_release_ns  = $realtime + 3.0 * 4.0 * 263.0 * core_period;
        $display("bench: out_ready held low until %0.1f ns", ready_release_ns);
      end
    end

    // next ready
    if (!monitor_active || output_stalled)
      out_ready <= 1'b0;
    else if (ready_mode == READY_HIGH)
      out_ready <= 1'b1;
    else if (ready_mode == READY_HELD && (!ready_release_set || $realtime < ready_release_ns))
      out_ready <= 1'b0;
    else
      out_ready <= int'(next_random(sink_random, 100)) < ready_percent;
  end

  // ======================================================================
  // Status
  // ======================================================================

  always @(posedge core_clk) begin
    core_cycles++;
    if (!core_rst_n && $realtime - core_fall_ns > 5.0 * core_period && (stat_frame_done || stat_overflow))
      fail("a status output pulsed while the core_clk reset is asserted");
    if (counting) begin
      if (stat_frame_done) begin
        if (done_count < MAX_FRAMES)
          done_cycle[done_count] = core_cycles;
        done_count++;
      end
      if (stat_overflow)
        overflow_count++;
    end
  end

  // ======================================================================
  // Rate-controller decisions
  // ======================================================================

  // The loop interface inside the block is read by hierarchical reference.
  // Every pass delivers its pairs before its decision, so a decision
  // applies to the pass type of the last pair seen. The credit is not
  // visible, so the testbench keeps its own from the frame's configuration
  // and the decisions.
  task automatic take_decision(input bit commit);
    bit         full;
    logic [4:0] step;
    int         reencode_step;

    full = pass_is_full;
    step = pass_step_seen;
    if (!pass_open)
      fail("rate-controller decision without a pass");

    // one-lane order of passes
    if (next_pass == NEXT_FULL && !full)
      fail($sformatf("fallback pass where the credit (%0d) and step %0d give a full re-encode", credit, mb_first_step));
    if (next_pass == NEXT_FALLBACK && full)
      fail($sformatf("full pass at step %0d where a fallback pass is due (credit %0d)", step, credit));

    if (mb_passes == 0) begin
      mb_first_step = step;
      if (full) begin
        seen_full_first++;
      end else begin
        seen_fallback_start++;
        seen_fallbacks++;
      end
    end else if (full) begin
      seen_reencodes++;
      mb_reencodes++;
      if (mb_reencodes > 1)
        fail($sformatf("macroblock %0d re-encoded in full %0d times", seen_macroblocks, mb_reencodes));
      if (credit_known) begin
        if (credit < REENCODE)
          fail($sformatf("full re-encode of macroblock %0d with a credit of %0d", seen_macroblocks, credit));
        credit -= REENCODE;
        if (lowest_credit < 0 || credit < lowest_credit)
          lowest_credit = credit;
      end
      reencode_step = int'(mb_first_step) + frame_stride;
      if (reencode_step > frame_q_max)
        reencode_step = frame_q_max;
      if (dut.TRIAL_LANES == 1 && credit_known && int'(step) != reencode_step)
        fail($sformatf("re-encode at step %0d after a first pass at %0d, expected %0d", step, mb_first_step,
                       reencode_step));
    end else begin
      seen_fallbacks++;
      if (mb_reencodes > 0)
        seen_reencode_miss++;
    end

    if (!full && !commit)
      fail($sformatf("fallback pass of macroblock %0d rejected", seen_macroblocks));

    if (commit) begin
      seen_macroblocks++;
      if (full && credit_known) begin
        credit += EARNED;
        if (credit > CREDIT_CAP)
          credit = CREDIT_CAP;
      end
      mb_passes    = 0;
      mb_reencodes = 0;
      next_pass    = NEXT_ANY;
    end else begin
      mb_passes++;
      if (dut.TRIAL_LANES != 1 || !credit_known)
        next_pass = NEXT_ANY;
      else if (mb_passes == 1 && credit >= REENCODE && int'(step) < frame_q_max)
        next_pass = NEXT_FULL;
      else
        next_pass = NEXT_FALLBACK;
    end
    pass_open = 1'b0;
  endtask

  // full re-encode under way
  function automatic bit reencode_running();
    return pass_open && pass_is_full && mb_passes == 1;
  endfunction

  task automatic clear_decisions();
    pass_open    = 1'b0;
    mb_passes    = 0;
    mb_reencodes = 0;
    next_pass    = NEXT_ANY;
    take_seen    = 1'b0;
    credit_known = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      clear_decisions();
    end else begin
      if (dut.cfg_take && !last_cfg_take) begin
        take_seen   = 1'b1;
        take_credit = int'(dut.cfg_pending.credit);
        take_stride = int'(dut.cfg_pending.stride);
        take_q_max  = int'(dut.cfg_pending.q_max);
      end
      if (dut.slice_start && !last_slice_start && dut.slice_first) begin
        credit_known = take_seen;
        credit       = take_credit;
        frame_stride = take_stride;
        frame_q_max  = take_q_max;
        take_seen    = 1'b0;
      end
      if (dut.pair_valid) begin
        pass_open      = 1'b1;
        pass_is_full   = dut.pass_full;
        pass_step_seen = dut.pass_step;
      end
      if (dut.dec_valid && !last_dec_valid)
        take_decision(dut.dec_commit);
    end
    last_dec_valid   = dut.dec_valid;
    last_slice_start = dut.slice_start;
    last_cfg_take    = dut.cfg_take;
  end

  // Without a domain reset every pass of the case is seen, so the counts
  // must match those of the model.
  task automatic check_passes();
    int seen [3:7];
    seen[3] = seen_macroblocks;
    seen[4] = seen_full_first;
    seen[5] = seen_reencodes;
    seen[6] = seen_fallbacks;
    seen[7] = seen_fallback_start;
    $display("bench: %0d macroblocks, %0d full first passes, %0d full re-encodes (%0d missed),", seen[3], seen[4],
             seen[5], seen_reencode_miss, " %0d fallback passes (%0d from the start)", seen[6], seen[7]);
    if (lowest_credit >= 0)
      $display("bench: lowest credit after a re-encode %0d", lowest_credit);
    if (reset_domain != "")
      return;
    for (int line = 3; line <= 7; line++)
      if (seen[line] != int'(main_stat[line]))
        fail($sformatf("rate controller: count %0d of the stat file is %0d, the passes seen give %0d", line,
                       main_stat[line], seen[line]));
  endtask

  // ======================================================================
  // Resets
  // ======================================================================

  task automatic check_known(input string after);
    if ($isunknown({stat_frame_done, stat_overflow, out_valid, in_ready}))
      fail($sformatf("a control output is unknown after %s", after));
  endtask

  task automatic power_on_reset();
    #(POWER_ON_NS);
    mem_rst_n    = 1'b0;
    core_rst_n   = 1'b0;
    tx_rst_n     = 1'b0;
    mem_fall_ns  = $realtime;
    core_fall_ns = $realtime;
    tx_fall_ns   = $realtime;

    #(TRAFFIC_NS - POWER_ON_NS);
    source_active  = 1'b1;
    monitor_active = 1'b1;

    #(RELEASE_NS - TRAFFIC_NS);
    @(negedge mem_clk);
    mem_rst_n          = 1'b1;
    input_release_edge = mem_edges;
    @(negedge core_clk);
    core_rst_n          = 1'b1;
    input_release_edge  = mem_edges;
    slice_release_edge  = tx_edges;
    @(negedge tx_clk);
    tx_rst_n            = 1'b1;
    output_release_edge = tx_edges;

    repeat (8) @(posedge tx_clk);
    check_known("the power-on reset");
    counting = 1'b1;
  endtask

  // The reset waits until the main stream is in the middle of its second
  // frame and that frame's first slice has left, so that the next first
  // slice on out_data is the post-reset one. A core or tx reset also waits
  // for a slice in flight, to catch it half sent.
  function automatic bit reset_due();
    bit placed;
    bit late;
    bit flight;
    placed = frames_ended >= 2 || frame_open && frame_samples >= frame_total / 2;
    late   = frames_ended >= 2 || frame_open && frame_samples >= frame_total - 256;
    flight = inside_slice && word_in_slice >= 2 && words_left >= 3;
    return source_stream == MAIN && frames_started >= 2 && first_headers >= 2 && placed
           && (reset_domain == "mem" || flight || late);
  endfunction

  // The reset is placed shortly after a full re-encode has delivered its
  // first pairs, well inside its 263 cycles.
  task automatic wait_reencode();
    real start;
    start = $realtime;
    while (!reencode_running()) begin
      @(posedge core_clk);
      if ($realtime - start > real'(REENCODE_NS)) begin
        fail($sformatf("no full re-encode within %0d us of the reset point", REENCODE_NS / 1000));
        finish_run();
      end
    end
    $display("bench: full re-encode of macroblock %0d at step %0d under way at %0.1f ns", seen_macroblocks,
             pass_step_seen, $realtime);
    repeat (16) @(posedge core_clk);
    if (!reencode_running())
      fail("the re-encode ended before the reset");
  endtask

  task automatic domain_reset();
    forever begin
      @(posedge tx_clk);
      if (reset_due())
        break;
    end

    // Stall the sink first, so that closed slices wait in the output FIFO
    // when the reset flushes it. None of them may be sent afterwards.
    if (reset_domain != "mem") begin
      output_stalled = 1'b1;
      $display("bench: out_ready held low from %0.1f ns, slice word %0d", $realtime, word_in_slice);
      if (!reencode_reset)
        #(6.0 * 263.0 * core_period);
    end
    if (reencode_reset)
      wait_reencode();
    #0.37;

    done_at_reset     = done_count;
    overflow_at_reset = overflow_count;
    $display("bench: %s reset asserted at %0.1f ns, frame sample %0d of %0d, slice word %0d", reset_domain, $realtime,
             frame_samples, frame_total, word_in_slice);

    if (reset_domain == "mem") begin
      mem_rst_n   = 1'b0;
      mem_fall_ns = $realtime;
      repeat (RESET_CYCLES) @(posedge mem_clk);
      @(negedge mem_clk);
      mem_rst_n          = 1'b1;
      input_release_edge = mem_edges;
      source_restart     = 1'b1;
      watch_first        = 1'b1;
    end else if (reset_domain == "core") begin
      core_rst_n       = 1'b0;
      core_fall_ns     = $realtime;
      output_disturbed = 1'b1;
      if (inside_slice)
        zero_fill_allowed = 1'b1;
      repeat (8) @(posedge tx_clk);
      output_stalled = 1'b0;
      repeat (RESET_CYCLES) @(posedge core_clk);
      @(negedge mem_clk);
      core_rst_n          = 1'b1;
      input_release_edge  = mem_edges;
      slice_release_edge  = tx_edges;
      source_restart      = 1'b1;
      await_first         = 1'b1;
    end else begin
      tx_rst_n         = 1'b0;
      tx_fall_ns       = $realtime;
      output_disturbed = 1'b1;
      repeat (8) @(posedge tx_clk);
      output_stalled = 1'b0;
      repeat (RESET_CYCLES - 8) @(posedge tx_clk);
      @(negedge tx_clk);
      tx_rst_n            = 1'b1;
      output_release_edge = tx_edges;
      if (inside_slice)
        $display("bench: slice %0d cut by the reset at word %0d of %0d", slices_seen - 1, word_in_slice, slice_budget);
      inside_slice        = 1'b0;
      await_first         = 1'b1;
      hold_pending        = 1'b0;
    end
    reset_released = 1'b1;
    release_ns     = $realtime;
    $display("bench: %s reset released at %0.1f ns", reset_domain, $realtime);

    repeat (8) @(posedge tx_clk);
    check_known({"the ", reset_domain, " reset"});
  endtask

  // ======================================================================
  // Run end
  // ======================================================================

  function automatic bit run_complete();
    int stream;
    stream = reset_domain == "" ? MAIN : POST;
    return expect_stream == stream && expect_index > expected_count(stream) && !inside_slice
           && source_stream == stream && source_index > source_count(stream);
  endfunction

  task automatic check_status();
    int  done;
    int  overflow;
    int  want_done;
    int  want_overflow;
    real mb_cycles;
    int  later_mb;

    if (reset_domain == "") begin
      done          = done_count;
      overflow      = overflow_count;
      want_done     = int'(main_stat[0]);
      want_overflow = int'(main_stat[1]);
    end else begin
      done          = done_count - done_at_reset;
      overflow      = overflow_count - overflow_at_reset;
      want_done     = int'(post_stat[0]);
      want_overflow = int'(post_stat[1]);
      // The dropped frame of a mem_clk reset is reported as an overflow.
      if (reset_domain == "mem")
        want_overflow++;
      // A tx_clk reset leaves the back end running, so the interrupted
      // frame's last slice may still close and count.
      if (reset_domain == "tx" && done == want_done + 1)
        want_done++;
    end
    $display("bench: stat_frame_done %0d (expected %0d), stat_overflow %0d (expected %0d)", done, want_done, overflow,
             want_overflow);
    check_passes();
    if (done != want_done)
      fail($sformatf("%0d stat_frame_done pulses, expected %0d", done, want_done));
    if (overflow != want_overflow)
      fail($sformatf("%0d stat_overflow pulses, expected %0d", overflow, want_overflow));

    if (measure) begin
      later_mb = 0;
      for (int frame = 1; frame < frames_ended && frame < MAX_FRAMES; frame++)
        later_mb += ended_mb[frame];
      if (done_count < 2 || done_count > MAX_FRAMES || later_mb == 0) begin
        fail("too few frames to measure the macroblock rate");
      end else begin
        for (int frame = 1; frame < done_count; frame++)
          $display("bench: frame %0d done %0d core_clk cycles after the one before", frame,
                   done_cycle[frame] - done_cycle[frame - 1]);
        mb_cycles = real'(done_cycle[done_count - 1] - done_cycle[0]) / real'(later_mb);
        $display("FIGURE mb_cycles %0.2f", mb_cycles);
      end
    end
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("bench: %0d words received in %0d slices, %0d beats accepted, %0.1f us simulated", words_received,
             slices_seen, beats_accepted, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ======================================================================
  // Watchdog
  // ======================================================================

  initial begin
    real limit;
    #(RELEASE_NS);
    limit = 200000.0 + 40.0 * real'(main_in_count + post_in_count) + 60.0 * real'(main_out_count + post_out_count);
    forever begin
      #(5000.0);
      if (finishing)
        break;
      if ($realtime - last_progress > STALL_NS) begin
        fail($sformatf("watchdog: no beat accepted and no word sent for %0.0f us (slice %0d word %0d, input word %0d)",
                       STALL_NS / 1000.0, slices_seen, word_in_slice, source_index));
        finish_run();
      end
      if ($realtime > limit) begin
        fail($sformatf("watchdog: run still open after %0.0f us", limit / 1000.0));
        finish_run();
      end
    end
  end

  // ======================================================================
  // Main sequence
  // ======================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    source_random = 32'h9e37_79b9 ^ seed;
    sink_random   = 32'h7f4a_7c15 ^ (seed * 31 + 7);
    void'(next_random(source_random, 2));
    void'(next_random(sink_random, 2));

    main_case = test_name;
    case (test_name)
      "workload":         measure = 1'b1;
      "config_midframe":  frame_pauses = 1'b1;
      "min_budget":       packet_pauses = 1'b1;
      "long_codes", "credit", "bad_packet", "reencode_fit", "credit_out": ;
      "reencode_miss": begin
        ready_mode    = READY_RANDOM;
        ready_percent = 60;
      end
      "dense_backlog": begin
        ready_mode    = READY_HELD;
        ready_percent = 50;
      end
      "reencode_backlog": begin
        valid_percent = 75;
        slice_pauses  = 1'b1;
      end
      "reset_mem", "reset_tx", "reset_core": begin
        main_case    = "workload";
        reset_domain = test_name.substr(6, test_name.len() - 1);
      end
      "reset_mem_reencode", "reset_tx_reencode", "reset_core_reencode": begin
        main_case     = test_name == "reset_mem_reencode" ? "reencode_fit" : "reencode_miss";
        reset_domain  = test_name.substr(6, test_name.len() - 10);
        reencode_reset = 1'b1;
      end
      "random": begin
        main_case     = "workload";
        valid_percent = 60;
        ready_mode    = READY_RANDOM;
        ready_percent = 55;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    $display("bench: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    load_case(MAIN, main_case);
    if (reset_domain != "")
      load_case(POST, "reset_post");
    if (errors != 0)
      finish_run();

    power_on_reset();
    if (reset_domain != "")
      domain_reset();

    while (!run_complete())
      @(posedge tx_clk);
    $display("bench: last expected word at %0.1f ns", $realtime);
    #(DRAIN_NS);
    check_status();
    finish_run();
  end

endmodule
