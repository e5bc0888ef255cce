// ============================================================================
// control_tb.sv
// Testbench of acq_link and acq_control with unit stand-ins
// ============================================================================

`timescale 1ns/1ps

module control_tb;

  import acq_pkg::*;

  // ==========================================================================
  // Clock, reset and watchdog
  // ==========================================================================

  localparam real PERIOD_NS = 7.405;

  logic   clk = 1'b0;
  logic   rst_raw_n = 1'b0;
  logic   rst_n;
  longint cycle = 0;
  int     errors = 0;

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  acq_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [31:0]  seq_cfg_data = '0;
  logic         seq_cfg_valid = 1'b0;
  logic         seq_cfg_ready;
  logic [31:0]  seq_res_data;
  logic         seq_res_valid;
  logic         seq_res_ready = 1'b0;

  logic         route_config, route_signs, route_code, route_twiddle, route_last;
  logic [7:0]   route_index;
  logic [31:0]  route_data;
  logic         cmd_start, cmd_abort, cmd_code, cmd_twiddle, result_busy;
  logic         idle, code_loading, twiddle_valid, code_valid, signs_full;
  logic         code_loaded, sample_reset, result_load, last_block;
  logic [15:0]  block_index;

  logic         unit_abort, hyp_start, fill_start, first_period, fill_done;
  logic         chip_fill_start, chip_fill_done;
  logic         smp_reset_active = 1'b0;
  logic         snapshot_restart = 1'b0;
  logic [31:0]  nco_freq;
  logic         fft_start, code_mode, fft_done;
  logic         tw_we, chip_we;
  logic [7:0]   tw_addr;
  logic [4:0]   chip_waddr;
  logic [31:0]  tw_wdata, chip_wdata;
  logic         window_start, window_done;
  logic [4:0]   window_period;
  logic [10:0]  window_offset;
  logic         turn_start, grid_start, first_block, peak_clear, peak_done;
  logic [31:0]  signs, slip_rate;

  logic [127:0] peak_value;
  logic [55:0]  peak_delay;
  logic [39:0]  peak_bin;
  logic [27:0]  grid_sum;
  logic [5:0]   grid_exponent;
  logic [5:0]   block_exponent;
  logic         scan_en = 1'b0;

  acq_link u_link (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .seq_cfg_data (seq_cfg_data), .seq_cfg_valid (seq_cfg_valid), .seq_cfg_ready (seq_cfg_ready),
    .seq_res_data (seq_res_data), .seq_res_valid (seq_res_valid), .seq_res_ready (seq_res_ready),
    .route_config (route_config), .route_signs (route_signs), .route_code (route_code),
    .route_twiddle (route_twiddle), .route_index (route_index), .route_last (route_last),
    .route_data (route_data), .cmd_start (cmd_start), .cmd_abort (cmd_abort),
    .cmd_code (cmd_code), .cmd_twiddle (cmd_twiddle), .result_busy (result_busy),
    .idle (idle), .code_loading (code_loading), .twiddle_valid (twiddle_valid),
    .code_valid (code_valid), .signs_full (signs_full), .code_loaded (code_loaded),
    .sample_reset (sample_reset), .result_load (result_load), .block_index (block_index),
    .last_block (last_block), .peak_value (peak_value), .peak_delay (peak_delay),
    .peak_bin (peak_bin), .grid_sum (grid_sum), .grid_exponent (grid_exponent),
    .block_exponent (block_exponent), .snapshot_restart (snapshot_restart)
  );

  acq_control u_control (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .route_config (route_config), .route_signs (route_signs), .route_code (route_code),
    .route_twiddle (route_twiddle), .route_index (route_index), .route_last (route_last),
    .route_data (route_data), .cmd_start (cmd_start), .cmd_abort (cmd_abort),
    .cmd_code (cmd_code), .cmd_twiddle (cmd_twiddle), .result_busy (result_busy),
    .idle (idle), .code_loading (code_loading), .twiddle_valid (twiddle_valid),
    .code_valid (code_valid), .signs_full (signs_full), .code_loaded (code_loaded),
    .sample_reset (sample_reset), .result_load (result_load), .block_index (block_index),
    .last_block (last_block), .unit_abort (unit_abort), .hyp_start (hyp_start),
    .fill_start (fill_start), .first_period (first_period), .fill_done (fill_done),
    .chip_fill_start (chip_fill_start), .chip_fill_done (chip_fill_done),
    .smp_reset_active (smp_reset_active), .nco_freq (nco_freq), .fft_start (fft_start),
    .code_mode (code_mode), .fft_done (fft_done), .tw_we (tw_we), .tw_addr (tw_addr),
    .tw_wdata (tw_wdata), .chip_we (chip_we), .chip_waddr (chip_waddr),
    .chip_wdata (chip_wdata), .window_start (window_start), .window_period (window_period),
    .window_offset (window_offset), .window_done (window_done), .turn_start (turn_start),
    .signs (signs), .slip_rate (slip_rate), .grid_start (grid_start),
    .first_block (first_block), .peak_clear (peak_clear), .peak_done (peak_done)
  );

  // ==========================================================================
  // Unit stand-ins
  // ==========================================================================

  int fill_delay = 4;
  int chip_delay = 6;
  int fft_delay = 5;
  int window_delay = 3;
  int peak_delay_cycles = 12;

  logic fill_busy, chip_busy, fft_busy, window_busy, peak_busy;
  int   fill_misuse, chip_misuse, fft_misuse, window_misuse, peak_misuse;

  control_unit_model u_fill (
    .clk (clk), .rst_n (rst_n), .start (fill_start), .abort (unit_abort),
    .delay (fill_delay), .done (fill_done), .busy (fill_busy), .misuse (fill_misuse)
  );

  control_unit_model u_chip_fill (
    .clk (clk), .rst_n (rst_n), .start (chip_fill_start), .abort (unit_abort),
    .delay (chip_delay), .done (chip_fill_done), .busy (chip_busy), .misuse (chip_misuse)
  );

  control_unit_model u_fft (
    .clk (clk), .rst_n (rst_n), .start (fft_start), .abort (unit_abort),
    .delay (fft_delay), .done (fft_done), .busy (fft_busy), .misuse (fft_misuse)
  );

  control_unit_model u_window (
    .clk (clk), .rst_n (rst_n), .start (window_start), .abort (unit_abort),
    .delay (window_delay), .done (window_done), .busy (window_busy), .misuse (window_misuse)
  );

  // The whole block phase up to the final peak list.
  control_unit_model u_peak (
    .clk (clk), .rst_n (rst_n), .start (peak_clear), .abort (unit_abort),
    .delay (peak_delay_cycles), .done (peak_done), .busy (peak_busy), .misuse (peak_misuse)
  );

  // ---------------------------------------------------------------- block results
  int block_phases = 0;

  always @(posedge clk) begin
    if (peak_clear) block_phases <= block_phases + 1;
    if (turn_start) block_exponent <= 6'(block_index * 3 + 5);
  end

  function automatic logic [15:0] model_peak_value(int phase, int e);
    return 16'(16'hF000 - phase * 97 - e * 13);
  endfunction

  function automatic logic [6:0] model_peak_delay(int phase, int e);
    return 7'(phase * 5 + e * 17);
  endfunction

  function automatic logic [4:0] model_peak_bin(int phase, int e);
    return 5'(phase + e * 3);
  endfunction

  always_comb begin
    for (int e = 0; e < PEAKS; e++) begin
      peak_value[16*e +: 16] = model_peak_value(block_phases, e);
      peak_delay[7*e +: 7]   = model_peak_delay(block_phases, e);
      peak_bin[5*e +: 5]     = model_peak_bin(block_phases, e);
    end
    grid_sum      = 28'(28'h0ABCDE0 + block_phases * 1111);
    grid_exponent = 6'(block_phases + 20);
  end

  // ---------------------------------------------------------------- table writes
  logic [31:0] tw_mem [256];
  logic [31:0] chip_mem [32];
  int          tw_writes = 0;
  int          chip_writes = 0;
  longint      last_chip_write = 0;

  always @(posedge clk) begin
    if (tw_we) begin
      tw_mem[tw_addr] <= tw_wdata;
      tw_writes <= tw_writes + 1;
    end
    if (chip_we) begin
      chip_mem[chip_waddr] <= chip_wdata;
      chip_writes <= chip_writes + 1;
      last_chip_write <= cycle;
    end
  end

  // ==========================================================================
  // Start and abort log
  // ==========================================================================

  localparam int K_HYP = 1, K_FILL = 2, K_CHIP = 3, K_FFT = 4, K_WIN = 5,
                 K_TURN = 6, K_GRID = 7, K_ABORT = 8;

  typedef struct {
    int          kind;
    int          arg;
    logic [31:0] data;
    longint      at;
  } log_t;

  log_t   log_q[$];
  longint last_turn = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (hyp_start)       log_q.push_back('{K_HYP, 0, 32'd0, cycle});
      if (fill_start)      log_q.push_back('{K_FILL, int'(first_period), 32'd0, cycle});
      if (chip_fill_start) begin
        log_q.push_back('{K_CHIP, 0, 32'd0, cycle});
        if (cycle <= last_chip_write) fail("chip fill before the last chip write");
      end
      if (fft_start)       log_q.push_back('{K_FFT, int'(code_mode), 32'd0, cycle});
      if (window_start)    log_q.push_back('{K_WIN, code_mode ? 256 : int'(window_period), 32'd0, cycle});
      if (turn_start) begin
        log_q.push_back('{K_TURN, int'(block_index), signs, cycle});
        last_turn <= cycle;
        if (!peak_clear) fail("peak clear missing with the corner turn start");
      end
      if (peak_clear && !turn_start) fail("peak clear without the corner turn start");
      if (grid_start) begin
        log_q.push_back('{K_GRID, int'(first_block), 32'd0, cycle});
        if (cycle != last_turn + 1) fail("grid start not one cycle after the corner turn start");
        if (first_block != (block_index == 0)) fail("first_block wrong");
      end
      if (unit_abort) begin
        log_q.push_back('{K_ABORT, 0, 32'd0, cycle});
        if (hyp_start || fill_start || chip_fill_start || fft_start || window_start
            || turn_start || grid_start)
          fail("start pulse together with the abort pulse");
      end
    end
  end

  // Abort pulses are checked only where a test asks for them.
  task automatic expect_log(input int kind, input int arg, input string what);
    logic [31:0] data;
    expect_log_data(kind, arg, what, data);
  endtask

  task automatic expect_log_data(input int kind, input int arg, input string what,
                                 output logic [31:0] data);
    int waited = 0;
    data = '0;
    forever begin
      while (kind != K_ABORT && log_q.size() != 0 && log_q[0].kind == K_ABORT)
        void'(log_q.pop_front());
      if (log_q.size() != 0 || waited >= 5000) break;
      @(posedge clk);
      waited++;
    end
    if (log_q.size() == 0) begin
      fail($sformatf("%s: no start pulse, expected kind %0d arg %0d", what, kind, arg));
      return;
    end
    if (log_q[0].kind != kind || log_q[0].arg != arg)
      fail($sformatf("%s: start pulse kind %0d arg %0d, expected kind %0d arg %0d",
                     what, log_q[0].kind, log_q[0].arg, kind, arg));
    data = log_q.pop_front().data;
  endtask

  task automatic expect_log_empty(input int cycles, input string what);
    wait_cycles(cycles);
    foreach (log_q[i])
      if (log_q[i].kind != K_ABORT) begin
        fail($sformatf("%s: unexpected start pulse kind %0d arg %0d",
                       what, log_q[i].kind, log_q[i].arg));
        break;
      end
    log_q.delete();
  endtask

  task automatic wait_log(input int kind, input int arg);
    int waited = 0;
    forever begin
      foreach (log_q[i])
        if (log_q[i].kind == kind && log_q[i].arg == arg) return;
      @(posedge clk);
      if (++waited > 20000) begin
        fail($sformatf("timeout waiting for start pulse kind %0d arg %0d", kind, arg));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Configuration link driver
  // ==========================================================================

  logic [31:0] cfg_queue[$];
  int          cfg_gap_pct = 20;
  int          cfg_ready_low = 0;
  logic        rst_n_q = 1'b0;

  always @(posedge clk) begin
    automatic bit taken = seq_cfg_valid && seq_cfg_ready;
    if (taken) void'(cfg_queue.pop_front());
    if (seq_cfg_valid && !taken) begin
      // held
    end else if (cfg_queue.size() != 0 && $urandom_range(99) >= cfg_gap_pct) begin
      seq_cfg_valid <= 1'b1;
      seq_cfg_data  <= cfg_queue[0];
    end else begin
      seq_cfg_valid <= 1'b0;
      seq_cfg_data  <= $urandom;
    end
    rst_n_q <= rst_n;
    if (rst_n && rst_n_q && !seq_cfg_ready) cfg_ready_low++;
  end

  function automatic logic [31:0] header(logic [3:0] kind, logic [7:0] tag, logic [15:0] length);
    return {HEADER_MARKER, kind, tag, length};
  endfunction

  typedef logic [31:0] word_queue_t[$];

  function automatic word_queue_t zeros(input int count);
    word_queue_t words;
    repeat (count) words.push_back(32'd0);
    return words;
  endfunction

  task automatic send(input logic [31:0] word);
    cfg_queue.push_back(word);
  endtask

  task automatic send_packet(input logic [3:0] kind, input logic [7:0] tag,
                             input logic [31:0] payload[$]);
    send(header(kind, tag, 16'(payload.size())));
    foreach (payload[i]) send(payload[i]);
  endtask

  task automatic send_empty(input logic [3:0] kind, input logic [7:0] tag);
    send(header(kind, tag, 16'd0));
  endtask

  task automatic drain();
    while (cfg_queue.size() != 0) @(posedge clk);
    wait_cycles(2);
  endtask

  // ==========================================================================
  // Result link receiver
  // ==========================================================================

  typedef struct {
    logic [31:0] header;
    logic [31:0] payload[$];
  } packet_t;

  packet_t     res_packets[$];
  packet_t     res_current;
  int          res_left = -1;
  int          res_ready_pct = 100;
  bit          res_hold = 1'b0;
  logic        res_last_valid = 1'b0;
  logic        res_last_ready = 1'b0;
  logic [31:0] res_last_data = '0;

  always @(posedge clk) begin
    if (rst_n && res_last_valid && !res_last_ready
        && (!seq_res_valid || seq_res_data != res_last_data))
      fail("seq_res word changed before it was taken");
    res_last_valid <= seq_res_valid;
    res_last_ready <= seq_res_ready;
    res_last_data  <= seq_res_data;

    if (seq_res_valid && seq_res_ready) begin
      if (res_left < 0) begin
        res_current.header = seq_res_data;
        res_current.payload.delete();
        if (seq_res_data[31:28] != HEADER_MARKER) fail("reply header without marker");
        case (seq_res_data[27:24])
          TYPE_RESULT: if (seq_res_data[15:0] != LENGTH_RESULT) fail("result length");
          TYPE_STATUS: if (seq_res_data[15:0] != LENGTH_STATUS) fail("status length");
          TYPE_ERROR:  if (seq_res_data[15:0] != LENGTH_ERROR)  fail("error length");
          default:     fail("reply of unknown type");
        endcase
        res_left = int'(seq_res_data[15:0]);
      end else begin
        res_current.payload.push_back(seq_res_data);
        res_left--;
      end
      if (res_left == 0) begin
        res_packets.push_back(res_current);
        res_left = -1;
      end
    end

    if (!rst_n) res_left = -1;
    seq_res_ready <= !res_hold && ($urandom_range(99) < res_ready_pct);
  end

  // ---------------------------------------------------------------- expected replies
  int exp_lost = 0;
  int exp_dropped = 0;

  function automatic logic [31:0] error_word(logic [7:0] code, logic [3:0] kind);
    return {16'(exp_lost), 4'd0, kind, code};
  endfunction

  function automatic logic [31:0] status_word(bit tw, bit code, bit busy, logic [3:0] events);
    return {20'd0, events, 5'd0, busy, code, tw};
  endfunction

  function automatic logic [31:0] counts_word();
    return {16'(exp_lost), 16'(exp_dropped)};
  endfunction

  task automatic expect_packet(input logic [3:0] kind, input logic [7:0] tag,
                               input logic [31:0] payload[$], input string what,
                               input int timeout = 3000);
    packet_t got;
    int waited = 0;
    while (res_packets.size() == 0 && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (res_packets.size() == 0) begin
      fail($sformatf("%s: no reply", what));
      return;
    end
    got = res_packets.pop_front();
    if (got.header != header(kind, tag, 16'(payload.size())))
      fail($sformatf("%s: header %08h, expected %08h", what, got.header,
                     header(kind, tag, 16'(payload.size()))));
    else
      foreach (payload[i])
        if (got.payload[i] !== payload[i])
          fail($sformatf("%s: word %0d is %08h, expected %08h", what, i, got.payload[i], payload[i]));
  endtask

  task automatic expect_error(input logic [7:0] tag, input logic [7:0] code,
                              input logic [3:0] kind, input string what);
    expect_packet(TYPE_ERROR, tag, '{error_word(code, kind)}, what);
  endtask

  task automatic expect_status(input logic [7:0] tag, input bit tw, input bit code,
                               input bit busy, input logic [3:0] events, input string what);
    expect_packet(TYPE_STATUS, tag, '{status_word(tw, code, busy, events), counts_word()}, what);
  endtask

  task automatic expect_silence(input int cycles, input string what);
    wait_cycles(cycles);
    if (res_packets.size() != 0 || res_left >= 0) begin
      fail($sformatf("%s: unexpected reply %08h", what,
                     res_packets.size() != 0 ? res_packets[0].header : res_current.header));
      res_packets.delete();
    end
  endtask

  function automatic logic [31:0] result_word9(int phase, int block, bit last, bit restart);
    logic [5:0] exponent = 6'(block * 3 + 5);
    return {6'(phase + 20), exponent, 2'd0, restart, last, 16'(block)};
  endfunction

  // The phase number counts block phases since the last reset.
  task automatic expect_result(input logic [7:0] tag, input int phase, input int block,
                               input bit last, input bit restart, input string what,
                               input int timeout = 20000);
    logic [31:0] words[$];
    for (int e = 0; e < PEAKS; e++)
      words.push_back({model_peak_value(phase, e), 4'd0,
                       model_peak_delay(phase, e), model_peak_bin(phase, e)});
    words.push_back({4'd0, 28'(28'h0ABCDE0 + phase * 1111)});
    words.push_back(result_word9(phase, block, last, restart));
    expect_packet(TYPE_RESULT, tag, words, what, timeout);
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  logic [31:0] tw_table [256];
  logic [31:0] chip_table [32];
  logic [31:0] no_payload[$];

  task automatic reset_all();
    rst_raw_n = 1'b0;
    cfg_queue.delete();
    wait_cycles(4);
    log_q.delete();
    res_packets.delete();
    exp_lost = 0;
    exp_dropped = 0;
    block_phases = 0;
    @(negedge clk);
    rst_raw_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic load_twiddle(input logic [7:0] tag);
    logic [31:0] words[$];
    for (int m = 0; m < 256; m++) begin
      tw_table[m] = $urandom;
      words.push_back(tw_table[m]);
    end
    send_packet(TYPE_TWIDDLE, tag, words);
    expect_status(tag, 1, 0, 0, 4'b0001, "twiddle load");
    for (int m = 0; m < 256; m++)
      if (tw_mem[m] != tw_table[m]) fail($sformatf("twiddle word %0d", m));
  endtask

  task automatic send_code(input logic [7:0] tag);
    logic [31:0] words[$];
    for (int j = 0; j < 32; j++) begin
      chip_table[j] = $urandom;
      words.push_back(chip_table[j]);
    end
    send_packet(TYPE_CODE, tag, words);
  endtask

  task automatic load_code(input logic [7:0] tag);
    send_code(tag);
    expect_log(K_CHIP, 0, "code load");
    expect_log(K_FFT, 1, "code load");
    expect_log(K_WIN, 256, "code load");
    expect_status(tag, 1, 1, 0, 4'b0010, "code load");
    for (int j = 0; j < 32; j++)
      if (chip_mem[j] != chip_table[j]) fail($sformatf("chip word %0d", j));
  endtask

  task automatic send_config(input logic [10:0] offset, input logic [31:0] freq,
                             input logic [31:0] slip, input logic [15:0] blocks);
    send_packet(TYPE_CONFIG, 8'h0C, '{{21'h1FFFFF, offset}, freq, slip, {16'hFFFF, blocks}});
  endtask

  task automatic expect_periods(input int block, input string what);
    for (int p = 0; p < PERIODS; p++) begin
      expect_log(K_FILL, int'(block == 0 && p == 0), what);
      expect_log(K_FFT, 0, what);
      expect_log(K_WIN, p, what);
    end
  endtask

  task automatic expect_block_phase(input int block, input logic [31:0] sign_word,
                                    input string what);
    logic [31:0] data;
    expect_log_data(K_TURN, block, what, data);
    if (data != sign_word)
      fail($sformatf("%s: signs %08h, expected %08h", what, data, sign_word));
    expect_log(K_GRID, int'(block == 0), what);
  endtask

  // ---------------------------------------------------------------- reset
  task automatic test_reset();
    int ready_at;
    $display("test reset");
    rst_raw_n = 1'b0;
    cfg_queue.delete();
    wait_cycles(4);
    // Offer an ABORT through the reset and check that it is taken as ready rises.
    cfg_queue.push_back(header(TYPE_ABORT, 8'h01, 0));
    wait_cycles(3);
    if (seq_cfg_ready || seq_res_valid) fail("link ready or valid in reset");
    @(negedge clk);
    rst_raw_n = 1'b1;
    ready_at = 0;
    for (int c = 1; c <= 4 && ready_at == 0; c++) begin
      @(posedge clk);
      if (seq_cfg_ready) ready_at = c - 1;
    end
    if (ready_at == 0 || ready_at > 3) fail($sformatf("ready rose %0d cycles after reset", ready_at));
    expect_status(8'h01, 0, 0, 0, 4'b1000, "abort offered at reset");
  endtask

  // ---------------------------------------------------------------- refusals while idle
  task automatic test_idle_refusals();
    logic [31:0] junk[$];
    $display("test idle refusals");
    reset_all();

    // Words where a header is due, without the marker
    send(32'h0000_0000);
    send(32'h5A00_0000);
    send(32'hB500_0000);
    exp_dropped = 3;
    expect_silence(40, "false headers");

    send_empty(TYPE_START, 8'h11);
    expect_error(8'h11, ERROR_NO_TABLES, TYPE_START, "start without tables");

    // Payload words of a refused packet that look like headers must be dropped.
    for (int j = 0; j < 32; j++) junk.push_back(header(TYPE_START, 8'h99, 0));
    send_packet(TYPE_CODE, 8'h12, junk);
    expect_error(8'h12, ERROR_NO_TWIDDLE, TYPE_CODE, "code without twiddle");
    expect_silence(60, "code payload dropped");

    foreach (junk[i]) junk[i] = header(TYPE_ABORT, 8'h98, 0);
    for (int kind = 0; kind < 16; kind++) begin
      if (kind >= 1 && kind <= 6) continue;
      send_packet(4'(kind), 8'(8'h20 + kind), junk[0:kind % 3]);
      expect_error(8'(8'h20 + kind), ERROR_BAD_TYPE, 4'(kind), "unknown type");
    end

    send_packet(TYPE_CONFIG, 8'h31, junk[0:2]);
    expect_error(8'h31, ERROR_BAD_LENGTH, TYPE_CONFIG, "config length 3");
    send_packet(TYPE_SIGNS, 8'h32, junk[0:1]);
    expect_error(8'h32, ERROR_BAD_LENGTH, TYPE_SIGNS, "signs length 2");
    send_packet(TYPE_CODE, 8'h33, junk[0:30]);
    expect_error(8'h33, ERROR_NO_TWIDDLE, TYPE_CODE, "code length 31 without twiddle");
    send_packet(TYPE_START, 8'h34, junk[0:0]);
    expect_error(8'h34, ERROR_NO_TABLES, TYPE_START, "start length 1 without tables");
    send_packet(TYPE_ABORT, 8'h35, junk[0:1]);
    expect_error(8'h35, ERROR_BAD_LENGTH, TYPE_ABORT, "abort length 2");
    begin
      logic [31:0] long_junk[$];
      for (int i = 0; i < 300; i++) long_junk.push_back(header(TYPE_ABORT, 8'h97, 0));
      send_packet(TYPE_TWIDDLE, 8'h36, long_junk);
      expect_error(8'h36, ERROR_BAD_LENGTH, TYPE_TWIDDLE, "twiddle length 300");
    end
    expect_silence(40, "bad length payloads dropped");

    // Sign queue of two words
    send_packet(TYPE_SIGNS, 8'h41, '{32'h1111_1111});
    send_packet(TYPE_SIGNS, 8'h42, '{32'h2222_2222});
    send_packet(TYPE_SIGNS, 8'h43, '{32'h3333_3333});
    expect_error(8'h43, ERROR_SIGNS_FULL, TYPE_SIGNS, "third signs");
    send_packet(TYPE_SIGNS, 8'h44, junk[0:1]);
    expect_error(8'h44, ERROR_BAD_LENGTH, TYPE_SIGNS, "signs length 2 with a full queue");

    send_config(11'd5, 32'h1, 32'h2, 16'd3);
    expect_silence(30, "config taken silently");

    send_empty(TYPE_ABORT, 8'h45);
    expect_status(8'h45, 0, 0, 0, 4'b1000, "abort while idle");

    // The abort emptied the queue.
    send_packet(TYPE_SIGNS, 8'h46, '{32'h4444_4444});
    send_packet(TYPE_SIGNS, 8'h47, '{32'h5555_5555});
    expect_silence(30, "signs after abort");
    send_packet(TYPE_SIGNS, 8'h48, '{32'h6666_6666});
    expect_error(8'h48, ERROR_SIGNS_FULL, TYPE_SIGNS, "signs full after abort");
    expect_log_empty(10, "idle refusals");
  endtask

  // ---------------------------------------------------------------- table loads
  task automatic test_tables();
    $display("test tables");
    reset_all();
    load_twiddle(8'h51);
    load_code(8'h52);

    // Refusals while a code load is processed
    fft_delay = 1500;
    send_code(8'h53);
    expect_log(K_CHIP, 0, "slow code load");
    send_packet(TYPE_TWIDDLE, 8'h54, zeros(256));
    expect_error(8'h54, ERROR_NOT_IDLE, TYPE_TWIDDLE, "twiddle during code load");
    send_empty(TYPE_START, 8'h55);
    expect_error(8'h55, ERROR_NOT_IDLE, TYPE_START, "start during code load");
    send_packet(TYPE_CODE, 8'h56, zeros(32));
    expect_error(8'h56, ERROR_NOT_IDLE, TYPE_CODE, "code during code load");
    send_config(11'd1, 32'd2, 32'd3, 16'd4);
    expect_silence(20, "config during code load");
    expect_log(K_FFT, 1, "slow code load");
    fft_delay = 5;
    expect_log(K_WIN, 256, "slow code load");
    expect_status(8'h53, 1, 1, 0, 4'b0010, "slow code load");

    // Flags seen by a status packet sent in the middle of a twiddle load
    res_hold = 1'b1;
    send_empty(TYPE_ABORT, 8'h57);
    drain();
    wait_cycles(5);
    begin
      logic [31:0] words[$];
      for (int m = 0; m < 256; m++) begin
        tw_table[m] = 32'(m * 32'h0101_0101);
        words.push_back(tw_table[m]);
      end
      cfg_gap_pct = 0;
      send_packet(TYPE_TWIDDLE, 8'h58, words);
      while (cfg_queue.size() > 150) @(posedge clk);
      res_hold = 1'b0;
      expect_status(8'h57, 0, 0, 0, 4'b1000, "status during twiddle load");
      cfg_gap_pct = 20;
    end
    expect_status(8'h58, 1, 0, 0, 4'b0001, "twiddle reload");
    for (int m = 0; m < 256; m++)
      if (tw_mem[m] != tw_table[m]) fail($sformatf("reloaded twiddle word %0d", m));

    send_empty(TYPE_START, 8'h59);
    expect_error(8'h59, ERROR_NO_TABLES, TYPE_START, "start after twiddle reload");

    // Flags seen by a status packet sent while a code load is processed
    res_hold = 1'b1;
    send_empty(TYPE_ABORT, 8'h5A);
    drain();
    window_delay = 200;
    send_code(8'h5B);
    expect_log(K_CHIP, 0, "code load under hold");
    expect_log(K_FFT, 1, "code load under hold");
    wait_cycles(20);
    res_hold = 1'b0;
    expect_status(8'h5A, 1, 0, 1, 4'b1000, "status during code load");
    expect_log(K_WIN, 256, "code load under hold");
    window_delay = 3;
    expect_status(8'h5B, 1, 1, 0, 4'b0010, "code load under hold");

    // Abort in every state of a code load
    for (int phase = 0; phase < 4; phase++) begin
      logic [7:0] tag = 8'(8'h60 + phase);
      chip_delay = 30;
      fft_delay = 30;
      window_delay = 30;
      if (phase == 0) cfg_gap_pct = 0;
      send_code(tag);
      if (phase == 0) begin
        send_empty(TYPE_ABORT, tag + 8'h10);
      end else begin
        wait_log(phase == 1 ? K_CHIP : phase == 2 ? K_FFT : K_WIN, phase == 3 ? 256 : phase == 2 ? 1 : 0);
        wait_cycles(10);
        send_empty(TYPE_ABORT, tag + 8'h10);
      end
      expect_status(tag + 8'h10, 1, 0, 0, 4'b1100, $sformatf("abort in code phase %0d", phase));
      cfg_gap_pct = 20;
      wait_cycles(40);
      while (log_q.size() != 0 && log_q[0].kind != K_ABORT) void'(log_q.pop_front());
      expect_log(K_ABORT, 0, "code load abort");
      expect_log_empty(40, "after code load abort");
      if (chip_busy || fft_busy || window_busy) fail("unit busy after abort");
      send_empty(TYPE_START, tag + 8'h20);
      expect_error(tag + 8'h20, ERROR_NO_TABLES, TYPE_START, "start after aborted code load");
    end
    chip_delay = 6;
    fft_delay = 5;
    window_delay = 3;

    // An ABORT around the end of a code load either aborts it or follows it.
    for (int offset = 0; offset < 10; offset++) begin
      logic [3:0] seen;
      bit         refused;
      window_delay = 12;
      cfg_gap_pct = 0;
      send_code(8'hB0);
      wait_log(K_WIN, 256);
      wait_cycles(4 + offset);
      send_empty(TYPE_ABORT, 8'hB1);
      wait_cycles(40);
      seen = '0;
      while (res_packets.size() != 0) seen |= res_packets.pop_front().payload[0][11:8];
      send_empty(TYPE_START, 8'hB2);
      wait_cycles(40);
      refused = res_packets.size() != 0;
      res_packets.delete();
      if (seen[2] == seen[1] || refused != seen[2])
        fail($sformatf("abort at offset %0d: events %b, start refused %0d", offset, seen, refused));
      send_empty(TYPE_ABORT, 8'hB3);
      wait_cycles(40);
      res_packets.delete();
      log_q.delete();
      cfg_gap_pct = 20;
      window_delay = 3;
    end
    load_code(8'hB4);

    // Back-to-back words at the link hazards
    cfg_gap_pct = 0;
    load_twiddle(8'h70);
    send_packet(TYPE_TWIDDLE, 8'h71, zeros(256));
    send_code(8'h72);
    expect_status(8'h71, 1, 0, 1, 4'b0001, "twiddle before code");
    expect_log(K_CHIP, 0, "code right after twiddle");
    expect_log(K_FFT, 1, "code right after twiddle");
    expect_log(K_WIN, 256, "code right after twiddle");
    expect_status(8'h72, 1, 1, 0, 4'b0010, "code right after twiddle");
    cfg_gap_pct = 20;
    expect_log_empty(10, "tables");
  endtask

  // ---------------------------------------------------------------- hypotheses
  task automatic test_hypothesis();
    $display("test hypothesis");
    reset_all();
    load_twiddle(8'h01);
    load_code(8'h02);

    // Two blocks, and the second waits for its sign word.
    cfg_gap_pct = 0;
    send_config(11'h123, 32'h89AB_CDEF, 32'hFFFF_8000, 16'd2);
    send_packet(TYPE_SIGNS, 8'h03, '{32'hA5A5_0001});
    send_empty(TYPE_START, 8'h04);
    expect_log(K_HYP, 0, "hypothesis");
    cfg_gap_pct = 20;
    if (window_offset != 11'h123 || nco_freq != 32'h89AB_CDEF || slip_rate != 32'hFFFF_8000)
      fail("working copy of the configuration");
    send_config(11'h7FF, 32'h1, 32'h2, 16'd9);
    expect_periods(0, "block 0");
    expect_block_phase(0, 32'hA5A5_0001, "block 0");
    expect_result(8'h04, 1, 0, 0, 0, "block 0 result");
    if (window_offset != 11'h123 || nco_freq != 32'h89AB_CDEF || slip_rate != 32'hFFFF_8000)
      fail("working copy changed by a config during the hypothesis");
    expect_periods(1, "block 1");
    expect_log_empty(200, "block 1 waits for its signs");
    snapshot_restart = 1'b1;
    send_packet(TYPE_SIGNS, 8'h05, '{32'h5A5A_0002});
    expect_block_phase(1, 32'h5A5A_0002, "block 1");
    expect_result(8'h04, 2, 1, 1, 1, "block 1 result");
    snapshot_restart = 1'b0;
    expect_log_empty(100, "idle after the last block");

    // The new configuration holds N = 9; replace it by N = 0, which runs one block.
    send_config(11'h000, 32'h0, 32'h0, 16'd0);
    send_packet(TYPE_SIGNS, 8'h06, '{32'h0000_0003});
    send_empty(TYPE_START, 8'h07);
    expect_log(K_HYP, 0, "single block");
    expect_periods(0, "single block");
    expect_block_phase(0, 32'h0000_0003, "single block");
    expect_result(8'h07, 3, 0, 1, 0, "single block result");
    expect_log_empty(100, "idle after a single block");

    // The next block phase waits until the result before it is taken.
    send_config(11'h001, 32'h0, 32'h0, 16'd2);
    send_packet(TYPE_SIGNS, 8'h08, '{32'h0000_0008});
    send_packet(TYPE_SIGNS, 8'h09, '{32'h0000_0009});
    res_hold = 1'b1;
    send_empty(TYPE_START, 8'h0A);
    expect_log(K_HYP, 0, "result back-pressure");
    expect_periods(0, "result back-pressure");
    expect_block_phase(0, 32'h0000_0008, "result back-pressure");
    expect_periods(1, "result back-pressure");
    expect_log_empty(300, "block phase waits for the result");
    res_ready_pct = 50;
    res_hold = 1'b0;
    expect_result(8'h0A, 4, 0, 0, 0, "held result");
    expect_block_phase(1, 32'h0000_0009, "result back-pressure");
    expect_result(8'h0A, 5, 1, 1, 0, "second result");
    res_ready_pct = 100;

    // Two sign words back to back while the block phase waits, so that the
    // second is pushed in the cycle of the first pop.
    send_config(11'h001, 32'h0, 32'h0, 16'd2);
    send_empty(TYPE_START, 8'h10);
    expect_log(K_HYP, 0, "late signs");
    expect_periods(0, "late signs");
    expect_log_empty(50, "late signs wait");
    cfg_gap_pct = 0;
    send_packet(TYPE_SIGNS, 8'h11, '{32'h0000_1111});
    send_packet(TYPE_SIGNS, 8'h12, '{32'h0000_2222});
    expect_block_phase(0, 32'h0000_1111, "late signs");
    cfg_gap_pct = 20;
    expect_result(8'h10, 6, 0, 0, 0, "late signs result");
    expect_periods(1, "late signs");
    expect_block_phase(1, 32'h0000_2222, "late signs");
    expect_result(8'h10, 7, 1, 1, 0, "late signs second result");

    // A config word right before START and START right after ABORT
    cfg_gap_pct = 0;
    send_config(11'h2AA, 32'h1234_5678, 32'h0001_0000, 16'd1);
    send_empty(TYPE_START, 8'h0B);
    send_empty(TYPE_ABORT, 8'h0C);
    send_empty(TYPE_START, 8'h0D);
    // The START behind the ABORT is already running when the status header leaves.
    expect_status(8'h0C, 1, 1, 1, 4'b1000, "abort right after start");
    wait_log(K_HYP, 0);
    wait_cycles(2);
    if (window_offset != 11'h2AA || nco_freq != 32'h1234_5678 || slip_rate != 32'h0001_0000)
      fail("configuration word right before START");
    log_q.delete();
    send_empty(TYPE_ABORT, 8'h0E);
    expect_status(8'h0E, 1, 1, 0, 4'b1000, "abort of the second start");
    cfg_gap_pct = 20;
    wait_cycles(10);
    log_q.delete();
  endtask

  // ---------------------------------------------------------------- abort in every state
  task automatic test_hypothesis_aborts();
    $display("test hypothesis aborts");
    reset_all();
    load_twiddle(8'h01);
    load_code(8'h02);
    send_config(11'h010, 32'h0, 32'h0, 16'd3);

    for (int where = 0; where < 7; where++) begin
      logic [7:0] tag = 8'(8'h80 + where * 2);
      fill_delay = 20;
      fft_delay = 20;
      window_delay = 20;
      peak_delay_cycles = 40;
      if (where != 4) send_packet(TYPE_SIGNS, 8'h7F, '{32'hC0DE_0000 + where});
      if (where == 0) cfg_gap_pct = 0;
      send_empty(TYPE_START, tag);
      case (where)
        1: wait_log(K_FILL, 0);
        2: wait_log(K_FFT, 0);
        3: wait_log(K_WIN, 7);
        4: wait_log(K_WIN, 31);
        5: wait_log(K_GRID, 1);
        6: wait_log(K_GRID, 1);
        default: ;
      endcase
      if (where == 4) wait_cycles(60);
      if (where == 6) begin
        // Abort with the result already pending: it is still sent.
        res_hold = 1'b1;
        wait_cycles(60);
      end else if (where != 0) begin
        wait_cycles(8);
      end
      send_empty(TYPE_ABORT, tag + 8'h01);
      cfg_gap_pct = 20;
      if (where == 6) begin
        wait_cycles(40);
        res_hold = 1'b0;
        expect_result(tag, block_phases, 0, 0, 0, "result pending at abort");
      end
      expect_status(tag + 8'h01, 1, 1, 0, 4'b1000, $sformatf("abort at point %0d", where));
      wait_cycles(20);
      while (log_q.size() != 0 && log_q[0].kind != K_ABORT) void'(log_q.pop_front());
      expect_log(K_ABORT, 0, "hypothesis abort");
      expect_log_empty(100, $sformatf("no start after abort at point %0d", where));
      if (fill_busy || fft_busy || window_busy || peak_busy) fail("unit busy after abort");
      expect_silence(10, "after abort");

      // The abort emptied the sign queue.
      send_packet(TYPE_SIGNS, 8'h7E, '{32'h0});
      send_packet(TYPE_SIGNS, 8'h7E, '{32'h0});
      send_packet(TYPE_SIGNS, 8'h7D, '{32'h0});
      expect_error(8'h7D, ERROR_SIGNS_FULL, TYPE_SIGNS, "sign queue after abort");
      send_empty(TYPE_ABORT, 8'h7C);
      expect_status(8'h7C, 1, 1, 0, 4'b1000, "queue clean-up");
      wait_cycles(4);
      log_q.delete();
    end
    fill_delay = 4;
    fft_delay = 5;
    window_delay = 3;
    peak_delay_cycles = 12;
  endtask

  // ---------------------------------------------------------------- sample reset
  task automatic test_sample_reset();
    $display("test sample reset");
    reset_all();
    load_twiddle(8'h01);

    // A sample reset while a code load is processed is ignored.
    fft_delay = 60;
    send_code(8'h02);
    wait_log(K_FFT, 1);
    smp_reset_active = 1'b1;
    wait_cycles(10);
    smp_reset_active = 1'b0;
    fft_delay = 5;
    expect_log(K_CHIP, 0, "code load with sample reset");
    expect_log(K_FFT, 1, "code load with sample reset");
    expect_log(K_WIN, 256, "code load with sample reset");
    expect_status(8'h02, 1, 1, 0, 4'b0010, "code load with sample reset");

    // Also while idle
    smp_reset_active = 1'b1;
    wait_cycles(10);
    smp_reset_active = 1'b0;
    expect_silence(20, "sample reset while idle");

    send_config(11'h055, 32'hCAFE_F00D, 32'h0000_1234, 16'd4);
    send_packet(TYPE_SIGNS, 8'h03, '{32'h1});
    send_packet(TYPE_SIGNS, 8'h04, '{32'h2});
    send_empty(TYPE_START, 8'h05);
    wait_log(K_WIN, 3);
    wait_cycles(3);
    smp_reset_active = 1'b1;
    expect_error(8'h05, ERROR_SAMPLE_RESET, 4'd0, "sample reset");
    wait_cycles(5);
    while (log_q.size() != 0 && log_q[0].kind != K_ABORT) void'(log_q.pop_front());
    expect_log(K_ABORT, 0, "sample reset abort");
    expect_log_empty(100, "no start after sample reset");
    smp_reset_active = 1'b0;
    if (fill_busy || fft_busy || window_busy) fail("unit busy after sample reset");

    // Tables and configuration are kept, and the sign queue is empty.
    send_packet(TYPE_SIGNS, 8'h06, '{32'h0000_0066});
    send_empty(TYPE_START, 8'h07);
    expect_log(K_HYP, 0, "start after sample reset");
    if (nco_freq != 32'hCAFE_F00D || window_offset != 11'h055) fail("configuration after sample reset");
    expect_periods(0, "after sample reset");
    expect_block_phase(0, 32'h0000_0066, "after sample reset");
    expect_result(8'h07, 1, 0, 0, 0, "result after sample reset");
    send_empty(TYPE_ABORT, 8'h08);
    expect_status(8'h08, 1, 1, 0, 4'b1000, "abort after sample reset");
    wait_cycles(4);
    log_q.delete();
  endtask

  // ---------------------------------------------------------------- sample reset at the last result
  // Raise smp_reset_active at a falling edge, so that the next rising edge
  // samples it in the chosen cycle, and release it ten cycles later.
  task automatic sample_reset_in(input bit load_cycle, input string what);
    int waited = 0;
    @(negedge clk);
    while (!(load_cycle ? result_load : peak_done) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) fail({what, ": cycle not reached"});
    smp_reset_active = 1'b1;
    wait_cycles(10);
    smp_reset_active = 1'b0;
  endtask

  task automatic test_sample_reset_last();
    $display("test sample reset at the last result");
    reset_all();
    load_twiddle(8'h01);
    load_code(8'h02);
    send_config(11'h0, 32'h0, 32'h0, 16'd1);

    // Reset in the result load cycle
    send_packet(TYPE_SIGNS, 8'h03, '{32'h0000_00A3});
    send_empty(TYPE_START, 8'h04);
    sample_reset_in(1'b1, "reset with the result load");
    expect_result(8'h04, 1, 0, 1, 0, "result with a sample reset");
    expect_silence(100, "after the result with a sample reset");
    expect_log(K_HYP, 0, "reset with the result load");
    expect_periods(0, "reset with the result load");
    expect_block_phase(0, 32'h0000_00A3, "reset with the result load");
    foreach (log_q[i])
      if (log_q[i].kind == K_ABORT) begin
        fail("abort pulse after the last result load");
        break;
      end
    expect_log_empty(20, "idle after the result with a sample reset");
    send_empty(TYPE_ABORT, 8'h05);
    expect_status(8'h05, 1, 1, 0, 4'b1000, "abort after the result with a sample reset");
    wait_cycles(4);
    log_q.delete();

    // Reset in the peak_done cycle
    send_packet(TYPE_SIGNS, 8'h06, '{32'h0000_00A6});
    send_empty(TYPE_START, 8'h07);
    sample_reset_in(1'b0, "reset with peak_done");
    expect_error(8'h07, ERROR_SAMPLE_RESET, 4'd0, "sample reset with peak_done");
    expect_silence(100, "no result after the sample reset");
    while (log_q.size() != 0 && log_q[0].kind != K_ABORT) void'(log_q.pop_front());
    expect_log(K_ABORT, 0, "sample reset with peak_done");
    expect_log_empty(20, "no start after the sample reset");
    send_empty(TYPE_ABORT, 8'h08);
    expect_status(8'h08, 1, 1, 0, 4'b1000, "abort after the sample reset with peak_done");
    wait_cycles(4);
    log_q.delete();
  endtask

  // ---------------------------------------------------------------- transmit order
  task automatic test_priority();
    $display("test priority");
    reset_all();
    load_twiddle(8'h01);
    load_code(8'h02);
    send_config(11'h0, 32'h0, 32'h0, 16'd2);

    res_hold = 1'b1;
    send_empty(TYPE_ABORT, 8'h40);
    send_packet(TYPE_SIGNS, 8'h03, '{32'h1});
    send_packet(TYPE_SIGNS, 8'h04, '{32'h2});
    send_empty(TYPE_START, 8'h41);
    expect_log(K_HYP, 0, "priority");
    expect_periods(0, "priority block 0");
    expect_block_phase(0, 32'h1, "priority block 0");
    expect_periods(1, "priority block 1");
    wait_cycles(50);
    send_empty(TYPE_START, 8'h42);
    send_empty(TYPE_START, 8'h43);
    send_packet(4'h7, 8'h44, '{32'h0});
    send_packet(TYPE_CONFIG, 8'h45, '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
    send(32'h1234_5678);
    drain();
    exp_lost = 2;
    exp_dropped = 1;
    smp_reset_active = 1'b1;
    wait_cycles(10);
    smp_reset_active = 1'b0;
    wait_cycles(10);
    send_empty(TYPE_START, 8'h46);
    drain();
    smp_reset_active = 1'b1;
    wait_cycles(10);
    smp_reset_active = 1'b0;
    exp_lost = 3;
    send_empty(TYPE_ABORT, 8'h47);
    drain();
    wait_cycles(20);
    if (cfg_ready_low != 0) fail("seq_cfg_ready fell under result back-pressure");
    if (res_packets.size() != 0) fail("reply taken under hold");

    res_hold = 1'b0;
    res_ready_pct = 60;
    expect_status(8'h40, 1, 1, 0, 4'b1000, "first status");
    expect_result(8'h41, 1, 0, 0, 0, "result first");
    expect_error(8'h41, ERROR_SAMPLE_RESET, 4'd0, "sample reset second");
    expect_error(8'h42, ERROR_NOT_IDLE, TYPE_START, "refused start third");
    expect_error(8'h44, ERROR_BAD_TYPE, 4'h7, "pending error fourth");
    expect_status(8'h47, 1, 1, 0, 4'b1000, "status last");
    expect_silence(50, "nothing after the pending packets");
    res_ready_pct = 100;
    log_q.delete();
  endtask

  // ---------------------------------------------------------------- saturating counters
  task automatic test_saturation();
    $display("test saturation");
    reset_all();
    res_hold = 1'b1;
    cfg_gap_pct = 0;
    send_empty(TYPE_ABORT, 8'h01);
    send_empty(TYPE_START, 8'h02);
    for (int i = 0; i < 65540; i++) begin
      send_empty(TYPE_START, 8'h03);
      send(32'h0000_0000);
    end
    drain();
    exp_lost = 65535;
    exp_dropped = 65535;
    res_hold = 1'b0;
    expect_status(8'h01, 0, 0, 0, 4'b1000, "saturated counters");
    expect_error(8'h02, ERROR_NO_TABLES, TYPE_START, "saturated lost count");
    expect_silence(20, "saturation");
    cfg_gap_pct = 20;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    test_reset();
    test_idle_refusals();
    test_tables();
    test_hypothesis();
    test_hypothesis_aborts();
    test_sample_reset();
    test_sample_reset_last();
    test_priority();
    test_saturation();

    if (cfg_ready_low != 0) fail($sformatf("seq_cfg_ready low in %0d cycles out of reset", cfg_ready_low));
    if (fill_misuse + chip_misuse + fft_misuse + window_misuse + peak_misuse != 0)
      fail("start pulse to a busy unit");
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
