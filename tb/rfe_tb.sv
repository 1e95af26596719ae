// ---------------------------------------------------------------------------
// rfe_tb.sv  Self-checking top-level testbench
// ---------------------------------------------------------------------------

module rfe_tb;

  import rfe_pkg::*;

  // =========================================================================
  // Sizes and register map
  // =========================================================================

  localparam int FRAME_SAMPLES = CHIRPS * SAMPLES;
  localparam int FRAME_WORDS   = SAMPLES * 16 * TRANSMITTERS;
  localparam int WORD_W        = 280;
  localparam int READOUT_LIMIT = 17000;
  localparam int PRINT_LIMIT   = 30;

  localparam real RING_PERIOD_NS = 10.0;

  // Ring traffic with no frame in flight runs with clk at 4.5 ns, the
  // longest period for which the handshake is specified, and lanes that
  // carry no samples run at their nominal 200 MHz. Every clock edge costs
  // about the same simulation time, busy or idle.
  localparam real SLOW_CLK_PERIOD_NS  = 4.5;
  localparam real IDLE_LANE_PERIOD_NS = 5.0;

  localparam logic [7:0] TOP_ID      = 8'h00;
  localparam logic [7:0] TOP_CONTROL = 8'h01;
  localparam logic [7:0] TOP_CODE    = 8'h02;
  localparam logic [7:0] TOP_EMPTY   = 8'h03;
  localparam logic [7:0] TOP_STATUS  = 8'h04;
  localparam logic [7:0] TOP_FRAMES  = 8'h05;
  localparam logic [7:0] TOP_WINDOW  = 8'h80;

  localparam logic [7:0] CH_ID       = 8'h00;
  localparam logic [7:0] CH_SHIFT    = 8'h01;
  localparam logic [7:0] CH_STATUS   = 8'h02;
  localparam logic [7:0] CH_SCRATCH  = 8'h03;

  localparam logic [21:0] TOP_ID_VALUE     = 22'h2f0e1;
  localparam logic [21:0] CHANNEL_ID_VALUE = 22'h2f0c1;
  localparam logic [21:0] CONTROL_RESET    = 22'h1;
  localparam logic [21:0] CODE_RESET       = 22'h2c688;
  localparam logic [21:0] EMPTY_RESET      = 22'h3e;
  localparam logic [21:0] SHIFT_RESET      = 22'h17;
  localparam logic [21:0] WINDOW_RESET     = 22'h8000;

  localparam logic [21:0] CONTROL_MASK     = 22'h1;
  localparam logic [21:0] CODE_MASK        = 22'h3ffff;
  localparam logic [21:0] EMPTY_MASK       = 22'h3f;
  localparam logic [21:0] SHIFT_MASK       = 22'hff;
  localparam logic [21:0] WINDOW_MASK      = 22'hffff;

  // STATUS bits of the top node
  localparam int FRAME_DROP      = 0;
  localparam int MARKER_TIMEOUT  = 1;
  localparam int MARKER_ERROR    = 2;
  localparam int LANE_A_OVERFLOW = 3;
  localparam int LANE_B_OVERFLOW = 4;
  localparam int CAPTURE_ABORT   = 5;
  localparam int CODE_AMBIGUOUS  = 6;

  // Lane driver modes
  localparam int PHY_IDLE   = 0;
  localparam int PHY_JUNK   = 1;
  localparam int PHY_STREAM = 2;

  // Sample of each chirp before which a gap inside the chirp is placed
  localparam int GAP_POSITION = 50;

  typedef logic [8:0][31:0] ring_chain_t;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic                      clk;
  logic                      rst_n;
  logic                      ring_clk;
  logic                      ring_rst_n;
  logic                      ring_shift;
  logic                      ring_update;
  logic                      ring_in;
  logic                      ring_out;
  logic                      scan_en;
  logic [TOP_SCAN_PORTS-1:0] scan_in;
  logic [TOP_SCAN_PORTS-1:0] scan_out;
  logic                      lane_a_clk;
  logic                      lane_a_rst_n;
  logic [127:0]              lane_a_data;
  logic [3:0]                lane_a_valid;
  logic [3:0]                lane_a_chirp;
  logic [3:0]                lane_a_frame;
  logic                      lane_b_clk;
  logic                      lane_b_rst_n;
  logic [127:0]              lane_b_data;
  logic [3:0]                lane_b_valid;
  logic [3:0]                lane_b_chirp;
  logic [3:0]                lane_b_frame;
  logic [255:0]              out_data;
  logic [6:0]                out_range;
  logic [6:0]                out_doppler;
  logic [2:0]                out_tx;
  logic                      out_last;
  logic                      out_valid;
  logic                      out_ready;

  rfe_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lane_a_clk   (lane_a_clk),
    .lane_a_rst_n (lane_a_rst_n),
    .lane_a_data  (lane_a_data),
    .lane_a_valid (lane_a_valid),
    .lane_a_chirp (lane_a_chirp),
    .lane_a_frame (lane_a_frame),
    .lane_b_clk   (lane_b_clk),
    .lane_b_rst_n (lane_b_rst_n),
    .lane_b_data  (lane_b_data),
    .lane_b_valid (lane_b_valid),
    .lane_b_chirp (lane_b_chirp),
    .lane_b_frame (lane_b_frame),
    .out_data     (out_data),
    .out_range    (out_range),
    .out_doppler  (out_doppler),
    .out_tx       (out_tx),
    .out_last     (out_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready)
  );

  // =========================================================================
  // Test case data
  // =========================================================================

  logic [255:0]      stimulus     [FRAME_SAMPLES];
  logic [WORD_W-1:0] expected     [FRAME_WORDS];
  logic [23:0]       config_words [3 + SAMPLES];
  logic [16:0]       status_words [1];

  string test_name;
  int    errors;

  // Lane c carries channel (c + lane_rotation) mod 8 of the case. The band
  // decision sums all channels, so every rotation keeps the case exact.
  int    lane_rotation;

  function automatic int case_channel(input int lane);
    return (lane + lane_rotation) % CHANNELS;
  endfunction

  function automatic logic [31:0] case_sample(input int sample, input int lane);
    return stimulus[sample][32*case_channel(lane) +: 32];
  endfunction

  function automatic logic [WORD_W-1:0] expected_word(input int index);
    logic [WORD_W-1:0] word;

    word = expected[index];
    for (int c = 0; c < CHANNELS; c++)
      word[32*c +: 32] = expected[index][32*case_channel(c) +: 32];
    return word;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("%t  ERROR %s", $realtime, message);
  endtask

  task automatic load_case(input string name);
    string path;

    path = {"tests/cases/", name, "/"};
    stimulus[FRAME_SAMPLES-1] = '1;
    expected[FRAME_WORDS-1]   = '1;
    config_words[2 + SAMPLES] = '1;
    status_words[0]           = '1;
    $readmemh({path, "stimulus.hex"}, stimulus);
    $readmemh({path, "expected.hex"}, expected);
    $readmemh({path, "config.hex"}, config_words);
    $readmemh({path, "status.hex"}, status_words);

    // The preset values are not legal case data, so they show a short file
    if (stimulus[FRAME_SAMPLES-1] === '1 || expected[FRAME_WORDS-1][WORD_W-1 -: 6] !== 6'd0
        || config_words[2 + SAMPLES][23:16] !== 8'd0 || status_words[0] === '1)
      fail({"case files incomplete in ", path});
  endtask

  function automatic logic [21:0] case_code();
    return config_words[0][21:0] & CODE_MASK;
  endfunction

  function automatic logic [21:0] case_empty();
    return config_words[1][21:0] & EMPTY_MASK;
  endfunction

  function automatic logic [21:0] case_shift();
    return config_words[2][21:0] & SHIFT_MASK;
  endfunction

  function automatic logic [21:0] case_window(input int index);
    return config_words[3 + index][21:0] & WINDOW_MASK;
  endfunction

  function automatic logic [21:0] case_top_status();
    return {15'd0, status_words[0][16], 6'd0};
  endfunction

  function automatic logic [21:0] case_channel_status(input int channel);
    return {20'd0, status_words[0][2*case_channel(channel) +: 2]};
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  real clk_period_ns;
  real base_period_ns;
  real lane_period_ns;
  real stream_period_ns;
  real lane_a_phase_ns;
  real lane_b_phase_ns;
  real ring_phase_ns;
  longint clk_cycles;

  // Each PHY takes up a new period at its own rising edge. The phase
  // between the two PHYs, modulo the stream period, then survives a change
  // to the idle period and back.
  task automatic run_lane_clock(input int phy, input real phase_ns);
    real period_ns;

    #(phase_ns * 1ns);
    forever begin
      period_ns = lane_period_ns;
      if (phy == 0) lane_a_clk = 1'b1;
      else          lane_b_clk = 1'b1;
      #(period_ns / 2.0 * 1ns);
      if (phy == 0) lane_a_clk = 1'b0;
      else          lane_b_clk = 1'b0;
      #(period_ns / 2.0 * 1ns);
    end
  endtask

  task automatic start_clocks();
    fork
      forever #(clk_period_ns / 2.0 * 1ns) clk = ~clk;
      run_lane_clock(0, lane_a_phase_ns);
      run_lane_clock(1, lane_b_phase_ns);
      begin
        #(ring_phase_ns * 1ns);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0 * 1ns);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0 * 1ns);
        end
      end
    join_none
  endtask

  task automatic wait_lane_posedge(input int phy);
    if (phy == 0) @(posedge lane_a_clk);
    else          @(posedge lane_b_clk);
  endtask

  task automatic wait_lane_negedge(input int phy);
    if (phy == 0) @(negedge lane_a_clk);
    else          @(negedge lane_b_clk);
  endtask

  // A new period starts after a falling edge, so no pulse is cut short
  task automatic set_clk_period(input real period_ns);
    @(negedge clk);
    clk_period_ns = period_ns;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // =========================================================================
  // Capture lanes
  // =========================================================================

  int     phy_mode        [2];
  int     phy_edge        [2];
  int     stream_chirps;
  int     lane_skew       [CHANNELS];
  int     bad_marker_lane;
  int     bad_marker_sample;
  int     gap_inside;
  int     gap_after;
  int     lead_chirps;
  int     lost_chirps;
  int     stall_lane;
  int     stall_edge;
  int     stall_edges;
  bit     final_sample    [2];
  longint last_sample_cycle [2];

  task automatic set_phy(input int phy, input logic [127:0] data, input logic [3:0] valid,
                         input logic [3:0] chirp_marker, input logic [3:0] frame_marker);
    if (phy == 0) begin
      lane_a_data  = data;
      lane_a_valid = valid;
      lane_a_chirp = chirp_marker;
      lane_a_frame = frame_marker;
    end else begin
      lane_b_data  = data;
      lane_b_valid = valid;
      lane_b_chirp = chirp_marker;
      lane_b_frame = frame_marker;
    end
  endtask

  // Chirp period in lane edges, with an optional gap inside each chirp and
  // one after it
  function automatic int chirp_edges();
    return SAMPLES + gap_inside + gap_after;
  endfunction

  function automatic int phy_last_edge(input int phy);
    int longest;

    longest = 0;
    for (int l = 0; l < 4; l++) begin
      if (lane_skew[4*phy + l] > longest)
        longest = lane_skew[4*phy + l];
      if (4*phy + l == stall_lane && lane_skew[4*phy + l] + stall_edges > longest)
        longest = lane_skew[4*phy + l] + stall_edges;
    end
    return (lead_chirps + stream_chirps) * chirp_edges() - gap_after - 1 + longest;
  endfunction

  // Sample index at a lane edge counted from the frame marker, or
  // FRAME_SAMPLES for a gap. Lead-in chirps come before the frame marker,
  // and the last lost_chirps of them form a short frame of their own.
  function automatic int sample_at(input int lane_edge);
    int chirp;
    int position;

    if (lane_edge < 0)
      return FRAME_SAMPLES;
    chirp    = lane_edge / chirp_edges() - lead_chirps;
    position = lane_edge % chirp_edges();
    if (chirp >= stream_chirps)
      return FRAME_SAMPLES;
    if (position >= GAP_POSITION && position < GAP_POSITION + gap_inside)
      return FRAME_SAMPLES;
    if (position >= GAP_POSITION + gap_inside)
      position -= gap_inside;
    if (position >= SAMPLES)
      return FRAME_SAMPLES;
    return chirp * SAMPLES + position;
  endfunction

  // One driver per PHY. Idle and reset lanes carry other samples with the
  // valid bit low, or with valid and both markers high in PHY_JUNK, which
  // the block must drop while the lane is in reset.
  task automatic run_phy(input int phy);
    logic [127:0] data;
    logic [3:0]   valid;
    logic [3:0]   chirp_marker;
    logic [3:0]   frame_marker;
    int           junk_index;
    int           lane;
    int           lane_edge;
    int           sample;

    junk_index = 4099 * (phy + 1);
    forever begin
      wait_lane_negedge(phy);
      junk_index = (junk_index + 7919) % FRAME_SAMPLES;

      // Stream
      if (phy_mode[phy] == PHY_STREAM) begin
        for (int l = 0; l < 4; l++) begin
          lane      = 4*phy + l;
          lane_edge = phy_edge[phy] - lane_skew[lane];
          if (lane == stall_lane && lane_edge >= stall_edge)
            lane_edge = lane_edge < stall_edge + stall_edges ? -1 : lane_edge - stall_edges;
          sample = sample_at(lane_edge);
          if (sample < FRAME_SAMPLES) begin
            // Lead-in chirps repeat the last chirps of the case
            data[32*l +: 32] = case_sample(sample < 0 ? sample + FRAME_SAMPLES : sample, lane);
            valid[l]         = 1'b1;
            chirp_marker[l]  = (sample + FRAME_SAMPLES) % SAMPLES == 0;
            frame_marker[l]  = sample == 0 || (lost_chirps > 0 && sample == -lost_chirps * SAMPLES);
            if (lane == bad_marker_lane && sample == bad_marker_sample)
              chirp_marker[l] = !chirp_marker[l];
          end else begin
            data[32*l +: 32] = stimulus[junk_index][32*lane +: 32];
            valid[l]         = 1'b0;
            chirp_marker[l]  = junk_index[l];
            frame_marker[l]  = junk_index[l+1];
          end
        end
        set_phy(phy, data, valid, chirp_marker, frame_marker);
        if (phy_edge[phy] == phy_last_edge(phy)) begin
          phy_mode[phy]     = PHY_IDLE;
          final_sample[phy] = 1'b1;
        end
        phy_edge[phy]++;

      // Junk with valid and markers high
      end else if (phy_mode[phy] == PHY_JUNK) begin
        set_phy(phy, stimulus[junk_index][128*phy +: 128], 4'hf, 4'hf, 4'hf);

      // Idle
      end else begin
        set_phy(phy, stimulus[junk_index][128*phy +: 128], 4'h0,
                junk_index[3:0], junk_index[4:1]);
      end
    end
  endtask

  always @(posedge lane_a_clk) begin
    if (final_sample[0]) begin
      last_sample_cycle[0] = clk_cycles;
      final_sample[0]      = 1'b0;
    end
  end

  always @(posedge lane_b_clk) begin
    if (final_sample[1]) begin
      last_sample_cycle[1] = clk_cycles;
      final_sample[1]      = 1'b0;
    end
  end

  // Both PHYs begin at their next falling edge, so the first sample is taken
  // at the rising edge after that
  task automatic start_stream(input int chirps);
    lane_period_ns = stream_period_ns;
    stream_chirps  = chirps;
    phy_edge[0]    = 0;
    phy_edge[1]    = 0;
    phy_mode[0]    = PHY_STREAM;
    phy_mode[1]    = PHY_STREAM;
  endtask

  task automatic start_phy_stream(input int phy, input int chirps);
    lane_period_ns = stream_period_ns;
    stream_chirps  = chirps;
    phy_edge[phy]  = 0;
    phy_mode[phy]  = PHY_STREAM;
  endtask

  task automatic wait_stream_done();
    while (phy_mode[0] == PHY_STREAM || phy_mode[1] == PHY_STREAM)
      #(lane_period_ns * 1ns);
    lane_period_ns = IDLE_LANE_PERIOD_NS;
  endtask

  // Returns just after the falling edge at which the PHY drives the given
  // stream edge, so an action here lands before that sample is taken
  task automatic wait_phy_edge(input int phy, input int lane_edge);
    while (phy_mode[phy] == PHY_STREAM && phy_edge[phy] <= lane_edge) begin
      wait_lane_negedge(phy);
      #0.1ns;
    end
  endtask

  task automatic wait_stream_sample(input int sample);
    while (phy_mode[0] == PHY_STREAM && phy_edge[0] < sample)
      #(lane_period_ns * 1ns);
  endtask

  task automatic set_skew(input int a0, input int a1, input int a2, input int a3,
                          input int b0, input int b1, input int b2, input int b3);
    lane_skew[0] = a0;
    lane_skew[1] = a1;
    lane_skew[2] = a2;
    lane_skew[3] = a3;
    lane_skew[4] = b0;
    lane_skew[5] = b1;
    lane_skew[6] = b2;
    lane_skew[7] = b3;
  endtask

  // =========================================================================
  // Output port
  // =========================================================================

  bit                monitor_on;
  int                reset_edges;
  int                word_index;
  int                frames_done;
  int                frames_allowed;
  longint            last_accept_cycle;
  logic              prev_valid;
  logic              prev_ready;
  logic [WORD_W-1:0] prev_word;

  // Back-pressure pattern
  bit                backpressure;
  logic [31:0]       lfsr;
  int                hold_cycles;
  int                words_to_hold;
  int                hold_step;
  bit                held_last;

  localparam int HOLD_TABLE_SIZE = 12;
  int hold_table [HOLD_TABLE_SIZE] = '{300, 137, 1029, 211, 263, 517, 389, 75, 700, 451, 2053, 163};

  function automatic logic [31:0] next_lfsr(input logic [31:0] value);
    logic [31:0] x;

    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic string describe_word(input logic [WORD_W-1:0] word);
    return $sformatf("range %0d doppler %0d tx %0d last %0d", word[262:256], word[269:263],
                     word[272:270], word[273]);
  endfunction

  task automatic choose_ready(output logic ready);
    if (!backpressure) begin
      ready = 1'b1;
      return;
    end
    lfsr = next_lfsr(lfsr);

    // Long hold at the last word, once
    if (out_valid && out_last && !held_last) begin
      held_last   = 1'b1;
      hold_cycles = 97;
    end

    // Long holds spread over the frame
    if (hold_cycles == 0 && words_to_hold == 0 && out_valid) begin
      hold_cycles   = hold_table[hold_step % HOLD_TABLE_SIZE] + int'(lfsr[4:0]);
      words_to_hold = 400 + int'(lfsr[17:8] % 10'd700);
      hold_step++;
    end

    if (hold_cycles > 0) begin
      hold_cycles--;
      ready = 1'b0;
    end else begin
      // Short stretches, ready high five cycles in eight on average
      ready = lfsr[31:29] < 3'd5;
    end
  endtask

  task automatic accept_word(input logic [WORD_W-1:0] word);
    if (word !== expected_word(word_index))
      fail($sformatf("word %0d: got %s data %h, expected %s data %h", word_index,
                     describe_word(word), word[255:0], describe_word(expected[word_index]),
                     expected_word(word_index)[255:0]));
    word_index++;
    if (word_index == FRAME_WORDS) begin
      word_index        = 0;
      frames_done++;
      last_accept_cycle = clk_cycles + 1;
    end
  endtask

  // The core reset reaches the east port at the third clk edge after rst_n
  // falls, so words may still move at the first two
  always @(posedge clk) begin
    clk_cycles++;
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;
  end

  // Outputs are sampled and out_ready is driven at the falling edge, so a
  // word moves at the next rising edge when both are high
  always @(negedge clk) begin
    logic [WORD_W-1:0] word;
    logic              ready;
    logic              in_reset;

    if (monitor_on) begin
      word     = {6'd0, out_last, out_tx, out_doppler, out_range, out_data};
      in_reset = reset_edges >= 3;

      // Reset and hold rules
      if (in_reset) begin
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid high %0d clk edges after rst_n fell", reset_edges));
      end else if (prev_valid && !prev_ready) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid dropped before its word moved: %s", describe_word(prev_word)));
        else if (word !== prev_word)
          fail($sformatf("word changed while held: %s became %s", describe_word(prev_word),
                         describe_word(word)));
      end

      // A run raises frames_allowed only once a frame has been sent whole,
      // so this also holds out_valid low from reset to the first frame
      choose_ready(ready);
      out_ready = ready;
      if (out_valid === 1'b1 && !in_reset) begin
        if (frames_done >= frames_allowed) begin
          if (!(prev_valid && !prev_ready))
            fail($sformatf("word offered with no frame due after %0d frames: %s", frames_done,
                           describe_word(word)));
        end else if (ready) begin
          accept_word(word);
          if (words_to_hold > 0)
            words_to_hold--;
        end
      end

      prev_valid = out_valid && !in_reset;
      prev_ready = ready;
      prev_word  = word;
    end
  end

  task automatic wait_frames(input int count, input int limit_cycles);
    longint start;

    start = clk_cycles;
    while (frames_done < count) begin
      wait_clk(64);
      if (clk_cycles - start > limit_cycles) begin
        fail($sformatf("read-out incomplete: %0d frames and %0d words after %0d cycles",
                       frames_done, word_index, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_words(input int count);
    while (word_index < count)
      wait_clk(16);
  endtask

  // =========================================================================
  // Configuration ring
  // =========================================================================

  function automatic logic [31:0] ring_read(input logic [7:0] address);
    return {2'b01, address, 22'd0};
  endfunction

  function automatic logic [31:0] ring_write(input logic [7:0] address, input logic [21:0] data);
    return {2'b11, address, data};
  endfunction

  function automatic ring_chain_t chain_of(input logic [31:0] top, input logic [31:0] channel);
    ring_chain_t chain;

    chain[0] = top;
    for (int c = 0; c < CHANNELS; c++)
      chain[c+1] = channel;
    return chain;
  endfunction

  // Chain contents shifted out by the last exchange. Only one process uses
  // the ring at a time.
  ring_chain_t responses;

  // Exchanges run in a process of their own, because a task is expanded at
  // every call, and the shift loop at each of about 70 calls made the bench
  // slow to build.
  ring_chain_t exchange_commands;
  bit          exchange_update;
  event        exchange_start;
  event        exchange_done;

  // Node 0 is the top, node c + 1 is u_channel c. ring_out shows bit 31 of
  // the last node, so the chain leaves and enters most significant bit first.
  always begin
    logic [287:0] bits_out;

    @(exchange_start);
    for (int i = 287; i >= 0; i--) begin
      @(negedge ring_clk);
      bits_out[i] = ring_out;
      ring_in     = exchange_commands[i / 32][i % 32];
      ring_shift  = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in    = 1'b0;
    if (exchange_update) begin
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
      repeat (7) @(negedge ring_clk);
    end
    responses = bits_out;
    -> exchange_done;
  end

  task automatic ring_exchange(input ring_chain_t commands, input bit update);
    exchange_commands = commands;
    exchange_update   = update;
    -> exchange_start;
    @(exchange_done);
  endtask

  // Commands go in with an update, the responses of the previous issue come out
  task automatic ring_issue(input ring_chain_t commands);
    ring_exchange(commands, 1'b1);
  endtask

  task automatic ring_collect();
    ring_exchange('0, 1'b0);
  endtask

  // Only the top node's 32 bits are shifted. The other nodes then hold
  // earlier responses, which have the write bit clear and execute as reads.
  task automatic ring_write_top(input logic [7:0] address, input logic [21:0] data);
    logic [31:0] command;

    command = ring_write(address, data);
    for (int i = 31; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in    = command[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (6) @(negedge ring_clk);
  endtask

  task automatic expect_node(input int node, input logic [7:0] address, input logic [21:0] value,
                             input string what);
    logic [31:0] wanted;

    wanted = {2'b01, address, value};
    if (responses[node] !== wanted)
      fail($sformatf("ring node %0d %s: response %h, expected %h", node, what,
                     responses[node], wanted));
  endtask

  task automatic expect_channels(input logic [7:0] address, input logic [21:0] value,
                                 input string what);
    for (int c = 0; c < CHANNELS; c++)
      expect_node(c + 1, address, value, what);
  endtask

  // Top STATUS after a frame, FRAMES, each partition's flags, then a W1C
  // clear of every flag. Flags other than the case's are given in extra.
  task automatic check_frame_status(input int frames, input logic [21:0] extra = 22'd0);
    set_clk_period(SLOW_CLK_PERIOD_NS);
    ring_issue(chain_of(ring_read(TOP_STATUS), ring_read(CH_STATUS)));
    ring_issue(chain_of(ring_read(TOP_FRAMES), ring_read(CH_SHIFT)));
    expect_node(0, TOP_STATUS, case_top_status() | extra, "STATUS");
    for (int c = 0; c < CHANNELS; c++)
      expect_node(c + 1, CH_STATUS, case_channel_status(c), "STATUS");

    ring_issue(chain_of(ring_write(TOP_STATUS, 22'h7f), ring_write(CH_STATUS, 22'h3)));
    expect_node(0, TOP_FRAMES, 22'(frames), "FRAMES");
    expect_channels(CH_SHIFT, case_shift(), "SHIFT");

    ring_collect();
    expect_node(0, TOP_STATUS, case_top_status(), "STATUS after clear");
    expect_channels(CH_STATUS, 22'd0, "STATUS after clear");
    set_clk_period(base_period_ns);
  endtask

  // Top STATUS flags under a mask, then a W1C clear
  task automatic check_flags(input logic [21:0] flags, input logic [21:0] mask);
    logic [21:0] wanted;

    wanted = (flags | case_top_status()) & mask;
    ring_issue(chain_of(ring_read(TOP_STATUS), 32'd0));
    ring_issue(chain_of(ring_write(TOP_STATUS, 22'h3f), 32'd0));
    if (responses[0][31:22] !== {2'b01, TOP_STATUS} || (responses[0][21:0] & mask) !== wanted)
      fail($sformatf("top STATUS response %h, expected %h under mask %h", responses[0], wanted, mask));
    ring_collect();
    expect_node(0, TOP_STATUS, case_top_status(), "STATUS after clear");
  endtask

  // The same with no frame in flight
  task automatic check_idle_flags(input logic [21:0] flags, input logic [21:0] mask);
    set_clk_period(SLOW_CLK_PERIOD_NS);
    check_flags(flags, mask);
    set_clk_period(base_period_ns);
  endtask

  // CODE, EMPTY and SHIFT of the case, then the WINDOW entries that differ
  task automatic write_case_config();
    int          written;
    bit          registers_differ;
    bit          window_differs;

    registers_differ = case_code() != CODE_RESET || case_empty() != EMPTY_RESET
                       || case_shift() != SHIFT_RESET;
    window_differs   = 1'b0;
    for (int i = 0; i < SAMPLES; i++)
      window_differs |= case_window(i) != WINDOW_RESET;
    if (!registers_differ && !window_differs)
      return;
    set_clk_period(SLOW_CLK_PERIOD_NS);

    if (registers_differ) begin
      ring_issue(chain_of(ring_write(TOP_CODE, case_code()), ring_write(CH_SHIFT, case_shift())));
      ring_issue(chain_of(ring_write(TOP_EMPTY, case_empty()), ring_read(CH_SHIFT)));
      expect_node(0, TOP_CODE, case_code(), "CODE write");
      expect_channels(CH_SHIFT, case_shift(), "SHIFT write");
      ring_collect();
      expect_node(0, TOP_EMPTY, case_empty(), "EMPTY write");
      expect_channels(CH_SHIFT, case_shift(), "SHIFT read");
    end

    written = 0;
    for (int i = 0; i < SAMPLES; i++) begin
      if (case_window(i) != WINDOW_RESET) begin
        ring_write_top(TOP_WINDOW + 8'(i), case_window(i));
        written++;
      end
    end

    if (written > 0) begin
      ring_issue(chain_of(ring_read(TOP_WINDOW), ring_read(CH_ID)));
      ring_issue(chain_of(ring_read(TOP_WINDOW + 8'd63), ring_read(CH_ID)));
      ring_issue(chain_of(ring_read(TOP_WINDOW + 8'd127), ring_read(CH_ID)));
      expect_node(0, TOP_WINDOW + 8'd63, case_window(63), "WINDOW[63]");
      ring_collect();
      expect_node(0, TOP_WINDOW + 8'd127, case_window(127), "WINDOW[127]");
      expect_channels(CH_ID, CHANNEL_ID_VALUE, "ID");
    end
    set_clk_period(base_period_ns);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic set_lane_reset(input int phy, input logic value);
    if (phy == 0) lane_a_rst_n = value;
    else          lane_b_rst_n = value;
  endtask

  task automatic pulse_lane_reset(input int phy, input real width_ns);
    phy_mode[phy] = PHY_JUNK;
    set_lane_reset(phy, 1'b0);
    #(width_ns * 1ns);
    set_lane_reset(phy, 1'b1);
  endtask

  task automatic power_on_reset();
    rst_n        = 1'b0;
    lane_a_rst_n = 1'b0;
    lane_b_rst_n = 1'b0;
    ring_rst_n   = 1'b0;
    #50ns;
    monitor_on   = 1'b1;
    #50.3ns;
    rst_n        = 1'b1;
    lane_a_rst_n = 1'b1;
    lane_b_rst_n = 1'b1;
    ring_rst_n   = 1'b1;
    #100ns;
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  localparam logic [21:0] ALL_FLAGS = 22'h3f;

  task automatic run_frame_case();
    write_case_config();
    start_stream(CHIRPS);
    wait_stream_done();
    frames_allowed = 1;
    wait_frames(1, 3 * READOUT_LIMIT);
  endtask

  // The frame carries two samples of skew at the worst phase of the PHY
  // clocks. The figure counts from the last sample of the latest lane.
  task automatic test_workload();
    longint last_sample;
    longint readout_cycles;

    set_skew(0, 1, 0, 0, 2, 2, 1, 2);
    run_frame_case();
    last_sample    = last_sample_cycle[0] > last_sample_cycle[1] ? last_sample_cycle[0]
                                                                 : last_sample_cycle[1];
    readout_cycles = last_accept_cycle - last_sample;
    $display("FIGURE readout_cycles %0d", readout_cycles);
    if (frames_done != 1 || readout_cycles > READOUT_LIMIT)
      fail($sformatf("read-out took %0d cycles, limit %0d", readout_cycles, READOUT_LIMIT));
    check_frame_status(1);
  endtask

  task automatic test_config_b();
    gap_inside = 1;
    gap_after  = 2;
    run_frame_case();
    check_frame_status(1);
  endtask

  task automatic test_ambiguous();
    if (case_top_status()[CODE_AMBIGUOUS] !== 1'b1)
      fail("the ambiguous case does not expect STATUS.code_ambiguous");
    gap_after = 3;
    write_case_config();
    start_stream(CHIRPS);
    wait_stream_done();
    frames_allowed = 1;

    // A frame that starts during the read-out is dropped whole, including
    // the chirps that arrive after the read-out has ended
    wait_words(9000);
    start_stream(24);
    wait_stream_done();
    if (frames_done != 1)
      fail("the frame was not read out before the dropped frame ended");
    check_frame_status(1, 22'd1 << FRAME_DROP);
  endtask

  task automatic test_reset_core();
    ring_chain_t scratch;

    // First frame, with SCRATCH written while it is captured
    write_case_config();
    start_stream(CHIRPS);
    for (int c = 0; c < CHANNELS; c++)
      scratch[c+1] = ring_write(CH_SCRATCH, 22'h155555 ^ (22'h1 << c));
    scratch[0] = ring_read(TOP_CONTROL);
    ring_issue(scratch);
    ring_collect();
    for (int c = 0; c < CHANNELS; c++)
      expect_node(c + 1, CH_SCRATCH, 22'h155555 ^ (22'h1 << c), "SCRATCH write");
    wait_stream_done();
    frames_allowed = 1;

    // Core reset in the middle of the Doppler pass. Words that move before
    // the reset reaches the east port still belong to the first frame.
    wait_words(1000);
    wait_clk(3);
    #0.2ns;
    rst_n       = 1'b0;
    phy_mode[0] = PHY_JUNK;
    phy_mode[1] = PHY_JUNK;
    wait_clk(4);
    word_index     = 0;
    frames_allowed = 0;
    #43.1ns;
    rst_n       = 1'b1;

    // Lane samples and a ring shift at the first accepted edges
    fork
      begin
        repeat (3) wait_lane_posedge(0);
        start_phy_stream(0, CHIRPS);
      end
      begin
        repeat (3) wait_lane_posedge(1);
        start_phy_stream(1, CHIRPS);
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_issue(chain_of(ring_read(TOP_ID), ring_read(CH_SCRATCH)));
        ring_collect();
        expect_node(0, TOP_ID, TOP_ID_VALUE, "ID after core reset");
        expect_channels(CH_SCRATCH, 22'd0, "SCRATCH after core reset");
      end
    join

    // The frame after the reset is read out under back-pressure
    backpressure = 1'b1;
    wait_stream_done();
    frames_allowed = 1;
    wait_frames(1, 3 * READOUT_LIMIT);
    check_frame_status(1);
  endtask

  // Lane A is reset in the middle of one capture and lane B in the middle
  // of the next. Both are reset again during the Doppler pass of the frame
  // that follows.
  task automatic test_reset_lane();
    logic [21:0] mask;
    int          abort_chirp [2] = '{10, 40};

    write_case_config();
    start_stream(CHIRPS);
    for (int phy = 0; phy < 2; phy++) begin
      wait_stream_sample((lead_chirps + abort_chirp[phy]) * SAMPLES + 45);
      wait_lane_negedge(phy);
      #0.1ns;
      phy_mode[1 - phy] = PHY_IDLE;
      pulse_lane_reset(phy, 28.0);

      // Samples from the first accepted edge on. Two chirps flush the
      // aborted capture, then a short frame and the full one follow.
      repeat (3) wait_lane_posedge(phy);
      lost_chirps = 3;
      lead_chirps = 2 + lost_chirps;
      start_stream(CHIRPS);

      // A second reset of the same PHY covers the short frame's first chirp
      // marker and ends 300 ns into that chirp, while the other PHY streams
      // on. Its chirp 0 markers are discarded, and chirp 1 aligns without a
      // frame marker, so no capture starts before the full frame.
      wait_phy_edge(phy, 2 * chirp_edges() - 12);
      set_lane_reset(phy, 1'b0);
      wait_phy_edge(phy, 2 * chirp_edges() + 120);
      set_lane_reset(phy, 1'b1);

      // The other PHY may time out or overflow on its held chirp 0 markers
      // at 400 MHz, so those flags are not judged here
      mask = ALL_FLAGS & ~(22'd1 << MARKER_TIMEOUT)
             & ~(22'd1 << (phy == 0 ? LANE_B_OVERFLOW : LANE_A_OVERFLOW));
      check_flags(22'd1 << CAPTURE_ABORT, mask);
    end
    wait_stream_done();
    frames_allowed = 1;
    lead_chirps    = 0;
    lost_chirps    = 0;

    // Lane resets during the Doppler pass, with junk until the first
    // accepted edge
    wait_words(3000);
    pulse_lane_reset(0, 31.0);
    repeat (3) wait_lane_posedge(0);
    phy_mode[0] = PHY_IDLE;
    wait_words(7000);
    pulse_lane_reset(1, 31.0);
    repeat (3) wait_lane_posedge(1);
    phy_mode[1] = PHY_IDLE;

    wait_frames(1, 3 * READOUT_LIMIT);
    check_frame_status(1);
  endtask

  task automatic test_reset_ring();
    ring_chain_t commands;

    // Configuration other than the reset values
    for (int c = 0; c < CHANNELS; c++)
      commands[c+1] = ring_write(CH_SCRATCH, 22'h2a0f0f + 22'(c * 4663));
    commands[0] = ring_write(TOP_CODE, 22'h1b3a5);
    ring_issue(commands);
    for (int c = 0; c < CHANNELS; c++)
      commands[c+1] = ring_write(CH_SHIFT, 22'h30 + 22'(c));
    commands[0] = ring_write(TOP_EMPTY, 22'h0d);
    ring_issue(commands);
    ring_issue(chain_of(ring_write(TOP_WINDOW + 8'd5, 22'h1234), ring_read(CH_ID)));
    ring_collect();
    expect_node(0, TOP_WINDOW + 8'd5, 22'h1234, "WINDOW[5] write");

    // Ring reset in the middle of a shift. Shifting goes on through the
    // third ring_clk edge after release, and none of it may be accepted.
    commands = chain_of(ring_write(TOP_CODE, 22'h0), ring_write(CH_SCRATCH, 22'h0));
    for (int i = 287; i >= 140; i--) begin
      @(negedge ring_clk);
      ring_in    = commands[i / 32][i % 32];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    #0.3ns;
    ring_rst_n = 1'b0;
    ring_in    = 1'b1;
    #53ns;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // The first access at the fourth edge finds the shift registers clear
    ring_issue(chain_of(ring_read(TOP_CODE), ring_read(CH_SCRATCH)));
    if (responses !== '0)
      fail($sformatf("ring not clear after ring reset: %h", responses));
    ring_issue(chain_of(ring_read(TOP_EMPTY), ring_read(CH_SHIFT)));
    expect_node(0, TOP_CODE, 22'h1b3a5, "CODE after ring reset");
    for (int c = 0; c < CHANNELS; c++)
      expect_node(c + 1, CH_SCRATCH, 22'h2a0f0f + 22'(c * 4663), "SCRATCH after ring reset");
    ring_issue(chain_of(ring_read(TOP_WINDOW + 8'd5), ring_read(CH_ID)));
    expect_node(0, TOP_EMPTY, 22'h0d, "EMPTY after ring reset");
    for (int c = 0; c < CHANNELS; c++)
      expect_node(c + 1, CH_SHIFT, 22'h30 + 22'(c), "SHIFT after ring reset");
    ring_collect();
    expect_node(0, TOP_WINDOW + 8'd5, 22'h1234, "WINDOW[5] after ring reset");
    expect_channels(CH_ID, CHANNEL_ID_VALUE, "ID after ring reset");
  endtask

  // Register data for the ring run: its own value for each node, and the
  // complement in the second phase
  function automatic logic [21:0] pattern(input int node, input int phase);
    logic [21:0] value;

    value = 22'h2c5a93 ^ 22'(node * 22'h05b2d1);
    return phase[0] ? ~value : value;
  endfunction

  function automatic logic [21:0] ambiguous_flag(input logic [21:0] empty);
    logic [2:0] distance;

    distance = empty[2:0] - empty[5:3];
    return {15'd0, distance == 3'd4, 6'd0};
  endfunction

  task automatic test_ring();
    ring_chain_t commands;
    logic [21:0] empty;
    int          window_index [4] = '{0, 42, 85, 127};

    // clk runs at 4.5 ns except while lanes stream. The clk half then needs
    // more than one ring_clk period to execute a command, so a node that
    // loads its response before the acknowledge returns stale data.

    // Reset values, and zero at unused addresses
    ring_issue(chain_of(ring_read(TOP_ID), ring_read(CH_ID)));
    ring_issue(chain_of(ring_read(TOP_CONTROL), ring_read(CH_SHIFT)));
    expect_node(0, TOP_ID, TOP_ID_VALUE, "ID");
    expect_channels(CH_ID, CHANNEL_ID_VALUE, "ID");
    ring_issue(chain_of(ring_read(TOP_CODE), ring_read(CH_STATUS)));
    expect_node(0, TOP_CONTROL, CONTROL_RESET, "CONTROL reset");
    expect_channels(CH_SHIFT, SHIFT_RESET, "SHIFT reset");
    ring_issue(chain_of(ring_read(TOP_EMPTY), ring_read(CH_SCRATCH)));
    expect_node(0, TOP_CODE, CODE_RESET, "CODE reset");
    expect_channels(CH_STATUS, 22'd0, "STATUS reset");
    ring_issue(chain_of(ring_read(TOP_STATUS), ring_read(8'h04)));
    expect_node(0, TOP_EMPTY, EMPTY_RESET, "EMPTY reset");
    expect_channels(CH_SCRATCH, 22'd0, "SCRATCH reset");
    ring_issue(chain_of(ring_read(TOP_FRAMES), ring_read(8'hff)));
    expect_node(0, TOP_STATUS, 22'd0, "STATUS reset");
    expect_channels(8'h04, 22'd0, "unused address");
    ring_issue(chain_of(ring_read(8'h06), ring_read(8'h80)));
    expect_node(0, TOP_FRAMES, 22'd0, "FRAMES reset");
    expect_channels(8'hff, 22'd0, "unused address");
    ring_issue(chain_of(ring_read(TOP_WINDOW), ring_read(8'h40)));
    expect_node(0, 8'h06, 22'd0, "unused address");
    expect_channels(8'h80, 22'd0, "unused address");
    ring_issue(chain_of(ring_read(TOP_WINDOW + 8'd127), ring_read(8'h7f)));
    expect_node(0, TOP_WINDOW, WINDOW_RESET, "WINDOW[0] reset");
    expect_channels(8'h40, 22'd0, "unused address");

    // Two complementary phases through every writable field. A write
    // response carries the register's value after the write.
    for (int phase = 0; phase < 2; phase++) begin
      for (int c = 0; c < CHANNELS; c++)
        commands[c+1] = ring_write(CH_SCRATCH, pattern(c + 1, phase));
      commands[0] = ring_write(TOP_CONTROL, pattern(0, phase));
      ring_issue(commands);
      if (phase == 0) begin
        expect_node(0, TOP_WINDOW + 8'd127, WINDOW_RESET, "WINDOW[127] reset");
        expect_channels(8'h7f, 22'd0, "unused address");
      end else begin
        expect_node(0, TOP_STATUS, ambiguous_flag(empty), "STATUS.code_ambiguous");
        for (int c = 0; c < CHANNELS; c++)
          expect_node(c + 1, CH_SHIFT, (pattern(c + 1, 0) >> 3) & SHIFT_MASK, "SHIFT read");
      end

      for (int c = 0; c < CHANNELS; c++)
        commands[c+1] = ring_write(CH_SHIFT, pattern(c + 1, phase) >> 3);
      commands[0] = ring_write(TOP_CODE, pattern(0, phase) >> 1);
      ring_issue(commands);
      expect_node(0, TOP_CONTROL, pattern(0, phase) & CONTROL_MASK, "CONTROL write");
      for (int c = 0; c < CHANNELS; c++)
        expect_node(c + 1, CH_SCRATCH, pattern(c + 1, phase), "SCRATCH write");

      empty = phase[0] ? ~22'h00001d : 22'h00001d;
      ring_issue(chain_of(ring_write(TOP_EMPTY, empty), ring_read(CH_SCRATCH)));
      expect_node(0, TOP_CODE, (pattern(0, phase) >> 1) & CODE_MASK, "CODE write");
      for (int c = 0; c < CHANNELS; c++)
        expect_node(c + 1, CH_SHIFT, (pattern(c + 1, phase) >> 3) & SHIFT_MASK, "SHIFT write");

      ring_issue(chain_of(ring_read(TOP_STATUS), ring_read(CH_SHIFT)));
      expect_node(0, TOP_EMPTY, empty & EMPTY_MASK, "EMPTY write");
      for (int c = 0; c < CHANNELS; c++)
        expect_node(c + 1, CH_SCRATCH, pattern(c + 1, phase), "SCRATCH read");
    end

    // Read-back, and writes to read-only and unused addresses
    ring_issue(chain_of(ring_read(TOP_CONTROL), ring_write(CH_ID, pattern(9, 0))));
    expect_node(0, TOP_STATUS, ambiguous_flag(empty), "STATUS.code_ambiguous");
    for (int c = 0; c < CHANNELS; c++)
      expect_node(c + 1, CH_SHIFT, (pattern(c + 1, 1) >> 3) & SHIFT_MASK, "SHIFT read");
    ring_issue(chain_of(ring_read(TOP_CODE), ring_write(8'h05, pattern(10, 0))));
    expect_node(0, TOP_CONTROL, pattern(0, 1) & CONTROL_MASK, "CONTROL read");
    expect_channels(CH_ID, CHANNEL_ID_VALUE, "ID after write");
    ring_issue(chain_of(ring_read(TOP_EMPTY), ring_write(CH_STATUS, 22'h3)));
    expect_node(0, TOP_CODE, (pattern(0, 1) >> 1) & CODE_MASK, "CODE read");
    expect_channels(8'h05, 22'd0, "unused address after write");
    ring_issue(chain_of(ring_write(TOP_ID, pattern(11, 0)), ring_read(CH_ID)));
    expect_node(0, TOP_EMPTY, empty & EMPTY_MASK, "EMPTY read");
    expect_channels(CH_STATUS, 22'd0, "STATUS after write");
    ring_issue(chain_of(ring_write(TOP_FRAMES, pattern(12, 0)), 32'd0));
    expect_node(0, TOP_ID, TOP_ID_VALUE, "ID after write");
    ring_issue(chain_of(ring_write(8'h07, pattern(13, 0)), 32'd0));
    expect_node(0, TOP_FRAMES, 22'd0, "FRAMES after write");

    // code_ambiguous follows EMPTY and is not cleared by a write of one
    ring_issue(chain_of(ring_write(TOP_EMPTY, 22'h29), 32'd0));
    expect_node(0, 8'h07, 22'd0, "unused address after write");
    ring_issue(chain_of(ring_write(TOP_STATUS, 22'h7f), 32'd0));
    ring_issue(chain_of(ring_write(TOP_EMPTY, 22'h12), 32'd0));
    expect_node(0, TOP_STATUS, 22'd1 << CODE_AMBIGUOUS, "STATUS.code_ambiguous after W1C");
    ring_issue(chain_of(ring_read(TOP_STATUS), 32'd0));
    ring_collect();
    expect_node(0, TOP_STATUS, 22'd0, "STATUS.code_ambiguous with e1 = e2");

    // WINDOW over the full field width, written with top-only shifts
    for (int i = 0; i < 4; i++)
      ring_write_top(TOP_WINDOW + 8'(window_index[i]), pattern(i, i));
    for (int i = 0; i < 4; i++) begin
      ring_issue(chain_of(ring_read(TOP_WINDOW + 8'(window_index[i])), 32'd0));
      if (i > 0)
        expect_node(0, TOP_WINDOW + 8'(window_index[i-1]), pattern(i - 1, i - 1) & WINDOW_MASK,
                    "WINDOW read");
    end
    ring_collect();
    expect_node(0, TOP_WINDOW + 8'(window_index[3]), pattern(3, 3) & WINDOW_MASK, "WINDOW read");

    // STATUS W1C. Chirp markers on lane A alone time out, and the first
    // timeout after reset is not flagged, so two chirps are sent.
    ring_issue(chain_of(ring_write(TOP_CONTROL, CONTROL_RESET), 32'd0));
    phy_mode[1] = PHY_IDLE;
    set_clk_period(base_period_ns);
    start_phy_stream(0, 2);
    wait_stream_done();
    wait_clk(200);
    set_clk_period(SLOW_CLK_PERIOD_NS);
    ring_issue(chain_of(ring_write(TOP_STATUS, ALL_FLAGS ^ (22'd1 << MARKER_TIMEOUT)), 32'd0));
    ring_issue(chain_of(ring_write(TOP_STATUS, 22'd1 << MARKER_TIMEOUT), 32'd0));
    expect_node(0, TOP_STATUS, 22'd1 << MARKER_TIMEOUT, "STATUS W1C of other flags");
    ring_collect();
    expect_node(0, TOP_STATUS, 22'd0, "STATUS W1C");

    // An update together with a shift is ignored
    commands = chain_of(ring_write(TOP_CODE, 22'h0a5a5), ring_write(CH_SCRATCH, 22'h3c3c3c));
    for (int i = 287; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in     = commands[i / 32][i % 32];
      ring_shift  = 1'b1;
      ring_update = i == 0;
    end
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_issue(chain_of(ring_read(TOP_CODE), ring_read(CH_SCRATCH)));
    if (responses !== commands)
      fail($sformatf("update with shift was executed: %h", responses));
    ring_collect();
    expect_node(0, TOP_CODE, (pattern(0, 1) >> 1) & CODE_MASK, "CODE after ignored update");
    for (int c = 0; c < CHANNELS; c++)
      expect_node(c + 1, CH_SCRATCH, pattern(c + 1, 1), "SCRATCH after ignored update");
  endtask

  task automatic test_skew();
    // Six samples at the worst phase: chirps time out and nothing comes out
    write_case_config();
    frames_allowed = 0;
    set_skew(0, 0, 0, 0, 6, 6, 6, 6);
    start_stream(4);
    wait_stream_done();
    wait_clk(300);
    check_idle_flags(22'd1 << MARKER_TIMEOUT, (22'd1 << MARKER_TIMEOUT) | (22'd1 << FRAME_DROP)
                     | (22'd1 << CAPTURE_ABORT));

    // Every lane then searches again from its next marker, and chirps at two
    // samples of skew pass without a flag. Captures are off, since these
    // chirps make no frame.
    set_clk_period(SLOW_CLK_PERIOD_NS);
    ring_issue(chain_of(ring_write(TOP_CONTROL, 22'd0), 32'd0));
    set_clk_period(base_period_ns);
    set_skew(0, 1, 0, 0, 2, 2, 1, 2);
    start_stream(4);
    wait_stream_done();
    wait_clk(300);
    check_idle_flags(22'd0, ALL_FLAGS);
  endtask

  // Coefficients of 0xffff at two sample positions double the samples of
  // chirp 5 of the workload case there, which exceed half scale in some
  // channels only. Any other coefficient of the run is 0x8000, which never
  // saturates.
  localparam int BOOSTED_FIRST  = 3;
  localparam int BOOSTED_SECOND = 39;

  function automatic bit window_saturates(input int lane, input int samples);
    logic signed [15:0] part;
    longint             value;

    for (int n = 0; n < samples; n++) begin
      if (n % SAMPLES == BOOSTED_FIRST || n % SAMPLES == BOOSTED_SECOND) begin
        for (int half = 0; half < 2; half++) begin
          part  = case_sample(n, lane)[16*half +: 16];
          value = (longint'(part) * 65535 + 16384) >>> 15;
          if (value > 32767 || value < -32768)
            return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic test_errors();
    logic [21:0] mask;

    // A chirp marker at a wrong sample aborts the capture
    mask = ALL_FLAGS ^ (22'd1 << MARKER_TIMEOUT);
    bad_marker_lane   = 5;
    bad_marker_sample = 3 * SAMPLES + 77;
    start_stream(4);
    wait_stream_done();
    wait_clk(300);
    check_idle_flags((22'd1 << MARKER_ERROR) | (22'd1 << CAPTURE_ABORT), mask);

    // So does a missing one
    bad_marker_lane   = 1;
    bad_marker_sample = 2 * SAMPLES;
    start_stream(3);
    wait_stream_done();
    wait_clk(300);
    check_idle_flags((22'd1 << MARKER_ERROR) | (22'd1 << CAPTURE_ABORT), mask);
    bad_marker_lane = -1;

    // A lane that stops in mid-chirp holds the lockstep read, so the other
    // lanes of both PHYs overflow
    stall_lane  = 0;
    stall_edge  = SAMPLES + 40;
    stall_edges = 20;
    start_stream(3);
    wait_stream_done();
    wait_clk(300);
    stall_lane  = -1;
    check_idle_flags((22'd1 << LANE_A_OVERFLOW) | (22'd1 << LANE_B_OVERFLOW),
                     (22'd1 << LANE_A_OVERFLOW) | (22'd1 << LANE_B_OVERFLOW) | (22'd1 << FRAME_DROP));

    // No capture starts with CONTROL.enable clear, so a lane reset finds
    // nothing to abort
    set_clk_period(SLOW_CLK_PERIOD_NS);
    ring_issue(chain_of(ring_write(TOP_CONTROL, 22'd0), 32'd0));
    set_clk_period(base_period_ns);
    start_stream(2);
    wait_stream_done();
    wait_clk(300);
    pulse_lane_reset(0, 28.0);
    repeat (3) wait_lane_posedge(0);
    phy_mode[0] = PHY_IDLE;
    set_clk_period(SLOW_CLK_PERIOD_NS);
    ring_issue(chain_of(ring_write(TOP_CONTROL, CONTROL_RESET), 32'd0));
    expect_node(0, TOP_CONTROL, 22'd0, "CONTROL write");
    check_flags(22'd0, ALL_FLAGS);

    // Window saturation. A range shift of 9 keeps every pass output in
    // range, so the range flag comes from the window alone.
    ring_write_top(TOP_WINDOW + 8'(BOOSTED_FIRST), 22'hffff);
    ring_write_top(TOP_WINDOW + 8'(BOOSTED_SECOND), 22'hffff);
    ring_issue(chain_of(ring_read(TOP_WINDOW + 8'(BOOSTED_FIRST)), ring_write(CH_SHIFT, 22'h19)));
    ring_issue(chain_of(ring_read(TOP_WINDOW + 8'(BOOSTED_SECOND)), ring_read(CH_SHIFT)));
    expect_node(0, TOP_WINDOW + 8'(BOOSTED_FIRST), 22'hffff, "WINDOW write");
    expect_channels(CH_SHIFT, 22'h19, "SHIFT write");
    set_clk_period(base_period_ns);

    bad_marker_lane   = 2;
    bad_marker_sample = 6 * SAMPLES + 77;
    start_stream(8);
    wait_stream_done();
    wait_clk(300);
    bad_marker_lane = -1;

    set_clk_period(SLOW_CLK_PERIOD_NS);
    ring_issue(chain_of(ring_read(TOP_FRAMES), ring_read(CH_STATUS)));
    expect_node(0, TOP_WINDOW + 8'(BOOSTED_SECOND), 22'hffff, "WINDOW write");
    expect_channels(CH_SHIFT, 22'h19, "SHIFT read");
    ring_issue(chain_of(ring_read(TOP_STATUS), ring_write(CH_STATUS, 22'h3)));
    expect_node(0, TOP_FRAMES, 22'd0, "FRAMES");
    for (int c = 0; c < CHANNELS; c++)
      expect_node(c + 1, CH_STATUS, {21'd0, window_saturates(c, 6 * SAMPLES + 77)},
                  "STATUS.range_saturation from the window");
    ring_collect();
    if (responses[0][31:22] !== {2'b01, TOP_STATUS}
        || (responses[0][21:0] & mask) !== ((22'd1 << MARKER_ERROR) | (22'd1 << CAPTURE_ABORT)))
      fail($sformatf("top STATUS response %h after the boosted capture", responses[0]));
    expect_channels(CH_STATUS, 22'd0, "STATUS after clear");
    set_clk_period(base_period_ns);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  real watchdog_us;

  task automatic setup_run(input string name, input real lane_period, input int rotation,
                           input real lane_b_phase, input real watchdog);
    load_case(name);
    stream_period_ns = lane_period;
    lane_period_ns   = IDLE_LANE_PERIOD_NS;
    lane_rotation    = rotation;
    lane_b_phase_ns  = lane_b_phase;
    watchdog_us      = watchdog;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;

    $timeformat(-9, 1, " ns", 12);

    // Initial state
    errors              = 0;
    clk                 = 1'b0;
    lane_a_clk          = 1'b0;
    lane_b_clk          = 1'b0;
    ring_clk            = 1'b0;
    rst_n               = 1'b0;
    lane_a_rst_n        = 1'b0;
    lane_b_rst_n        = 1'b0;
    ring_rst_n          = 1'b0;
    ring_shift          = 1'b0;
    ring_update         = 1'b0;
    ring_in             = 1'b0;
    scan_en             = 1'b0;
    scan_in             = '0;
    out_ready           = 1'b0;
    clk_cycles          = 0;
    monitor_on          = 1'b0;
    reset_edges         = 0;
    word_index          = 0;
    frames_done         = 0;
    frames_allowed      = 0;
    last_accept_cycle   = 0;
    prev_valid          = 1'b0;
    prev_ready          = 1'b0;
    prev_word           = '0;
    backpressure        = 1'b0;
    lfsr                = 32'h1f2e3d4c;
    hold_cycles         = 0;
    words_to_hold       = 0;
    hold_step           = 0;
    held_last           = 1'b0;
    stream_chirps       = CHIRPS;
    bad_marker_lane     = -1;
    bad_marker_sample   = -1;
    gap_inside          = 0;
    gap_after           = 0;
    lead_chirps         = 0;
    lost_chirps         = 0;
    stall_lane          = -1;
    stall_edge          = 0;
    stall_edges         = 0;
    for (int p = 0; p < 2; p++) begin
      phy_mode[p]          = PHY_IDLE;
      phy_edge[p]          = 0;
      final_sample[p]      = 1'b0;
      last_sample_cycle[p] = 0;
    end
    set_skew(0, 0, 0, 0, 0, 0, 0, 0);
    set_phy(0, '0, '0, '0, '0);
    set_phy(1, '0, '0, '0, '0);

    // Settings of each run. Only the workload and skew runs stream at
    // 200 MHz, since their figures are defined there. Runs that do not study
    // the lane crossings keep both PHY clocks in phase, because coincident
    // edges share a simulation step, which saves about a fifth of the time.
    lane_a_phase_ns = 0.23;
    ring_phase_ns   = 3.17;
    case (test_name)
      // PHY B lags PHY A by nearly a word period, the worst phase for A leading
      "workload":     setup_run("workload",  5.0, 0, 0.23 + 4.75, 160);
      "skew":         setup_run("workload",  5.0, 2, 0.23 + 4.75, 200);
      "reset_core":   setup_run("workload",  2.5, 1, 4.43, 200);
      "reset_lane":   setup_run("workload",  2.5, 5, 1.93, 150);
      "config_b":     setup_run("config_b",  2.5, 3, 0.23, 200);
      "ambiguous":    setup_run("ambiguous", 2.5, 2, 0.23, 150);
      "reset_ring":   setup_run("workload",  5.0, 0, 0.23, 60);
      "ring":         setup_run("workload",  5.0, 0, 0.23, 200);
      "errors":       setup_run("workload",  2.5, 7, 0.23, 200);
      default: begin
        fail({"unknown test ", test_name});
        setup_run("workload", 5.0, 0, 2.61, 1);
      end
    endcase

    base_period_ns = clk_period_ns;
    if (test_name == "ring")
      clk_period_ns = SLOW_CLK_PERIOD_NS;

    start_clocks();
    fork
      run_phy(0);
      run_phy(1);
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        end_run();
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "config_b":     test_config_b();
      "ambiguous":    test_ambiguous();
      "reset_core":   test_reset_core();
      "reset_lane":   test_reset_lane();
      "reset_ring":   test_reset_ring();
      "ring":         test_ring();
      "skew":         test_skew();
      "errors":       test_errors();
      default:        ;
    endcase

    // No word may follow
    wait_clk(500);
    if (frames_done != frames_allowed)
      fail($sformatf("%0d frames read out, expected %0d", frames_done, frames_allowed));
    end_run();
  end

  task automatic end_run();
    $display("%t  %s: %0d words checked, %0d errors", $realtime, test_name,
             frames_done * FRAME_WORDS + word_index, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in %s", errors, test_name);
    end
    $finish;
  endtask

endmodule
