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
  localparam real RESUME_NS    = 368.0;
  localparam real CORE_HOLD_NS = 1600.0;

  localparam int  RESET_CYCLES = 64;
  localparam int  SLICE_BEATS  = 1024;
  localparam int  FRAME_PAUSE  = 300;
  localparam int  PACKET_PAUSE = 1000;

  localparam int  MAIN         = 0;
  localparam int  POST         = 1;

  localparam int  FIFO_WORDS   = 256;
  localparam int  FILL_SLACK   = 8;
  localparam int  PULSE_BEATS  = FIFO_WORDS + 16;

  localparam int  PASS_DEPTH   = 4096;
  localparam int  SLICE_DEPTH  = 1024;
  localparam int  FULL_PASS    = 263;
  localparam int  FALLBACK     = 15;
  localparam int  FULL_SLICE   = 4 * FULL_PASS;
  localparam real SLICE_SLACK  = 3.0;
  localparam int  FRAME_SLACK  = 0;
  localparam int  AIM_GUARD    = 32;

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
  string plan [$];
  string scenario       = "";
  string main_case      = "workload";
  string post_case      = "reset_post";
  string reset_domain   = "";
  int    seed           = 1;
  real   core_period    = 8.417;
  real   mem_period     = MEM_PERIOD;
  real   tx_period      = TX_PERIOD;
  bit    capture        = 1'b0;
  int    valid_percent  = 100;
  int    ready_mode     = READY_HIGH;
  int    ready_percent  = 100;
  bit    frame_pauses   = 1'b0;
  bit    packet_pauses  = 1'b0;
  bit    slice_pauses   = 1'b0;
  bit    measure        = 1'b0;
  bit    reencode_reset = 1'b0;
  bit    fill_gaps      = 1'b0;
  bit    fill_backlog   = 1'b0;
  int    words_waiting  = 0;
  int    sweep_offset   = -1;
  bit    sweep_stop     = 1'b0;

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
  logic [31:0] pass_file [PASS_DEPTH];
  logic [31:0] main_passes [PASS_DEPTH];

  int main_in_count  = 0;
  int main_out_count = 0;
  int post_in_count  = 0;
  int post_out_count = 0;
  int main_pass_count = 0;

  // slice table of each stream, from its pass list
  int slice_cycles  [2][SLICE_DEPTH];
  int slice_waiting [2][SLICE_DEPTH];
  int slice_total   [2];
  int done_slice    [MAX_FRAMES];
  int done_total    = 0;

  // ======================================================================
  // Bench state
  // ======================================================================

  int          errors              = 0;
  bit          finishing           = 1'b0;
  real         last_progress       = 0.0;
  real         scenario_limit      = 1.0e12;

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

  // overflow bound and fill words
  int          overflow_owed       = 0;
  int          owed_checked        = 0;
  longint      owed_beat [$];
  int          fills_taken         = 0;
  int          fill_streak         = 0;
  bit          fill_waited         = 1'b0;
  int          fill_refusals       = 0;
  int          fill_wait_taken     = 0;
  longint      fill_wait_cycle     = 0;
  longint      fill_last_cycle     = 0;
  int          fill_run_words      = 0;
  longint      fill_run_cycles     = 0;

  // sink and output monitor
  bit          monitor_active      = 1'b0;
  longint      tx_edges            = 0;
  longint      output_release_edge = -100;
  longint      slice_release_edge  = -100;
  real         ready_release_ns    = 0.0;
  bit          ready_release_set   = 1'b0;
  bit          output_stalled      = 1'b0;
  int          stop_words_left     = 0;
  bit          flush_check         = 1'b0;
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
  int          zero_slice          = -1;
  int          zero_word           = 0;

  // flush sweep
  int          sweep_runs          = 0;
  int          sweep_flights       = 0;
  int          sweep_confirmed     = 0;

  // resets
  real         mem_fall_ns         = -1.0e9;
  real         core_fall_ns        = -1.0e9;
  real         tx_fall_ns          = -1.0e9;
  real         release_ns          = 0.0;
  bit          reset_released      = 1'b0;
  int          done_at_reset       = 0;
  int          overflow_at_reset   = 0;

  // pass timing
  bit          timing_open         = 1'b0;
  bit          frame_timing        = 1'b0;
  bit          valid_before        = 1'b0;
  bit          rise_fresh          = 1'b0;
  real         rise_ns             = 0.0;
  int          stream_slice        = 0;
  real         header_ns [SLICE_DEPTH];
  bit          header_clean [SLICE_DEPTH];
  int          timed_exact         = 0;
  int          timed_lower         = 0;
  int          frames_exact        = 0;
  int          frames_lower        = 0;
  real         largest_offset      = 0.0;

  // status
  bit          counting            = 1'b0;
  longint      core_cycles         = 0;
  int          done_count          = 0;
  int          overflow_count      = 0;
  longint      done_cycle [MAX_FRAMES];

  // ======================================================================
  // Clocks
  // ======================================================================

  // The capture run holds the functional clocks low from time 0.
  initial begin
    forever #(core_period / 2.0) core_clk = ~core_clk & !capture;
  end

  initial begin
    #1.3;
    forever #(MEM_PERIOD / 2.0) mem_clk = ~mem_clk & !capture;
  end

  initial begin
    #2.9;
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk & !capture;
  end

  // scan_clk runs in every run, but only the capture run raises scan_mode
  initial begin
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // bench side of each domain
  wire bench_mem_clk  = capture ? scan_clk : mem_clk;
  wire bench_core_clk = capture ? scan_clk : core_clk;
  wire bench_tx_clk   = capture ? scan_clk : tx_clk;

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
    load_passes(which, name);
  endtask

  function automatic int stat_line(input int which, input int line);
    return int'(which == MAIN ? main_stat[line] : post_stat[line]);
  endfunction

  // The pass list holds every pass of the rate controller in the model's
  // order. Its counts must agree with the stat file, and it gives the
  // pipeline cycles of each slice.
  task automatic load_passes(input int which, input string name);
    string       path;
    int          count;
    int          slices;
    int          frames;
    int          commits;
    int          reencodes;
    int          fallbacks;
    int          cycles;
    logic [31:0] word;

    path = {case_folder, "/", name, ".passes.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case %s has no pass list in %s", name, case_folder));
      return;
    end
    pass_file[0] = '0;
    $readmemh(path, pass_file);
    count = int'(pass_file[0]);
    if (count <= 0 || count >= PASS_DEPTH) begin
      fail($sformatf("case %s gives %0d passes", name, count));
      return;
    end

    slices    = 0;
    frames    = 0;
    commits   = 0;
    reencodes = 0;
    fallbacks = 0;
    cycles    = 0;
    for (int index = 1; index <= count; index++) begin
      word = pass_file[index];
      if (which == MAIN)
        main_passes[index - 1] = word;
      if (int'(word[15:0]) != FULL_PASS && int'(word[15:0]) != FALLBACK)
        fail($sformatf("case %s: pass %0d takes %0d cycles", name, index - 1, word[15:0]));
      cycles    += int'(word[15:0]);
      commits   += int'(word[16]);
      reencodes += int'(word[17]);
      fallbacks += int'(word[15:0]) == FALLBACK ? 1 : 0;

      // slice close
      if (word[18]) begin
        if (slices < SLICE_DEPTH) begin
          slice_cycles[which][slices]  = cycles;
          slice_waiting[which][slices] = int'(word[29:24]);
        end
        if (word[19] && which == MAIN && frames < MAX_FRAMES)
          done_slice[frames] = slices;
        frames += int'(word[19]);
        slices++;
        cycles = 0;
      end
    end

    if (slices >= SLICE_DEPTH || frames != stat_line(which, 0) || slices != stat_line(which, 2)
        || commits != stat_line(which, 3) || reencodes != stat_line(which, 5) || fallbacks != stat_line(which, 6)) begin
      fail($sformatf("case %s: pass list gives %0d frames, %0d slices, %0d macroblocks, %0d re-encodes and %0d fallback passes, unlike its stat file",
                     name, frames, slices, commits, reencodes, fallbacks));
      return;
    end
    slice_total[which] = slices;
    if (which == MAIN) begin
      main_pass_count = count;
      done_total      = frames;
    end
    $display("bench: case %s, %0d passes, %0d full re-encodes, %0d fallback passes", name, count, reencodes, fallbacks);
  endtask

  // ======================================================================
  // Input stream tracking
  // ======================================================================

  function automatic void owe_pulse();
    overflow_owed++;
    owed_beat.push_back(beats_accepted);
  endfunction

  // Follows the stream syntax of the words accepted, so that the source
  // knows where frames and slices end, and counts the words that owe a
  // pulse on stat_overflow. Returns {fill word, slice end, frame end}.
  function automatic logic [2:0] track_word(input logic [31:0] word);
    logic [2:0] events;
    int         payload;
    int         width;
    int         height;
    int         budget;
    int         q_min;
    int         q_max;
    int         stride;
    int         credit;

    events = 3'b000;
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
        end else begin
          owe_pulse();
        end
      end
    end else if (word[31]) begin
      if (word[30:24] == 7'h01) begin
        if (frame_open)
          owe_pulse();
        frame_open    = 1'b1;
        frame_samples = 0;
        frame_mb      = pending_width * pending_height;
        frame_total   = frame_mb * 256;
        frames_started++;
      end else if (word[30:24] == 7'h02) begin
        packet_left = 35;
      end else if (word[30:24] == 7'h03) begin
        events[2] = 1'b1;
      end else begin
        owe_pulse();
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
    if (!mem_rst_n && now - mem_fall_ns > 5.0 * mem_period)
      return 1'b1;
    if (!core_rst_n && now - core_fall_ns > 4.0 * core_period + 4.0 * mem_period)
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
    if (reset_domain == "mem" && delay > 9.0 * mem_period + 6.0 * core_period)
      fail($sformatf("in_ready returned %0.1f ns after the mem_clk reset, more than 8 mem_clk and 6 core_clk edges",
                     delay - mem_period));
    if (reset_domain == "core" && delay > 4.0 * core_period + 7.0 * mem_period)
      fail($sformatf("in_ready returned %0.1f ns after the core_clk reset, more than 4 core_clk and 6 mem_clk edges",
                     delay - mem_period));
  endtask

  function automatic bit fill_offered();
    return in_valid && in_data[31] && in_data[30:24] == 7'h03 && packet_left == 0;
  endfunction

  // A fill word refused after FIFO_WORDS fill words in a row stands behind
  // an input FIFO that holds fill words alone. From then to the end of the
  // run the FIFO stays full, so the fill words taken must match the
  // core_clk cycles, one word a cycle, to within the FIFO's ready lag.
  task automatic track_fill(input bit fill, input bit taken);
    if (fill_offered() && !in_ready && fill_streak >= FIFO_WORDS) begin
      fill_refusals++;
      if (!fill_waited) begin
        fill_waited     = 1'b1;
        fill_wait_taken = fills_taken;
        fill_wait_cycle = core_cycles;
      end
    end
    if (!taken)
      return;
    if (fill) begin
      fills_taken++;
      fill_streak++;
      fill_last_cycle = core_cycles;
    end else begin
      if (fill_waited) begin
        fill_run_words  += fills_taken - fill_wait_taken;
        fill_run_cycles += fill_last_cycle - fill_wait_cycle;
      end
      fill_streak = 0;
      fill_waited = 1'b0;
    end
  endtask

  always @(posedge bench_mem_clk or posedge source_restart) begin
    logic [2:0] events;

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
      events = 3'b000;
      if (in_valid && in_ready) begin
        if (input_blocked())
          fail($sformatf("input beat %0d accepted while a reset behind the input port is asserted", source_index));
        events = track_word(in_data);
        if (source_stream == POST && source_index == 1 && reset_domain != "tx")
          check_recovery();
        beats_accepted++;

        // Once PULSE_BEATS more beats have been taken, a word that owes a
        // pulse has left the input FIFO and its pulse must have come.
        while (owed_checked < overflow_owed && beats_accepted - owed_beat[owed_checked] > PULSE_BEATS) begin
          if (overflow_count <= owed_checked)
            fail($sformatf("no stat_overflow pulse for dropped word, packet or frame %0d, %0d beats after it",
                           owed_checked + 1, PULSE_BEATS));
          owed_checked++;
        end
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
      track_fill(events[2], in_valid && in_ready);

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
    if (!tx_rst_n && $realtime - tx_fall_ns > 5.0 * tx_period)
      return 1'b1;
    if (tx_edges - output_release_edge <= 2)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit slice_blocked();
    if (transfer_blocked())
      return 1'b1;
    if (!core_rst_n && $realtime - core_fall_ns > 4.0 * core_period + 4.0 * tx_period)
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
        flush_check      = 1'b0;
        output_disturbed = 1'b0;
        stream_slice     = 0;
        timing_open      = 1'b1;
      end
      time_header(rise_fresh);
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
          zero_fill  = 1'b1;
          zero_slice = slices_seen - 1;
          zero_word  = word_in_slice;
          $display("bench: slice %0d completed with zero words from word %0d of %0d", slices_seen - 1, word_in_slice,
                   slice_budget);
        end else
          fail($sformatf("mismatch in slice %0d (number %0d) word %0d of %0d, output word %0d: expected 0x%08h, got 0x%08h",
                         slices_seen - 1, slice_number, word_in_slice, slice_budget, expect_index, expected, word));
      end
      expect_index++;
    end

    rise_fresh = 1'b0;
    word_in_slice++;
    words_left--;
    if (words_left == 0)
      inside_slice = 1'b0;
  endtask

  always @(posedge bench_tx_clk) begin
    tx_edges++;

    if (monitor_active) begin
      // header offer
      if (out_valid && !valid_before) begin
        rise_ns    = $realtime;
        rise_fresh = 1'b1;
      end
      valid_before = out_valid;

      // sink rule
      if (hold_pending && tx_rst_n && (!out_valid || out_data !== hold_data))
        fail($sformatf("out_data changed from 0x%08h while out_valid was high and out_ready low", hold_data));
      hold_pending = out_valid && !out_ready && tx_rst_n;
      hold_data    = out_data;

      // After a core_clk reset only the slice already started may be
      // offered, until the first slice of the next frame.
      if (flush_check && out_valid && !inside_slice && (!core_rst_n || !out_data[31])) begin
        fail($sformatf("slice %0d: header 0x%08h offered after the core_clk reset, where closed slices that had not started must be flushed",
                       slices_seen, out_data));
        flush_check = 1'b0;
      end

      // transfer
      if (out_valid && !tx_rst_n && $realtime - tx_fall_ns > 5.0 * tx_period)
        fail("out_valid high while the tx_clk reset is asserted");
      if (out_valid && out_ready) begin
        if (transfer_blocked())
          fail("output word sent while the tx_clk reset is asserted");
        take_word(out_data);
      end else if (inside_slice && out_ready && !output_disturbed) begin
        fail($sformatf("slice %0d word %0d: out_valid low inside a slice while out_ready is high", slices_seen - 1,
                       word_in_slice));
      end

      // sink stop with words of the slice left
      if (stop_words_left > 0 && inside_slice && words_left == stop_words_left) begin
        output_stalled  = 1'b1;
        stop_words_left = 0;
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
  // Pass timing
  // ======================================================================

  // The rate controller's decisions are not visible at the ports, but each
  // pass takes a fixed number of core_clk cycles, so the time between two
  // slice closes is the sum of the passes between them. A header is timed
  // when out_valid rises with it, because the link then waited for the
  // close and not the close for the link. Its time follows the close by a
  // fixed delay, the staging words ahead of the header and up to one tx_clk
  // period of the closed-count crossing.
  function automatic bit full_rate();
    return valid_percent == 100 && !slice_pauses && !packet_pauses && !fill_gaps && ready_mode != READY_HELD;
  endfunction

  // At full input rate the DCT fills a bank in 1,024 cycles, so the
  // quantizer waits before a slice only when the slice ahead took less
  // than four full passes. A wait only adds cycles. Each fill word takes a
  // parser cycle from the samples, so cases with more than a few of them
  // in a slice are timed as a lower bound.
  function automatic bit slice_exact(input int stream, input int index);
    return full_rate() && index >= 1 && slice_cycles[stream][index - 1] >= FULL_SLICE;
  endfunction

  task automatic time_header(input bit clean);
    int  stream;
    int  index;
    int  expected;
    real measured;

    stream = expect_stream;
    index  = stream_slice;
    stream_slice++;
    if (!timing_open || index >= slice_total[stream])
      return;
    header_ns[index]    = rise_ns;
    header_clean[index] = clean;
    if (index == 0 || !clean || !header_clean[index - 1])
      return;

    measured = (header_ns[index] - header_ns[index - 1]) / core_period;
    expected = slice_cycles[stream][index] + slice_waiting[stream][index] - slice_waiting[stream][index - 1];
    if (slice_exact(stream, index)) begin
      timed_exact++;
      if (measured - real'(expected) > largest_offset)
        largest_offset = measured - real'(expected);
      if (real'(expected) - measured > largest_offset)
        largest_offset = real'(expected) - measured;
      if (measured < real'(expected) - SLICE_SLACK || measured > real'(expected) + SLICE_SLACK)
        fail($sformatf("slice %0d of %s closed %0.1f core_clk cycles after the one before, its passes take %0d",
                       index, stream == MAIN ? main_case : post_case, measured, expected));
    end else begin
      timed_lower++;
      if (measured < real'(expected) - SLICE_SLACK)
        fail($sformatf("slice %0d of %s closed %0.1f core_clk cycles after the one before, its passes take at least %0d",
                       index, stream == MAIN ? main_case : post_case, measured, expected));
    end
  endtask

  // stat_frame_done is on core_clk, so a frame is timed to the cycle.
  task automatic time_frame(input int frame);
    int first;
    int last;
    int expected;
    int measured;
    bit exact;

    first    = done_slice[frame - 1] + 1;
    last     = done_slice[frame];
    expected = slice_waiting[MAIN][last] - slice_waiting[MAIN][first - 1];
    exact    = 1'b1;
    for (int index = first; index <= last; index++) begin
      expected += slice_cycles[MAIN][index];
      exact &= slice_exact(MAIN, index);
    end
    measured = int'(done_cycle[frame] - done_cycle[frame - 1]);

    if (exact) begin
      frames_exact++;
      if (measured < expected - FRAME_SLACK || measured > expected + FRAME_SLACK)
        fail($sformatf("frame %0d of %s done %0d core_clk cycles after the one before, its passes take %0d", frame,
                       main_case, measured, expected));
    end else begin
      frames_lower++;
      if (measured < expected - FRAME_SLACK)
        fail($sformatf("frame %0d of %s done %0d core_clk cycles after the one before, its passes take at least %0d",
                       frame, main_case, measured, expected));
    end
  endtask

  // Without a domain reset every slice that can be timed exactly must have
  // been.
  task automatic check_timing();
    int exact_slices;
    exact_slices = 0;
    for (int index = 1; index < slice_total[MAIN]; index++)
      exact_slices += int'(slice_exact(MAIN, index));
    $display("bench: pass times of %0d slices matched exactly and %0d as a lower bound, of %0d frames exactly and %0d as a lower bound",
             timed_exact, timed_lower, frames_exact, frames_lower);
    $display("bench: largest offset of an exact slice time %0.1f core_clk cycles", largest_offset);
    if (reset_domain == "" && timed_exact != exact_slices)
      fail($sformatf("%0d slices of %s timed exactly, %0d expected", timed_exact, main_case, exact_slices));
  endtask

  // ======================================================================
  // Status
  // ======================================================================

  always @(posedge bench_core_clk) begin
    core_cycles++;
    if (!core_rst_n && $realtime - core_fall_ns > 5.0 * core_period && (stat_frame_done || stat_overflow))
      fail("a status output pulsed while the core_clk reset is asserted");
    if (counting) begin
      if (stat_frame_done) begin
        if (done_count < MAX_FRAMES)
          done_cycle[done_count] = core_cycles;
        if (frame_timing && done_count >= 1 && done_count < done_total && done_count < MAX_FRAMES)
          time_frame(done_count);
        done_count++;
      end
      // Every pulse follows a word, packet or frame that the stream syntax
      // drops. A fill word is none of them.
      if (stat_overflow) begin
        overflow_count++;
        if (overflow_count > overflow_owed)
          fail($sformatf("stat_overflow pulse %0d, with %0d words, packets or frames taken that owe a pulse and %0d fill words",
                         overflow_count, overflow_owed, fills_taken));
      end
    end
  end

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
    if (capture) begin
      // In scan mode the raw resets reach the domain flops with no
      // synchronizer, so all three are released together half a scan_clk
      // cycle before an edge. They are held for RESET_CYCLES edges first,
      // because the synchronizer and handshake flops have no reset and
      // settle only while clocked.
      repeat (RESET_CYCLES) @(posedge scan_clk);
      @(negedge scan_clk);
      mem_rst_n           = 1'b1;
      core_rst_n          = 1'b1;
      tx_rst_n            = 1'b1;
      input_release_edge  = mem_edges;
      slice_release_edge  = tx_edges;
      output_release_edge = tx_edges;
    end else begin
      @(negedge bench_mem_clk);
      mem_rst_n          = 1'b1;
      input_release_edge = mem_edges;
      @(negedge bench_core_clk);
      core_rst_n          = 1'b1;
      input_release_edge  = mem_edges;
      slice_release_edge  = tx_edges;
      @(negedge bench_tx_clk);
      tx_rst_n            = 1'b1;
      output_release_edge = tx_edges;
    end

    repeat (8) @(posedge bench_tx_clk);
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

  // The reset is aimed at the middle of the first full re-encode of the
  // second frame after its first slice. Passes run back to back from the
  // close of the first frame, which stat_frame_done marks a few cycles
  // after the next pass has begun, so the pass list places the re-encode
  // in core_clk cycles from that pulse. The position of the reset is then
  // judged from the observed close of the slice before the re-encode's,
  // so a timeline that differs from the pass list moves it.
  task automatic aim_reencode();
    int          frame;
    int          slice;
    int          in_frame;
    int          offset;
    int          target;
    int          target_slice;
    int          target_offset;
    int          ahead;
    int          first_end;
    int          needed;
    longint      anchor;
    longint      aim;
    real         closed;
    real         position;
    logic [31:0] word;

    frame    = 0;
    slice    = 0;
    in_frame = 0;
    offset   = 0;
    target   = -1;
    for (int index = 0; index < main_pass_count && target < 0; index++) begin
      word = main_passes[index];
      if (frame == 1 && in_frame >= 1 && word[17]) begin
        target        = index;
        target_slice  = slice;
        target_offset = offset;
      end
      if (frame == 1)
        offset += int'(word[15:0]);
      if (word[18]) begin
        slice++;
        in_frame++;
      end
      if (word[19]) begin
        frame++;
        in_frame = 0;
      end
    end
    if (target < 0 || done_total < 1) begin
      fail($sformatf("case %s has no full re-encode in its second frame after the first slice", main_case));
      finish_run();
    end

    // cycles of the re-encode's slice ahead of it
    first_end = done_slice[0];
    ahead      = target_offset;
    for (int index = first_end + 1; index < target_slice; index++)
      ahead -= slice_cycles[MAIN][index];

    while (done_count < 1)
      @(negedge bench_core_clk);
    anchor = done_cycle[0];
    aim    = anchor + longint'(target_offset + FULL_PASS / 2);
    $display("bench: pass %0d, a full re-encode at cycle %0d of slice %0d, starts %0d core_clk cycles after the first frame",
             target, ahead, target_slice, target_offset);

    while (stream_slice < target_slice && core_cycles < aim)
      @(posedge bench_tx_clk);

    // Hold the slice before the re-encode's own in flight.
    if (reset_domain != "mem") begin
      while (!(inside_slice && word_in_slice >= 2 && words_left >= 3) && core_cycles < aim)
        @(posedge bench_tx_clk);
      output_stalled = 1'b1;
      $display("bench: out_ready held low from %0.1f ns, slice word %0d", $realtime, word_in_slice);
    end

    while (core_cycles < aim)
      @(negedge bench_core_clk);

    // position from the observed close
    if (stream_slice < target_slice || !header_clean[target_slice - 1] || !header_clean[first_end]) begin
      fail("the slice before the re-encode's had not closed on time when the reset was due");
    end else begin
      closed   = real'(anchor) + (header_ns[target_slice - 1] - header_ns[first_end]) / core_period
                 - real'(slice_waiting[MAIN][target_slice - 1] - slice_waiting[MAIN][first_end]);
      position = real'(core_cycles) - closed - real'(ahead);
      $display("bench: reset due at cycle %0.1f of the re-encode", position);
      if (position < real'(AIM_GUARD) || position > real'(FULL_PASS - AIM_GUARD))
        fail($sformatf("the reset falls at cycle %0.1f of the re-encode, outside cycles %0d to %0d", position,
                       AIM_GUARD, FULL_PASS - AIM_GUARD));
    end

    needed = 0;
    for (int index = 1; index < target_slice; index++)
      needed += int'(slice_exact(MAIN, index));
    if (timed_exact < needed)
      fail($sformatf("%0d of the %0d slices before the re-encode were timed", timed_exact, needed));
  endtask

  // The frame closes whole in the output FIFO behind a stopped sink. The
  // sink then takes its first slice and stops again with words_waiting
  // words left in the output register and skid buffer. With one or two
  // left, the read side has already read the next slice's header.
  task automatic stall_slice();
    while (done_count < 1)
      @(posedge bench_tx_clk);
    repeat (16) @(posedge bench_tx_clk);
    stop_words_left = words_waiting;
    output_stalled  = 1'b0;

    while (!output_stalled)
      @(posedge bench_tx_clk);
    repeat (8) @(posedge bench_tx_clk);
    $display("bench: out_ready held low from %0.1f ns, %0d words of slice %0d left", $realtime, words_left,
             slices_seen - 1);
    if (slices_seen != 1 || !inside_slice || words_left != words_waiting)
      fail($sformatf("the sink stopped in slice %0d with %0d words left, not in slice 0 with %0d", slices_seen - 1,
                     words_left, words_waiting));
  endtask

  // The frame closes whole behind a stopped sink, as in stall_slice, and
  // the sink then takes slice 0 at full rate. With sweep_stop it stops with
  // the last word of slice 0 in the output register. At full rate slice 1's
  // header is read at the edge before the one that takes that last word,
  // and core_rst_n is placed so that the read side first acts on the flush
  // sweep_offset edges after that read.
  task automatic sweep_slice();
    real read_ns;
    real assert_ns;

    while (done_count < 1)
      @(posedge bench_tx_clk);
    repeat (16) @(posedge bench_tx_clk);
    stop_words_left = sweep_stop ? 1 : 0;
    output_stalled  = 1'b0;

    while (slices_seen == 0)
      @(negedge bench_tx_clk);
    read_ns = $realtime - tx_period / 2.0 + real'(slice_budget - 2) * tx_period;

    // In simulation a synchronizer passes a change in two edges, so the
    // request rises at the third core_clk edge after the assertion, and
    // the read side acts on the flush at the fourth tx_clk edge after
    // that. The assertion lies midway in the span that gives the same edge
    // for every core_clk phase.
    assert_ns = read_ns + real'(sweep_offset) * tx_period - 3.5 * tx_period - 2.5 * core_period;
    #(assert_ns - $realtime);
  endtask

  task automatic domain_reset();
    if (reencode_reset) begin
      aim_reencode();
    end else if (sweep_offset >= 0) begin
      sweep_slice();
    end else if (words_waiting > 0) begin
      stall_slice();
    end else begin
      forever begin
        @(posedge bench_tx_clk);
        if (reset_due())
          break;
      end

      // Stall the sink first, so that closed slices wait in the output
      // FIFO when the reset flushes it. None of them may be sent afterwards.
      if (reset_domain != "mem") begin
        output_stalled = 1'b1;
        $display("bench: out_ready held low from %0.1f ns, slice word %0d", $realtime, word_in_slice);
        #(6.0 * 263.0 * core_period);
      end
    end
    #0.37;
    timing_open  = 1'b0;
    frame_timing = 1'b0;

    done_at_reset     = done_count;
    overflow_at_reset = overflow_count;
    $display("bench: %s reset asserted at %0.1f ns, frame sample %0d of %0d, slice word %0d", reset_domain, $realtime,
             frame_samples, frame_total, word_in_slice);

    // A mem_clk or core_clk reset flushes the words in flight without their
    // pulses, and a mem_clk flush reports the frame that it cuts.
    if (reset_domain == "mem")
      owe_pulse();
    if (reset_domain != "tx")
      owed_checked = overflow_owed;

    if (reset_domain == "mem") begin
      mem_rst_n   = 1'b0;
      mem_fall_ns = $realtime;
      repeat (RESET_CYCLES) @(posedge bench_mem_clk);
      @(negedge bench_mem_clk);
      mem_rst_n          = 1'b1;
      input_release_edge = mem_edges;
      source_restart     = 1'b1;
      watch_first        = 1'b1;
    end else if (reset_domain == "core") begin
      core_rst_n       = 1'b0;
      core_fall_ns     = $realtime;
      output_disturbed = 1'b1;
      flush_check      = words_waiting > 0 || sweep_stop;
      if (inside_slice)
        zero_fill_allowed = 1'b1;

      // The stalled sink resumes 368 ns into the reset, well after the
      // tx_clk side has seen it. The reset lasts 1.6 us, so a slice sent in
      // error would start inside it and end after the release.
      if (words_waiting > 0 || sweep_offset >= 0) begin
        #(RESUME_NS);
        output_stalled = 1'b0;
        #(CORE_HOLD_NS - RESUME_NS);
      end else begin
        repeat (8) @(posedge bench_tx_clk);
        output_stalled = 1'b0;
        repeat (RESET_CYCLES) @(posedge bench_core_clk);
      end
      @(negedge bench_mem_clk);
      core_rst_n          = 1'b1;
      input_release_edge  = mem_edges;
      slice_release_edge  = tx_edges;
      source_restart      = 1'b1;
      await_first         = 1'b1;
    end else begin
      tx_rst_n         = 1'b0;
      tx_fall_ns       = $realtime;
      output_disturbed = 1'b1;
      repeat (8) @(posedge bench_tx_clk);
      output_stalled = 1'b0;
      repeat (RESET_CYCLES - 8) @(posedge bench_tx_clk);
      @(negedge bench_tx_clk);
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

    repeat (8) @(posedge bench_tx_clk);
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
    check_timing();
    if (done != want_done)
      fail($sformatf("%0d stat_frame_done pulses, expected %0d", done, want_done));
    if (overflow != want_overflow)
      fail($sformatf("%0d stat_overflow pulses, expected %0d", overflow, want_overflow));

    // fill words
    if (fills_taken > 0)
      $display("bench: %0d fill words taken, %0d refused behind an input FIFO of fill words", fills_taken,
               fill_refusals);
    if (fill_backlog) begin
      $display("bench: %0d fill words taken in %0d core_clk cycles behind an input FIFO of fill words",
               fill_run_words, fill_run_cycles);
      if (fill_run_words == 0)
        fail("no fill word waited behind an input FIFO that held fill words alone");
      else if (longint'(fill_run_words) > fill_run_cycles + FILL_SLACK
               || longint'(fill_run_words) < fill_run_cycles - FILL_SLACK)
        fail($sformatf("%0d fill words passed a full input FIFO in %0d core_clk cycles, not one a cycle",
                       fill_run_words, fill_run_cycles));
    end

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

  // The case is named from where the flush finds slice 1's header on its
  // read path: read, one cycle in flight, then the output register, or the
  // skid buffer behind a stopped sink. The name decides no expected outcome.
  // At full rate each word of slice 1 is read one edge after the word
  // before, so a slice 1 that is sent shows the flush edge at the ports as
  // its first zero word, which must equal sweep_offset.
  task automatic report_sweep();
    string sink;
    string place;
    string outcome;
    bit    offered;

    sink = "running";
    if (sweep_stop)
      sink = "stopped before slice 0's last word";

    if (sweep_offset == 0)
      place = "not yet read";
    else if (sweep_offset == 1)
      place = "in flight";
    else if (sweep_stop)
      place = "in the skid buffer";
    else
      place = "offered";

    offered = slices_seen - slice_total[POST] == 2;
    if (!offered)
      outcome = "slice 1 not offered";
    else if (zero_slice == 1)
      outcome = $sformatf("slice 1 completed with zero words from word %0d", zero_word);
    else
      outcome = "slice 1 sent whole";
    $display("bench: sweep offset %0d, sink %s: the flush began with slice 1's header %s, %s", sweep_offset, sink,
             place, outcome);

    sweep_runs++;
    if (sweep_offset == 1)
      sweep_flights++;

    // flush edge at the ports
    if (!sweep_stop) begin
      if (offered && zero_slice == 1 && zero_word == sweep_offset)
        sweep_confirmed++;
      else if (offered || sweep_offset >= 2)
        fail($sformatf("sweep offset %0d: %s, so the flush did not begin at the placed edge and the cases are not known",
                       sweep_offset, outcome));
    end
  endtask

  // A sweep that never reaches the header in flight checks nothing new. A
  // single offset may be run alone to study it.
  task automatic check_sweep();
    $display("bench: %0d sweep offsets, %0d with the header in flight, %0d with the flush edge shown at the ports",
             sweep_runs, sweep_flights, sweep_confirmed);
    if (sweep_confirmed == 0)
      fail("no sweep offset showed its flush edge at the ports");
    if (sweep_flights == 0)
      fail("no sweep offset began the flush with a slice header in flight");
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
    forever begin
      #(5000.0);
      if (finishing)
        break;
      if ($realtime - last_progress > STALL_NS) begin
        fail($sformatf("watchdog: no beat accepted and no word sent for %0.0f us (slice %0d word %0d, input word %0d)",
                       STALL_NS / 1000.0, slices_seen, word_in_slice, source_index));
        finish_run();
      end
      if ($realtime > scenario_limit) begin
        fail($sformatf("watchdog: %s still open at %0.0f us", scenario, scenario_limit / 1000.0));
        finish_run();
      end
    end
  end

  // ======================================================================
  // Scenarios
  // ======================================================================

  // A run plays one or more scenarios, each from a reset of all three
  // domains, because the staging backlog carries over between frames and
  // every case starts from core_rst_n.
  task automatic plan_run(input string name);
    case (name)
      "config":      plan = '{"config_midframe", "min_budget", "bad_packet"};
      "backlog":     plan = '{"dense_backlog", "reencode_backlog", "long_codes"};
      "reencode":    plan = '{"reencode_fit", "reencode_miss"};
      "credit":      plan = '{"credit", "credit_out"};
      "reset_mem":   plan = '{"reset_mem", "reset_mem_reencode"};
      "reset_tx":    plan = '{"reset_tx", "reset_tx_reencode"};
      "reset_core":  plan = '{"reset_core", "reset_core_reencode", "reset_stall_1", "reset_stall_2", "reset_stall_3",
                             "reset_sweep_stop_0", "reset_sweep_stop_1", "reset_sweep_stop_2", "reset_sweep_run_1",
                             "reset_sweep_run_2"};
      "reset_stall": plan = '{"reset_stall_1", "reset_stall_2", "reset_stall_3"};
      "reset_sweep": plan = '{"reset_sweep_stop_0", "reset_sweep_stop_1", "reset_sweep_stop_2", "reset_sweep_run_1",
                             "reset_sweep_run_2"};
      "fill":        plan = '{"fill_words", "fill_full"};
      "fill_reset":  plan = '{"reset_mem_fill", "reset_tx_fill", "reset_core_fill"};
      default:       plan = '{name};
    endcase
  endtask

  task automatic set_scenario(input string name);
    scenario       = name;
    main_case      = name;
    post_case      = "reset_post";
    reset_domain   = "";
    reencode_reset = 1'b0;
    measure        = 1'b0;
    valid_percent  = 100;
    ready_mode     = READY_HIGH;
    ready_percent  = 100;
    frame_pauses   = 1'b0;
    packet_pauses  = 1'b0;
    slice_pauses   = 1'b0;
    fill_gaps      = 1'b0;
    fill_backlog   = 1'b0;
    words_waiting  = 0;
    sweep_offset   = -1;
    sweep_stop     = 1'b0;

    case (name)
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
        reset_domain = name.substr(6, name.len() - 1);
      end
      "reset_mem_reencode", "reset_tx_reencode", "reset_core_reencode": begin
        main_case      = name == "reset_mem_reencode" ? "reencode_fit" : "reencode_miss";
        reset_domain   = name.substr(6, name.len() - 10);
        reencode_reset = 1'b1;
      end
      "random": begin
        main_case     = "workload";
        valid_percent = 60;
        ready_mode    = READY_RANDOM;
        ready_percent = 55;
      end
      "capture":          main_case = "reencode_backlog";
      "fill_words":       fill_gaps = 1'b1;
      "fill_full": begin
        fill_gaps    = 1'b1;
        fill_backlog = 1'b1;
      end
      "reset_mem_fill", "reset_tx_fill", "reset_core_fill": begin
        main_case    = "workload";
        post_case    = "fill_post";
        reset_domain = name.substr(6, name.len() - 6);
      end
      "reset_stall_1", "reset_stall_2", "reset_stall_3": begin
        main_case     = "reencode_backlog";
        reset_domain  = "core";
        words_waiting = name.substr(12, 12).atoi();
      end
      "reset_sweep_stop_0", "reset_sweep_stop_1", "reset_sweep_stop_2", "reset_sweep_run_1", "reset_sweep_run_2": begin
        main_case    = "reencode_backlog";
        reset_domain = "core";
        sweep_stop   = name.substr(12, 15) == "stop";
        sweep_offset = name.substr(name.len() - 1, name.len() - 1).atoi();
      end
      default: begin
        fail($sformatf("unknown test %s", name));
        finish_run();
      end
    endcase
  endtask

  // Scenario 0 keeps the random streams of a single run with the same seed.
  task automatic start_scenario(input int number);
    source_random = 32'h9e37_79b9 ^ seed ^ (number << 20);
    sink_random   = 32'h7f4a_7c15 ^ (seed * 31 + 7) ^ (number << 20);
    void'(next_random(source_random, 2));
    void'(next_random(sink_random, 2));

    // source
    source_stream      = MAIN;
    source_index       = 1;
    source_pause       = 0;
    source_held        = 1'b0;
    packet_left        = 0;
    pending_width      = 120;
    pending_height     = 68;
    frame_open         = 1'b0;
    frame_samples      = 0;
    frame_total        = 0;
    frame_mb           = 0;
    frames_started     = 0;
    frames_ended       = 0;

    // overflow bound and fill words
    overflow_owed      = 0;
    owed_checked       = 0;
    owed_beat.delete();
    fills_taken        = 0;
    fill_streak        = 0;
    fill_waited        = 1'b0;
    fill_refusals      = 0;
    fill_run_words     = 0;
    fill_run_cycles    = 0;

    // sink
    ready_release_set  = 1'b0;
    output_stalled     = words_waiting > 0 || sweep_offset >= 0;
    stop_words_left    = 0;
    flush_check        = 1'b0;
    inside_slice       = 1'b0;
    words_left         = 0;
    word_in_slice      = 0;
    slices_seen        = 0;
    first_headers      = 0;
    expect_stream      = MAIN;
    expect_index       = 1;
    await_first        = 1'b0;
    watch_first        = 1'b0;
    zero_fill_allowed  = 1'b0;
    zero_fill          = 1'b0;
    zero_slice         = -1;
    zero_word          = 0;
    output_disturbed   = 1'b0;
    hold_pending       = 1'b0;

    // resets and status
    reset_released     = 1'b0;
    done_at_reset      = 0;
    overflow_at_reset  = 0;
    counting           = 1'b0;
    done_count         = 0;
    overflow_count     = 0;

    // pass timing
    timing_open        = 1'b1;
    frame_timing       = 1'b1;
    valid_before       = 1'b0;
    rise_fresh         = 1'b0;
    stream_slice       = 0;
    timed_exact        = 0;
    timed_lower        = 0;
    frames_exact       = 0;
    frames_lower       = 0;
    largest_offset     = 0.0;

    last_progress  = $realtime;
    scenario_limit = $realtime + 200000.0 + 40.0 * real'(main_in_count + post_in_count)
                     + 60.0 * real'(main_out_count + post_out_count);
  endtask

  // The block is left idle, with the sink stopped, before the next reset.
  task automatic end_scenario();
    source_active  = 1'b0;
    monitor_active = 1'b0;
    repeat (4) @(posedge bench_tx_clk);
    repeat (4) @(posedge bench_mem_clk);
  endtask

  // ======================================================================
  // Main sequence
  // ======================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();

    // capture mode
    if (test_name == "capture") begin
      capture     = 1'b1;
      scan_mode   = 1'b1;
      core_period = SCAN_PERIOD;
      mem_period  = SCAN_PERIOD;
      tx_period   = SCAN_PERIOD;
      $display("bench: scan_mode high, scan_en low, every domain on scan_clk at %0.1f ns", SCAN_PERIOD);
    end

    plan_run(test_name);
    $display("bench: test %s, seed %0d, core_clk period %0.3f ns, %0d scenarios", test_name, seed, core_period,
             plan.size());

    foreach (plan[number]) begin
      set_scenario(plan[number]);
      $display("bench: scenario %s at %0.1f ns", scenario, $realtime);
      load_case(MAIN, main_case);
      if (reset_domain != "")
        load_case(POST, post_case);
      if (errors != 0)
        finish_run();
      start_scenario(number);

      power_on_reset();
      if (reset_domain != "")
        domain_reset();

      while (!run_complete())
        @(posedge bench_tx_clk);
      $display("bench: last expected word at %0.1f ns", $realtime);
      #(DRAIN_NS);
      check_status();
      if (sweep_offset >= 0)
        report_sweep();
      end_scenario();
    end
    if (sweep_runs > 1)
      check_sweep();
    finish_run();
  end

endmodule
