// ============================================================================
// acq_engine_tb.sv
// Self-checking top-level testbench of acq_engine
// ============================================================================

`timescale 1ns / 1ps

// Delays follow the period of the run, so they are known only at run time.
/* verilator lint_off ZERODLY */

module acq_engine_tb;

  import acq_pkg::*;
  import acq_bench_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam realtime SMP_PERIOD_NS = 15.273;
  localparam realtime SMP_PHASE_NS  = 1.13;
  localparam realtime RESET_NS      = 8.0 * SMP_PERIOD_NS;

  realtime acq_period_ns = 7.405;

  logic clk_acq   = 1'b0;
  logic clk_smp   = 1'b0;
  logic rst_acq_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic armed     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", acq_period_ns));
    forever #(acq_period_ns / 2.0) clk_acq = ~clk_acq;
  end

  initial begin
    #(SMP_PHASE_NS);
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
  end

  longint acq_cycle = 0;
  always @(posedge clk_acq) acq_cycle <= acq_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] seq_cfg_data  = '0;
  logic        seq_cfg_valid = 1'b0;
  logic        seq_cfg_ready;
  logic [31:0] seq_res_data;
  logic        seq_res_valid;
  logic        seq_res_ready = 1'b0;
  logic [7:0]  scan_out;

  acq_engine dut (
    .clk_acq       (clk_acq),
    .rst_acq_n     (rst_acq_n),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .seq_cfg_data  (seq_cfg_data),
    .seq_cfg_valid (seq_cfg_valid),
    .seq_cfg_ready (seq_cfg_ready),
    .seq_res_data  (seq_res_data),
    .seq_res_valid (seq_res_valid),
    .seq_res_ready (seq_res_ready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  acq_link_checker link_checker (
    .armed         (armed),
    .clk_acq       (clk_acq),
    .rst_acq_n     (rst_acq_n),
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .seq_cfg_ready (seq_cfg_ready),
    .seq_res_valid (seq_res_valid),
    .seq_res_data  (seq_res_data),
    .seq_res_ready (seq_res_ready),
    .s_axis_tready (s_axis_tready)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  // One butterfly lane doubles every FFT time, and the waits with it.
  localparam int     LANE_SCALE       = 2 / BUTTERFLIES;
  localparam longint CODE_LOAD_CYCLES = 10000 * LANE_SCALE;

  string       test_name      = "workload";
  int          seed           = 1;
  logic [31:0] scenario_rng   = 32'h1;
  longint      watchdog_limit = 64'd2_000_000;

  logic failed = 1'b0;

  // $finish takes effect at the end of the time step, so the failing
  // process is parked here to keep it from reporting further.
  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, acq_cycle);
    failed = 1'b1;
    $finish(0);
    forever #1000.0;
  endtask

  always @(posedge clk_acq)
    if (acq_cycle > watchdog_limit)
      fail($sformatf("watchdog, run still going after %0d clk_acq cycles", watchdog_limit));

  function automatic int unsigned random_below(input int unsigned limit);
    scenario_rng = xorshift(scenario_rng);
    return (limit == 0) ? 0 : scenario_rng % limit;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_acq);
  endtask

  // ==========================================================================
  // Test cases
  // ==========================================================================

  string       case_name = "";
  logic [31:0] case_meta     [0:7];
  logic [31:0] case_config   [0:3];
  logic [31:0] case_twiddle  [0:255];
  logic [31:0] case_code     [0:31];
  logic [31:0] case_signs    [0:MAX_BLOCKS-1];
  logic [31:0] case_result   [0:RESULT_WORDS*MAX_BLOCKS-1];
  logic [31:0] case_snapshot [0:MAX_BEATS-1];
  int          case_beats  = 0;
  int          case_blocks = 0;
  logic [31:0] other_config  [0:3];

  task automatic read_hex(input string file, output string path);
    int handle;
    path   = {"tests/cases/", file};
    handle = $fopen(path, "r");
    if (handle == 0) fail({"case file ", path, " is missing"});
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string path;
    case_name = name;
    foreach (case_meta[i]) case_meta[i] = '0;
    read_hex({name, "/meta.hex"}, path);     $readmemh(path, case_meta);
    read_hex({name, "/config.hex"}, path);   $readmemh(path, case_config);
    read_hex({name, "/twiddle.hex"}, path);  $readmemh(path, case_twiddle);
    read_hex({name, "/code.hex"}, path);     $readmemh(path, case_code);
    read_hex({name, "/signs.hex"}, path);    $readmemh(path, case_signs);
    read_hex({name, "/result.hex"}, path);   $readmemh(path, case_result);
    read_hex({name, "/snapshot.hex"}, path); $readmemh(path, case_snapshot);
    case_beats  = int'(case_meta[0]);
    case_blocks = int'(case_meta[1]);
    if (case_beats < 1 || case_beats > MAX_BEATS)
      fail($sformatf("case %s has %0d snapshot beats, the bench holds 1 to %0d", name, case_beats, MAX_BEATS));
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS)
      fail($sformatf("case %s has %0d blocks, the bench holds 1 to %0d", name, case_blocks, MAX_BLOCKS));
    if (((case_config[3][15:0] == 0) ? 1 : int'(case_config[3][15:0])) != case_blocks)
      fail($sformatf("case %s: block count of config.hex differs from meta.hex", name));
  endtask

  task automatic load_other_config(input string name);
    string path;
    read_hex({name, "/config.hex"}, path);
    $readmemh(path, other_config);
  endtask

  // ==========================================================================
  // Snapshot stream
  // ==========================================================================
  // The source follows the snapshot memory of the system: beat 0 carries
  // tuser, the snapshot replays after its end, and rst_smp_n resets it.

  logic        stream_enable    = 1'b0;
  logic        stream_unrelated = 1'b0;
  logic        stream_restart   = 1'b0;
  int          stream_gap_pct   = 0;
  int          stream_limit     = 0;
  int          beat_count       = 0;
  int          mark_beat        = -1;
  realtime     mark_time        = 0.0;
  longint      period_accept [0:MAX_PERIODS-1];
  logic [31:0] stream_rng       = 32'h1;
  logic        smp_watch        = 1'b0;
  logic        smp_first_taken  = 1'b0;
  logic        smp_first_seen   = 1'b0;

  initial foreach (period_accept[i]) period_accept[i] = -1;

  function automatic logic [31:0] unrelated_beat(input int index);
    logic [31:0] value;
    value = xorshift(32'h9e37_79b9 ^ index);
    return xorshift(value ^ 32'h5bd1_e995);
  endfunction

  always @(posedge clk_smp or negedge rst_smp_n) begin
    logic free;
    int   index;
    if (!rst_smp_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tuser  <= 1'b0;
      beat_count     = 0;
      smp_watch      = 1'b1;
    end else begin
      if (smp_watch && s_axis_tready) begin
        smp_first_seen  = 1'b1;
        smp_first_taken = s_axis_tvalid;
        smp_watch       = 1'b0;
      end

      if (s_axis_tvalid && s_axis_tready) begin
        if (!stream_unrelated && beat_count % BEATS_PER_PERIOD == 8 &&
            beat_count / BEATS_PER_PERIOD < MAX_PERIODS)
          period_accept[beat_count / BEATS_PER_PERIOD] = acq_cycle;
        if (beat_count == mark_beat) mark_time = $realtime;
        beat_count++;
      end

      free = !s_axis_tvalid || s_axis_tready;
      if (free) begin
        if (stream_restart) begin
          beat_count     = 0;
          stream_restart = 1'b0;
        end
        stream_rng = xorshift(stream_rng);
        if (stream_enable && beat_count < stream_limit && (stream_rng % 100) >= stream_gap_pct) begin
          if (stream_unrelated) begin
            index = beat_count % 4096;
            s_axis_tdata <= unrelated_beat(index);
          end else begin
            index = beat_count % case_beats;
            s_axis_tdata <= case_snapshot[index];
          end
          s_axis_tuser  <= (index == 0);
          s_axis_tvalid <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  task automatic stream_from_start(input logic unrelated, input int limit);
    int waited = 0;
    stream_unrelated = unrelated;
    stream_limit     = limit;
    stream_enable    = 1'b1;
    stream_restart   = 1'b1;
    if (!unrelated)
      foreach (period_accept[i]) period_accept[i] = -1;
    while (stream_restart) begin
      @(posedge clk_acq);
      if (++waited > 20000) fail("stream could not restart, s_axis_tready stayed low");
    end
  endtask

  task automatic stream_case();
    stream_from_start(1'b0, BEATS_PER_BLOCK * case_blocks);
  endtask

  task automatic stream_stop();
    stream_enable = 1'b0;
  endtask

  task automatic wait_beats(input int count, input string what);
    longint waited = 0;
    int     seen   = beat_count;
    while (beat_count < count) begin
      @(posedge clk_acq);
      if (beat_count != seen) begin
        seen   = beat_count;
        waited = 0;
      end
      if (++waited > 40000 * LANE_SCALE)
        fail($sformatf("%s: stream stopped at %0d of %0d beats", what, beat_count, count));
    end
  endtask

  // ==========================================================================
  // Configuration link
  // ==========================================================================
  // Words queue here and are driven in order. The queue is this end of the
  // link, so rst_acq_n empties it.

  logic [31:0] cfg_queue [$];
  longint      cfg_words_sent  = 0;
  logic        cfg_watch       = 1'b0;
  logic        cfg_first_taken = 1'b0;
  longint      cfg_release_cycle     = 0;
  longint      cfg_first_ready_cycle = 0;

  always @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      seq_cfg_valid <= 1'b0;
      cfg_queue.delete();
      cfg_watch         = 1'b1;
      cfg_release_cycle = acq_cycle + 1;
    end else begin
      if (cfg_watch && seq_cfg_ready) begin
        cfg_first_taken       = seq_cfg_valid;
        cfg_first_ready_cycle = acq_cycle;
        cfg_watch             = 1'b0;
      end
      if (seq_cfg_valid && seq_cfg_ready) cfg_words_sent++;
      if (!seq_cfg_valid || seq_cfg_ready) begin
        if (cfg_queue.size() > 0) begin
          seq_cfg_data  <= cfg_queue.pop_front();
          seq_cfg_valid <= 1'b1;
        end else begin
          seq_cfg_valid <= 1'b0;
        end
      end
    end
  end

  task automatic push(input logic [31:0] word);
    cfg_queue.push_back(word);
  endtask

  task automatic push_header(input logic [3:0] kind, input logic [7:0] tag, input logic [15:0] length);
    cfg_queue.push_back(header(kind, tag, length));
  endtask

  task automatic wait_sent();
    longint waited = 0;
    while (cfg_queue.size() > 0 || seq_cfg_valid) begin
      @(posedge clk_acq);
      if (++waited > 300000) fail("configuration words not taken, seq_cfg_ready stayed low");
    end
  endtask

  // ==========================================================================
  // Result link
  // ==========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  int          ready_mode = READY_HIGH;
  int          ready_pct  = 50;
  logic [31:0] ready_rng  = 32'h1;
  packet_t     rx_queue [$];
  packet_t     rx_packet;
  int          rx_index   = 0;
  logic        rx_busy    = 1'b0;

  always @(posedge clk_acq or negedge rst_acq_n) begin
    logic [31:0] word;
    if (!rst_acq_n) begin
      seq_res_ready <= 1'b0;
      rx_busy        = 1'b0;
    end else begin
      if (seq_res_valid && seq_res_ready) begin
        word = seq_res_data;
        if (!rx_busy) begin
          if (word[31:28] != HEADER_MARKER ||
              !(word[27:24] inside {TYPE_RESULT, TYPE_STATUS, TYPE_ERROR}) ||
              word[15:0] != listed_length(word[27:24]))
            fail($sformatf("reply header %h is not a RESULT, STATUS or ERROR header of the listed length", word));
          rx_packet         = '0;
          rx_packet.kind    = word[27:24];
          rx_packet.tag     = word[23:16];
          rx_packet.length  = word[15:0];
          rx_packet.cycle   = acq_cycle;
          rx_index          = 0;
          rx_busy           = 1'b1;
        end else begin
          rx_packet.payload[rx_index] = word;
          rx_index++;
        end
        if (rx_busy && rx_index == int'(rx_packet.length)) begin
          rx_queue.push_back(rx_packet);
          rx_busy = 1'b0;
        end
      end

      ready_rng = xorshift(ready_rng);
      case (ready_mode)
        READY_LOW:    seq_res_ready <= 1'b0;
        READY_RANDOM: seq_res_ready <= (ready_rng % 100) < ready_pct;
        default:      seq_res_ready <= 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Expected state
  // ==========================================================================

  logic        exp_twiddle_valid = 1'b0;
  logic        exp_code_valid    = 1'b0;
  int          exp_dropped       = 0;
  int          exp_lost          = 0;
  int          last_lost_seen    = 0;
  logic [7:0]  tag_counter       = 8'h10;
  logic [31:0] engine_twiddle [0:255];
  logic [31:0] engine_code    [0:31];

  function automatic logic [7:0] new_tag();
    tag_counter = tag_counter + 8'd1;
    return tag_counter;
  endfunction

  function automatic void engine_reset_state();
    exp_twiddle_valid = 1'b0;
    exp_code_valid    = 1'b0;
    exp_dropped       = 0;
    exp_lost          = 0;
    last_lost_seen    = 0;
  endfunction

  function automatic void count_dropped(input int words);
    exp_dropped = (exp_dropped + words > 65535) ? 65535 : exp_dropped + words;
  endfunction

  function automatic void count_lost(input int refusals);
    exp_lost = (exp_lost + refusals > 65535) ? 65535 : exp_lost + refusals;
  endfunction

  // ==========================================================================
  // Reply checks
  // ==========================================================================

  task automatic next_packet(output packet_t packet, input longint timeout, input string expected);
    longint waited = 0;
    while (rx_queue.size() == 0) begin
      @(posedge clk_acq);
      if (++waited > timeout)
        fail($sformatf("no reply within %0d cycles, expected %s", timeout, expected));
    end
    packet = rx_queue.pop_front();
  endtask

  task automatic expect_quiet(input int cycles, input string during);
    packet_t packet;
    repeat (cycles) begin
      @(posedge clk_acq);
      if (rx_queue.size() > 0) begin
        packet = rx_queue.pop_front();
        fail($sformatf("unexpected reply %s %s", describe(packet), during));
      end
    end
  endtask

  task automatic check_lost_field(input logic [15:0] lost, input string what);
    if (int'(lost) < last_lost_seen || int'(lost) > exp_lost)
      fail($sformatf("%s carries lost-error count %0d, expected %0d to %0d", what, lost,
                     last_lost_seen, exp_lost));
    last_lost_seen = int'(lost);
  endtask

  task automatic check_error(input packet_t packet, input logic [7:0] tag, input logic [7:0] code,
                             input logic [3:0] refused);
    string expected;
    expected = $sformatf("ERROR tag 0x%h %s for %s", tag, error_name(code), kind_name(refused));
    if (packet.kind != TYPE_ERROR || packet.tag != tag || packet.payload[0][7:0] != code ||
        packet.payload[0][11:8] != refused || packet.payload[0][15:12] != 4'd0)
      fail($sformatf("got %s, expected %s", describe(packet), expected));
    check_lost_field(packet.payload[0][31:16], expected);
  endtask

  task automatic expect_error(input logic [7:0] tag, input logic [7:0] code, input logic [3:0] refused);
    packet_t packet;
    next_packet(packet, 20000, $sformatf("ERROR %s for %s tag 0x%h", error_name(code), kind_name(refused), tag));
    check_error(packet, tag, code, refused);
  endtask

  task automatic check_status(input packet_t packet, input logic [7:0] tag, input logic [3:0] events,
                              input logic busy, input logic busy_known);
    logic [31:0] word;
    logic [31:0] mask;
    word = 32'(events) << EVENT_BASE;
    word[FLAG_TWIDDLE_VALID] = exp_twiddle_valid;
    word[FLAG_CODE_VALID]    = exp_code_valid;
    word[FLAG_BUSY]          = busy;
    mask = busy_known ? 32'hffff_ffff : ~(32'd1 << FLAG_BUSY);
    if (packet.kind != TYPE_STATUS || packet.tag != tag || (packet.payload[0] & mask) != (word & mask) ||
        int'(packet.payload[1][15:0]) != exp_dropped || int'(packet.payload[1][31:16]) != exp_lost)
      fail($sformatf("got %s, expected STATUS tag 0x%h word0 0x%h%s dropped %0d lost %0d",
                     describe(packet), tag, word, busy_known ? "" : " (busy either)", exp_dropped, exp_lost));
    last_lost_seen = exp_lost;
  endtask

  task automatic expect_status(input logic [7:0] tag, input logic [3:0] events, input longint timeout = 20000);
    packet_t packet;
    next_packet(packet, timeout, $sformatf("STATUS tag 0x%h events %b", tag, events));
    check_status(packet, tag, events, 1'b0, 1'b1);
  endtask

  task automatic check_result(input packet_t packet, input logic [7:0] tag, input int block);
    if (packet.kind != TYPE_RESULT || packet.tag != tag)
      fail($sformatf("got %s, expected RESULT tag 0x%h of block %0d of case %s", describe(packet), tag,
                     block, case_name));
    for (int word = 0; word < RESULT_WORDS; word++)
      if (packet.payload[word] != case_result[RESULT_WORDS * block + word]) begin
        for (int line = 0; line < RESULT_WORDS; line++)
          $display("  result word %0d  got %h  expected %h", line, packet.payload[line],
                   case_result[RESULT_WORDS * block + line]);
        fail($sformatf("case %s block %0d result word %0d is %h, expected %h", case_name, block, word,
                       packet.payload[word], case_result[RESULT_WORDS * block + word]));
      end
    $display("result of case %s block %0d matches, cycle %0d", case_name, block, packet.cycle);
  endtask

  task automatic expect_result(input logic [7:0] tag, input int block);
    packet_t packet;
    next_packet(packet, 600000 * LANE_SCALE, $sformatf("RESULT tag 0x%h block %0d of case %s", tag, block, case_name));
    check_result(packet, tag, block);
  endtask

  // Events raised back to back can share one status packet or come in
  // several, so gather them until all have arrived.
  task automatic expect_events(input logic [3:0] events, input logic [7:0] tag_of [0:3],
                               input logic [3:0] busy_either);
    packet_t     packet;
    logic [3:0]  seen;
    logic [3:0]  got;
    logic [7:0]  tag;
    seen = '0;
    while (seen != events) begin
      next_packet(packet, 20000, $sformatf("STATUS with events %b", events & ~seen));
      got = packet.payload[0][11:8];
      if (packet.kind != TYPE_STATUS || (got & ~events) != 0 || (got & seen) != 0 || got == 0)
        fail($sformatf("got %s, expected STATUS with events %b", describe(packet), events & ~seen));
      tag = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) if (got[bit_index]) tag = tag_of[bit_index];
      seen |= got;
      if (events[EVENT_CODE_LOADED]) exp_code_valid = seen[EVENT_CODE_LOADED];
      check_status(packet, tag, got, 1'b0, (got & busy_either) == 0);
    end
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================

  task automatic send_config_words(input logic [31:0] word0, input logic [31:0] word1,
                                   input logic [31:0] word2, input logic [31:0] word3);
    push_header(TYPE_CONFIG, new_tag(), LENGTH_CONFIG);
    push(word0);
    push(word1);
    push(word2);
    push(word3);
  endtask

  task automatic send_case_config();
    send_config_words(case_config[0], case_config[1], case_config[2], case_config[3]);
  endtask

  task automatic send_twiddle(input logic [7:0] tag);
    push_header(TYPE_TWIDDLE, tag, LENGTH_TWIDDLE);
    foreach (case_twiddle[i]) push(case_twiddle[i]);
  endtask

  task automatic send_code(input logic [7:0] tag);
    push_header(TYPE_CODE, tag, LENGTH_CODE);
    foreach (case_code[i]) push(case_code[i]);
  endtask

  task automatic send_signs(input logic [31:0] word);
    push_header(TYPE_SIGNS, new_tag(), LENGTH_SIGNS);
    push(word);
  endtask

  task automatic send_abort(input logic [7:0] tag);
    push_header(TYPE_ABORT, tag, LENGTH_ABORT);
  endtask

  task automatic send_start(input logic [7:0] tag);
    push_header(TYPE_START, tag, LENGTH_START);
  endtask

  task automatic probe_status(input string during);
    logic [7:0] tag;
    packet_t    packet;
    tag = new_tag();
    send_abort(tag);
    next_packet(packet, 20000, {"STATUS of an abort ", during});
    check_status(packet, tag, EV_ABORT, 1'b0, 1'b1);
  endtask

  // ==========================================================================
  // Tables and hypotheses
  // ==========================================================================

  task automatic load_twiddle();
    logic [7:0] tag;
    tag = new_tag();
    send_twiddle(tag);
    wait_sent();
    exp_twiddle_valid = 1'b1;
    exp_code_valid    = 1'b0;
    expect_status(tag, EV_TWIDDLE);
    foreach (case_twiddle[i]) engine_twiddle[i] = case_twiddle[i];
  endtask

  task automatic load_code();
    logic [7:0] tag;
    tag = new_tag();
    send_code(tag);
    wait_sent();
    exp_code_valid = 1'b1;
    expect_status(tag, EV_CODE, CODE_LOAD_CYCLES + 100);
    foreach (case_code[i]) engine_code[i] = case_code[i];
  endtask

  task automatic ensure_tables();
    logic twiddle_same;
    logic code_same;
    twiddle_same = exp_twiddle_valid;
    code_same    = exp_code_valid;
    foreach (case_twiddle[i]) if (engine_twiddle[i] != case_twiddle[i]) twiddle_same = 1'b0;
    foreach (case_code[i]) if (engine_code[i] != case_code[i]) code_same = 1'b0;
    if (!twiddle_same) begin
      load_twiddle();
      code_same = 1'b0;
    end
    if (!code_same) load_code();
  endtask

  // START, the sign words of the case and its stream from beat 0
  task automatic begin_hypothesis(input logic [7:0] tag);
    send_start(tag);
    for (int block = 0; block < case_blocks && block < 2; block++) send_signs(case_signs[block]);
    wait_sent();
    stream_case();
  endtask

  task automatic finish_hypothesis(input logic [7:0] tag);
    for (int block = 0; block < case_blocks; block++) begin
      if (block >= 2) begin
        send_signs(case_signs[block]);
        wait_sent();
      end
      expect_result(tag, block);
    end
  endtask

  task automatic run_case(input string name);
    logic [7:0] tag;
    load_case(name);
    ensure_tables();
    send_case_config();
    tag = new_tag();
    begin_hypothesis(tag);
    finish_hypothesis(tag);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic initial_reset();
    #0.1;
    rst_acq_n = 1'b0;
    rst_smp_n = 1'b0;
    #1.0;
    armed = 1'b1;
    #(16.0 * SMP_PERIOD_NS);
    rst_smp_n = 1'b1;
    #(5.3);
    rst_acq_n = 1'b1;
    engine_reset_state();
    wait_cycles(8);
  endtask

  task automatic acq_reset_pulse(input realtime length_ns);
    rst_acq_n = 1'b0;
    engine_reset_state();
    #(length_ns);
    rst_acq_n = 1'b1;
  endtask

  task automatic smp_reset_pulse(input realtime length_ns);
    rst_smp_n = 1'b0;
    #(length_ns);
    rst_smp_n = 1'b1;
  endtask

  // Both resets, each held for length_ns, from the given delays
  task automatic reset_pair(input logic use_acq, input realtime acq_delay,
                            input logic use_smp, input realtime smp_delay);
    fork
      if (use_acq) begin
        #(acq_delay);
        acq_reset_pulse(RESET_NS);
      end
      if (use_smp) begin
        #(smp_delay);
        smp_reset_pulse(RESET_NS);
      end
    join
  endtask

  task automatic off_edge();
    @(posedge clk_acq);
    #(acq_period_ns * 0.3);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    logic [7:0] tag;
    longint     longest;
    longint     boundary;
    longint     length;
    int         periods;

    watchdog_limit = 900000 * LANE_SCALE;
    load_case("workload");
    ensure_tables();
    send_case_config();
    tag = new_tag();
    begin_hypothesis(tag);
    finish_hypothesis(tag);

    // The ingress may fill a period ahead of the FFT, so the long spacing of
    // a block phase can fall one period either side of the boundary.
    periods = PERIODS * case_blocks;
    if (case_blocks < 2) fail("the workload case needs two blocks to measure a block phase");
    for (int period = 0; period < periods; period++)
      if (period_accept[period] < 0) fail($sformatf("beat %0d was never taken", 256 * period + 8));
    longest = 0;
    for (int period = 0; period + 1 < periods; period++) begin
      length = period_accept[period + 1] - period_accept[period];
      if (!near_boundary(period) && length > longest) longest = length;
    end
    boundary = 0;
    for (int period = 0; period + 1 < periods; period++) begin
      length = period_accept[period + 1] - period_accept[period];
      if (near_boundary(period) && length > boundary) boundary = length;
    end
    $display("longest period %0d cycles, longest spacing at a block boundary %0d cycles", longest, boundary);
    boundary = (boundary > longest) ? boundary - longest : 0;
    $display("FIGURE period_cycles %0d", longest);
    $display("FIGURE block_cycles %0d", boundary);
    $display("FIGURE butterflies %0d", BUTTERFLIES);
  endtask

  function automatic logic near_boundary(input int period);
    int offset;
    offset = (period + 2) % PERIODS;
    return period >= PERIODS - 2 && offset < 4;
  endfunction

  // ==========================================================================
  // Stalls and back-pressure
  // ==========================================================================

  task automatic test_stalls();
    logic [7:0] start_tag;
    logic [7:0] twiddle_tag;
    logic [7:0] refused_start_tag;
    logic [7:0] abort_tag;
    logic [7:0] signs_tag;
    packet_t    packet;

    watchdog_limit = 1400000 * LANE_SCALE;
    load_case("workload");
    ensure_tables();
    send_case_config();

    // random gaps on both streams
    stream_gap_pct = 20 + random_below(40);
    ready_pct      = 30 + random_below(50);
    ready_mode     = READY_RANDOM;
    $display("stream gaps %0d%%, result ready %0d%%", stream_gap_pct, ready_pct);

    start_tag = new_tag();
    begin_hypothesis(start_tag);
    signs_tag = new_tag();
    push_header(TYPE_SIGNS, signs_tag, LENGTH_SIGNS);
    push(32'hffff_ffff);
    expect_error(signs_tag, ERROR_SIGNS_FULL, TYPE_SIGNS);

    // hold the result of block 0
    wait_beats(BEATS_PER_PERIOD * (PERIODS - 1) + 16, "block 0");
    ready_mode = READY_LOW;
    begin : hold_result
      longint waited = 0;
      while (!seq_res_valid) begin
        @(posedge clk_acq);
        if (++waited > 60000 * LANE_SCALE) fail("no RESULT offered after the last period of block 0");
      end
    end
    if (seq_res_data != header(TYPE_RESULT, start_tag, LENGTH_RESULT))
      fail($sformatf("first word offered is %h, expected RESULT header %h", seq_res_data,
                     header(TYPE_RESULT, start_tag, LENGTH_RESULT)));
    wait_cycles(200);

    // refusals while the result is held
    twiddle_tag       = new_tag();
    refused_start_tag = new_tag();
    send_twiddle(twiddle_tag);
    send_start(refused_start_tag);
    send_twiddle(new_tag());
    send_start(new_tag());
    send_code(new_tag());
    wait_sent();
    count_lost(3);
    abort_tag = new_tag();
    send_abort(abort_tag);
    wait_sent();
    expect_quiet(500, "while seq_res_ready is held low");

    // release
    ready_mode = READY_RANDOM;
    next_packet(packet, 2000, "the held RESULT");
    check_result(packet, start_tag, 0);
    expect_error(refused_start_tag, ERROR_NOT_IDLE, TYPE_START);
    expect_error(twiddle_tag, ERROR_NOT_IDLE, TYPE_TWIDDLE);
    expect_status(abort_tag, EV_ABORT);
    expect_quiet(2000, "after the abort of block 1");

    // clean hypothesis, its first block phase held for a sign word
    stream_gap_pct = 0;
    ready_mode     = READY_HIGH;
    load_case("gain_step");
    ensure_tables();
    send_case_config();
    start_tag = new_tag();
    send_start(start_tag);
    wait_sent();
    stream_case();
    wait_beats(BEATS_PER_BLOCK, "block 0");
    expect_quiet(int'((period_accept[PERIODS - 1] - period_accept[PERIODS - 2]) * 5 / 4),
                 "while block 0 waits for its sign word");

    // The block phase starts two cycles after the first word, as the second
    // one arrives: it is queued in the cycle that pops the first.
    send_signs(case_signs[0]);
    send_signs(case_signs[1]);
    wait_sent();
    finish_hypothesis(start_tag);
  endtask

  // ==========================================================================
  // Packet errors
  // ==========================================================================

  task automatic test_packet_errors();
    logic [7:0] tag;
    logic [7:0] first_tag;
    packet_t    packet;

    watchdog_limit = 400000 * LANE_SCALE;
    load_case("window_1");
    probe_status("after reset");

    // words without the marker
    push(32'h0000_0000);
    push(32'h5a00_0000);
    push(32'hffff_ffff);
    push(32'h1234_5678);
    push(32'hb400_0100);
    wait_sent();
    expect_quiet(64, "for words without the marker");
    count_dropped(5);
    probe_status("after dropped words");

    // unknown types, payload dropped
    tag = new_tag();
    push_header(4'h7, tag, 16'd3);
    push(header(TYPE_START, 8'h01, 16'd0));
    push(header(TYPE_ABORT, 8'h02, 16'd0));
    push(32'h0000_0001);
    expect_error(tag, ERROR_BAD_TYPE, 4'h7);
    tag = new_tag();
    push_header(4'h0, tag, 16'd0);
    expect_error(tag, ERROR_BAD_TYPE, 4'h0);
    tag = new_tag();
    push_header(4'hf, tag, 16'd1);
    push(header(TYPE_ABORT, 8'h03, 16'd0));
    expect_error(tag, ERROR_BAD_TYPE, 4'hf);
    expect_quiet(64, "after unknown types");
    probe_status("after unknown types");

    // wrong lengths, with tables loaded and the engine idle
    ensure_tables();
    tag = new_tag();
    push_header(TYPE_CONFIG, tag, 16'd3);
    push(header(TYPE_ABORT, 8'h04, 16'd0));
    push(32'h0);
    push(32'h0);
    expect_error(tag, ERROR_BAD_LENGTH, TYPE_CONFIG);
    tag = new_tag();
    push_header(TYPE_START, tag, 16'd1);
    push(header(TYPE_ABORT, 8'h05, 16'd0));
    expect_error(tag, ERROR_BAD_LENGTH, TYPE_START);
    tag = new_tag();
    push_header(TYPE_SIGNS, tag, 16'd2);
    push(32'h0);
    push(header(TYPE_START, 8'h06, 16'd0));
    expect_error(tag, ERROR_BAD_LENGTH, TYPE_SIGNS);
    tag = new_tag();
    push_header(TYPE_ABORT, tag, 16'd1);
    push(32'h0);
    expect_error(tag, ERROR_BAD_LENGTH, TYPE_ABORT);
    tag = new_tag();
    push_header(TYPE_TWIDDLE, tag, 16'd255);
    for (int i = 0; i < 255; i++) push(case_twiddle[i]);
    expect_error(tag, ERROR_BAD_LENGTH, TYPE_TWIDDLE);
    tag = new_tag();
    push_header(TYPE_CODE, tag, 16'd33);
    for (int i = 0; i < 32; i++) push(case_code[i]);
    push(header(TYPE_ABORT, 8'h07, 16'd0));
    expect_error(tag, ERROR_BAD_LENGTH, TYPE_CODE);
    expect_quiet(int'(CODE_LOAD_CYCLES) + 2000, "after wrong lengths");
    probe_status("after wrong lengths");

    // normal operation resumes
    send_case_config();
    send_signs(32'h0);
    send_signs(32'h0);
    tag = new_tag();
    push_header(TYPE_SIGNS, tag, LENGTH_SIGNS);
    push(32'h0);
    expect_error(tag, ERROR_SIGNS_FULL, TYPE_SIGNS);
    tag = new_tag();
    send_start(tag);
    wait_sent();
    stream_case();
    wait_beats(300, "after START");
    tag = new_tag();
    send_start(tag);
    expect_error(tag, ERROR_NOT_IDLE, TYPE_START);
    probe_status("after a running hypothesis");
    stream_stop();

    // dropped count saturates
    for (int i = 0; i < 65540; i++) push(32'h0000_0000 | i);
    wait_sent();
    count_dropped(65540);
    probe_status("after 65540 dropped words");

    // lost-error count saturates
    ready_mode = READY_LOW;
    wait_cycles(4);
    for (int i = 0; i < 65540; i++) push_header(4'h7, i[7:0], 16'd0);
    wait_sent();
    ready_mode = READY_HIGH;
    first_tag  = 8'h00;
    exp_lost   = 65535;
    next_packet(packet, 2000, "ERROR BAD_TYPE of the first refusal");
    check_error(packet, first_tag, ERROR_BAD_TYPE, 4'h7);
    tag = new_tag();
    send_abort(tag);
    next_packet(packet, 2000, "STATUS");
    // Which later refusal finds the pending register free depends on when
    // the transmitter takes the first, so any one of them is accepted.
    if (packet.kind == TYPE_ERROR) begin
      check_error(packet, packet.tag, ERROR_BAD_TYPE, 4'h7);
      next_packet(packet, 2000, "STATUS");
    end
    check_status(packet, tag, EV_ABORT, 1'b0, 1'b1);
  endtask

  // ==========================================================================
  // Abort in every state
  // ==========================================================================

  task automatic test_abort();
    logic [7:0] tag;
    logic [7:0] twiddle_tag;
    logic [7:0] code_tag;
    logic [7:0] reload_tag;
    logic [7:0] tags [0:3];
    packet_t    packet;

    watchdog_limit = 700000 * LANE_SCALE;
    load_case("window_1");

    // idle
    probe_status("while idle");

    // right after a twiddle load
    twiddle_tag = new_tag();
    tag         = new_tag();
    send_twiddle(twiddle_tag);
    send_abort(tag);
    wait_sent();
    exp_twiddle_valid = 1'b1;
    tags[EVENT_TWIDDLE_LOADED] = twiddle_tag;
    tags[EVENT_ABORTED]        = tag;
    expect_events(EV_TWIDDLE | EV_ABORT, tags, 4'b0000);
    foreach (case_twiddle[i]) engine_twiddle[i] = case_twiddle[i];

    // during the processing of a code load, with stale sign words queued
    send_signs(~case_signs[0]);
    send_signs(~case_signs[0]);
    send_code(new_tag());
    wait_sent();
    wait_cycles(40);
    tag = new_tag();
    send_abort(tag);
    expect_status(tag, EV_LOST | EV_ABORT);
    expect_quiet(int'(CODE_LOAD_CYCLES) + 2000, "after a code load was aborted");
    tag = new_tag();
    send_start(tag);
    expect_error(tag, ERROR_NO_TABLES, TYPE_START);

    // the abort emptied the sign queue
    send_signs(~case_signs[0]);
    send_signs(~case_signs[0]);
    tag = new_tag();
    push_header(TYPE_SIGNS, tag, LENGTH_SIGNS);
    push(32'h0);
    expect_error(tag, ERROR_SIGNS_FULL, TYPE_SIGNS);
    probe_status("with a full sign queue");

    // abort right after the last CODE word, the code sent again at once
    code_tag   = new_tag();
    tag        = new_tag();
    reload_tag = new_tag();
    send_code(code_tag);
    send_abort(tag);
    send_code(reload_tag);
    wait_sent();
    next_packet(packet, 20000, "STATUS of the abort after the last CODE word");
    check_status(packet, tag, EV_LOST | EV_ABORT, 1'b0, 1'b0);
    exp_code_valid = 1'b1;
    expect_status(reload_tag, EV_CODE, CODE_LOAD_CYCLES + 100);
    foreach (case_code[i]) engine_code[i] = case_code[i];

    // running, mid-fill of period 3
    send_case_config();
    tag = new_tag();
    send_start(tag);
    send_signs(~case_signs[0]);
    wait_sent();
    stream_case();
    wait_beats(3 * BEATS_PER_PERIOD + 100, "period 3");
    probe_status("mid-fill of period 3");
    expect_quiet(3000, "after the abort of a hypothesis");

    // restart
    tag = new_tag();
    begin_hypothesis(tag);
    finish_hypothesis(tag);
  endtask

  // ==========================================================================
  // Load ordering
  // ==========================================================================

  task automatic test_load_order();
    logic [7:0] tag;
    logic [7:0] code_tag;
    logic [7:0] tags [0:3];

    watchdog_limit = 600000 * LANE_SCALE;
    load_case("window_wrap");

    // code before twiddles
    tag = new_tag();
    send_code(tag);
    expect_error(tag, ERROR_NO_TWIDDLE, TYPE_CODE);
    tag = new_tag();
    send_start(tag);
    expect_error(tag, ERROR_NO_TABLES, TYPE_START);
    load_twiddle();

    // loads against the processing of a code load
    code_tag = new_tag();
    send_code(code_tag);
    tag = new_tag();
    send_twiddle(tag);
    expect_error(tag, ERROR_NOT_IDLE, TYPE_TWIDDLE);
    tag = new_tag();
    send_start(tag);
    expect_error(tag, ERROR_NOT_IDLE, TYPE_START);
    exp_code_valid = 1'b1;
    expect_status(code_tag, EV_CODE, CODE_LOAD_CYCLES + 400);

    // twiddles after the code
    load_twiddle();
    tag = new_tag();
    send_start(tag);
    expect_error(tag, ERROR_NO_TABLES, TYPE_START);

    // normal order back to back, configuration during the code load
    tags[EVENT_TWIDDLE_LOADED] = new_tag();
    tags[EVENT_CODE_LOADED]    = new_tag();
    send_twiddle(tags[EVENT_TWIDDLE_LOADED]);
    send_code(tags[EVENT_CODE_LOADED]);
    send_case_config();
    wait_sent();
    exp_twiddle_valid = 1'b1;
    exp_code_valid    = 1'b1;
    expect_events(EV_TWIDDLE | EV_CODE, tags, EV_TWIDDLE);
    foreach (case_code[i]) engine_code[i] = case_code[i];

    // configuration changed while running
    tag = new_tag();
    begin_hypothesis(tag);
    wait_beats(2 * BEATS_PER_PERIOD + 40, "period 2");
    send_config_words(32'd5, ~case_config[1], 32'h0001_0000, 32'd2);
    finish_hypothesis(tag);
  endtask

  // ==========================================================================
  // Window starts
  // ==========================================================================

  task automatic test_windows();
    logic [7:0] tag;

    watchdog_limit = 1100000 * LANE_SCALE;
    load_case("window_1");
    ensure_tables();
    send_case_config();

    // stale beats of an unrelated snapshot ahead of the case
    stream_from_start(1'b1, MAX_BEATS);
    wait_cycles(200);
    tag = new_tag();
    send_start(tag);
    send_signs(case_signs[0]);
    wait_sent();
    wait_beats(120, "unrelated snapshot");
    stream_stop();
    wait_cycles(300);
    stream_case();

    // next configuration while running, with unused bits set and a block count of 0
    wait_beats(3 * BEATS_PER_PERIOD, "period 3");
    load_other_config("window_2");
    if (other_config[3][15:0] != 16'd1) fail("case window_2 must have one block");
    send_config_words(other_config[0] | 32'hffff_f800, other_config[1], other_config[2], 32'habcd_0000);
    finish_hypothesis(tag);

    load_case("window_2");
    ensure_tables();
    tag = new_tag();
    begin_hypothesis(tag);
    finish_hypothesis(tag);
  endtask

  // ==========================================================================
  // Reset of clk_acq alone
  // ==========================================================================

  task automatic check_acq_release(input string during);
    logic [7:0] tag;
    rx_queue.delete();
    tag = new_tag();
    send_abort(tag);
    wait_sent();
    if (!cfg_first_taken)
      fail($sformatf("word offered when seq_cfg_ready first rose after the reset %s was not taken", during));
    if (cfg_first_ready_cycle - cfg_release_cycle > 3)
      fail($sformatf("seq_cfg_ready rose %0d cycles after rst_acq_n, expected at most 3",
                     cfg_first_ready_cycle - cfg_release_cycle));
    expect_status(tag, EV_ABORT);
  endtask

  task automatic test_acq_reset();
    logic [7:0] tag;
    longint     base;

    watchdog_limit = 700000 * LANE_SCALE;
    load_case("window_3");
    ensure_tables();
    send_case_config();
    push(32'h0bad_0bad);
    push(32'h0bad_0bad);
    wait_sent();
    count_dropped(2);
    probe_status("before the reset");

    // during a twiddle packet
    base = cfg_words_sent;
    send_twiddle(new_tag());
    while (cfg_words_sent < base + 101) @(posedge clk_acq);
    #(acq_period_ns * 0.4);
    acq_reset_pulse(RESET_NS);
    check_acq_release("during a twiddle packet");
    expect_quiet(400, "after the reset");

    // during a running hypothesis, mid-fill
    ensure_tables();
    send_case_config();
    tag = new_tag();
    begin_hypothesis(tag);
    wait_beats(2 * BEATS_PER_PERIOD + 100, "period 2");
    off_edge();
    acq_reset_pulse(RESET_NS);
    check_acq_release("mid-fill");
    expect_quiet(20000, "after the reset of a running hypothesis");

    // reload
    ensure_tables();
    send_case_config();
    tag = new_tag();
    begin_hypothesis(tag);
    finish_hypothesis(tag);
  endtask

  // ==========================================================================
  // Reset of clk_smp alone
  // ==========================================================================

  task automatic test_smp_reset();
    logic [7:0] tag;
    logic [7:0] start_tag;
    logic [7:0] refused [0:2];
    packet_t    packet;
    int         delivered;

    watchdog_limit = 600000 * LANE_SCALE;
    load_case("window_2");
    ensure_tables();
    send_case_config();

    // refusals held under back-pressure
    start_tag = new_tag();
    send_start(start_tag);
    wait_sent();
    stream_case();
    wait_beats(2 * BEATS_PER_PERIOD + 20, "period 2");
    ready_mode = READY_LOW;
    foreach (refused[i]) begin
      refused[i] = new_tag();
      send_code(refused[i]);
    end
    wait_sent();
    if (!seq_res_valid || seq_res_data != header(TYPE_ERROR, refused[0], LENGTH_ERROR))
      fail($sformatf("expected the ERROR header %h of the first refusal offered, got valid %0d data %h",
                     header(TYPE_ERROR, refused[0], LENGTH_ERROR), seq_res_valid, seq_res_data));
    if (beat_count >= 3 * BEATS_PER_PERIOD) fail("the fill of period 2 ended before the reset");

    // sample reset mid-fill
    smp_first_seen  = 1'b0;
    smp_first_taken = 1'b0;
    off_edge();
    smp_reset_pulse(RESET_NS);
    wait_cycles(40);
    if (!smp_first_seen || !smp_first_taken)
      fail("the beat offered when s_axis_tready first rose was not taken");
    ready_mode = READY_HIGH;
    exp_lost   = 2;
    next_packet(packet, 2000, "ERROR NOT_IDLE of the first refusal");
    check_error(packet, refused[0], ERROR_NOT_IDLE, TYPE_CODE);
    next_packet(packet, 2000, "ERROR SAMPLE_RESET");
    check_error(packet, start_tag, ERROR_SAMPLE_RESET, 4'h0);
    delivered = 1;
    tag = new_tag();
    send_abort(tag);
    next_packet(packet, 2000, "STATUS after the sample reset");
    if (packet.kind == TYPE_ERROR) begin
      check_error(packet, refused[1], ERROR_NOT_IDLE, TYPE_CODE);
      delivered = 2;
      next_packet(packet, 2000, "STATUS after the sample reset");
    end
    exp_lost = 3 - delivered;
    check_status(packet, tag, EV_ABORT, 1'b0, 1'b1);

    // a code load in progress is kept
    tag = new_tag();
    send_code(tag);
    wait_sent();
    wait_cycles(100);
    off_edge();
    smp_reset_pulse(RESET_NS);
    exp_code_valid = 1'b1;
    expect_status(tag, EV_CODE, CODE_LOAD_CYCLES + 100);
    foreach (case_code[i]) engine_code[i] = case_code[i];
    expect_quiet(200, "after the sample reset of a code load");

    // configuration and tables kept
    tag = new_tag();
    begin_hypothesis(tag);
    finish_hypothesis(tag);
  endtask

  // ==========================================================================
  // Minimum reset length
  // ==========================================================================

  localparam int KIND_ACQ     = 0;
  localparam int KIND_SMP     = 1;
  localparam int KIND_BOTH    = 2;
  localparam int KIND_ACQ_SMP = 3;
  localparam int KIND_SMP_ACQ = 4;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_TWIDDLE = 1;
  localparam int STATE_CODE    = 2;
  localparam int STATE_FILL    = 3;
  localparam int STATE_FFT     = 4;
  localparam int STATE_REPLY   = 5;

  task automatic reset_iteration(input int kind, input int state, input realtime offset);
    logic [7:0] tag;
    logic [7:0] load_tag;
    logic       use_acq;
    logic       use_smp;
    realtime    acq_delay;
    realtime    smp_delay;
    realtime    skew;
    longint     base;

    use_acq = (kind != KIND_SMP);
    use_smp = (kind != KIND_ACQ);

    // traffic
    load_tag = new_tag();
    case (state)
      STATE_IDLE: begin
        stream_unrelated = 1'b0;
        stream_limit     = MAX_BEATS;
        stream_enable    = 1'b1;
        wait_cycles(20 + random_below(200));
      end
      STATE_TWIDDLE: begin
        base = cfg_words_sent;
        send_twiddle(load_tag);
        while (cfg_words_sent < base + 1 + longint'(random_below(250))) @(posedge clk_acq);
      end
      STATE_CODE: begin
        if (!exp_twiddle_valid) load_twiddle();
        send_code(load_tag);
        wait_sent();
        wait_cycles(random_below(3000));
      end
      STATE_FILL, STATE_FFT: begin
        ensure_tables();
        send_start(load_tag);
        wait_sent();
        mark_beat = 40;
        stream_case();
        if (state == STATE_FILL) wait_beats(20 + random_below(200), "fill");
        else begin
          wait_beats(BEATS_PER_PERIOD + 2, "fill");
          wait_cycles(random_below(5000));
        end
      end
      default: begin
        send_abort(load_tag);
        wait_sent();
        wait_cycles(random_below(4));
      end
    endcase

    // resets, each exactly eight clk_smp cycles long
    skew = random_below(12) * SMP_PERIOD_NS / 2.0 + 0.37;
    acq_delay = (kind == KIND_SMP_ACQ) ? offset + skew : offset;
    smp_delay = (kind == KIND_ACQ_SMP) ? offset + skew : offset;
    reset_pair(use_acq, acq_delay, use_smp, smp_delay);
    wait_cycles(24);

    // answers
    if (use_acq) begin
      rx_queue.delete();
      if (state == STATE_FILL || state == STATE_FFT) stream_stop();
    end else begin
      case (state)
        STATE_TWIDDLE: begin
          wait_sent();
          exp_twiddle_valid = 1'b1;
          exp_code_valid    = 1'b0;
          expect_status(load_tag, EV_TWIDDLE);
          foreach (case_twiddle[i]) engine_twiddle[i] = case_twiddle[i];
        end
        STATE_CODE: begin
          exp_code_valid = 1'b1;
          expect_status(load_tag, EV_CODE, CODE_LOAD_CYCLES + 100);
          foreach (case_code[i]) engine_code[i] = case_code[i];
        end
        STATE_FILL, STATE_FFT: begin
          expect_error(load_tag, ERROR_SAMPLE_RESET, 4'h0);
          stream_stop();
        end
        STATE_REPLY: expect_status(load_tag, EV_ABORT);
        default: ;
      endcase
    end
    tag = new_tag();
    send_abort(tag);
    wait_sent();
    expect_status(tag, EV_ABORT);
    expect_quiet(50, "after the reset answers");
  endtask

  // Assertion times are taken from the port time of beat 40, two clk_smp
  // cycles on, so that every step lies in the future.
  task automatic stepped_iteration(input int kind, input realtime step);
    realtime    lead;
    logic [7:0] start_tag;
    ensure_tables();
    start_tag = new_tag();
    send_start(start_tag);
    wait_sent();
    mark_beat = 40;
    mark_time = 0.0;
    stream_case();
    wait_beats(41, "beat 40");
    lead = mark_time + 2.0 * SMP_PERIOD_NS + step - $realtime;
    if (lead <= 0.0) fail("bench: reset step lies in the past");
    stepped_resets(kind, lead, start_tag);
  endtask

  task automatic stepped_resets(input int kind, input realtime lead, input logic [7:0] start_tag);
    logic [7:0] tag;
    reset_pair(kind != KIND_SMP, lead, kind != KIND_ACQ, lead);
    wait_cycles(24);
    if (kind == KIND_SMP) expect_error(start_tag, ERROR_SAMPLE_RESET, 4'h0);
    else rx_queue.delete();
    stream_stop();
    tag = new_tag();
    send_abort(tag);
    wait_sent();
    expect_status(tag, EV_ABORT);
  endtask

  task automatic test_reset_length();
    int kind;
    int state;

    watchdog_limit = 1500000 * LANE_SCALE;
    load_case("noise");
    ensure_tables();
    send_case_config();

    for (int step = 0; step < 9; step++)
      stepped_iteration(KIND_ACQ, step * acq_period_ns + 0.41);
    for (int step = 0; step < 6; step++)
      stepped_iteration(KIND_SMP, step * SMP_PERIOD_NS + 0.41);
    for (int step = 0; step < 4; step++)
      stepped_iteration(KIND_BOTH, step * acq_period_ns + 2.9);

    // every order of the resets from every state, at random times
    for (int iteration = 0; iteration < 30; iteration++) begin
      kind  = iteration % 5;
      state = iteration / 5;
      reset_iteration(kind, state, 0.23 + random_below(40) * 0.5);
    end

    run_case("noise");
  endtask

  // ==========================================================================
  // Restarted snapshot
  // ==========================================================================

  task automatic test_snapshot();
    watchdog_limit = 500000 * LANE_SCALE;

    // snapshot shorter than a block
    load_case("snapshot_short");
    if (!case_result[9][17]) fail("case snapshot_short does not set snapshot_restart in its result");
    run_case("snapshot_short");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    scenario_rng = xorshift(32'h1234_5678 ^ seed);
    stream_rng   = xorshift(32'h0bad_cafe ^ (seed * 7));
    ready_rng    = xorshift(32'h7777_1111 ^ (seed * 13));
    $display("test %s seed %0d clk_acq %0.3f ns clk_smp %0.3f ns", test_name, seed, acq_period_ns,
             SMP_PERIOD_NS);

    initial_reset();
    case (test_name)
      "workload":      test_workload();
      "stalls":        test_stalls();
      "packet_errors": test_packet_errors();
      "abort":         test_abort();
      "load_order":    test_load_order();
      "windows":       test_windows();
      "acq_reset":     test_acq_reset();
      "smp_reset":     test_smp_reset();
      "reset_length":  test_reset_length();
      "snapshot":      test_snapshot();
      default:         fail({"unknown test ", test_name});
    endcase

    wait_cycles(10);
    $display("simulated %0d clk_acq cycles", acq_cycle);
    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
