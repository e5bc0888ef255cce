// ============================================================================
// acq_ingress_tb.sv
// Unit testbench of the ingress and the sample FIFO
// ============================================================================

`timescale 1ns/1ps

module acq_ingress_tb;

  // ---------------------------------------------------------------- settings
  string test_name;
  string data_dir;
  int    stall_pct;
  int    seed;
  int    iterations;
  real   acq_period_ns;
  real   smp_period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "fill";
    if (!$value$plusargs("data=%s", data_dir)) data_dir = "build/ingress/plain";
    if (!$value$plusargs("stall=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("iterations=%d", iterations)) iterations = 24;
    if (!$value$plusargs("period_ns=%f", acq_period_ns)) acq_period_ns = 7.405;
    smp_period_ns = 15.273;
  end

  // ---------------------------------------------------------------- clocks and resets
  logic clk = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_acq_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic rst_n;
  logic smp_rst_n;

  initial begin
    #1;
    forever #(acq_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(smp_period_ns / 2.0) clk_smp = ~clk_smp;
  end

  acq_reset_sync u_acq_reset (.clk(clk), .rst_in_n(rst_acq_n), .scan_mode(1'b0), .rst_out_n(rst_n));
  acq_reset_sync u_smp_reset (.clk(clk_smp), .rst_in_n(rst_smp_n), .scan_mode(1'b0), .rst_out_n(smp_rst_n));

  // ---------------------------------------------------------------- device
  logic [31:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] nco_freq = '0;
  logic        hyp_start = 1'b0;
  logic        abort;
  logic        fill_start = 1'b0;
  logic        first_period = 1'b0;
  logic        fill_done;
  logic        chip_fill_start = 1'b0;
  logic        chip_fill_done;
  logic        snapshot_restart;
  logic        smp_reset_active;
  logic        fill_we;
  logic [7:0]  fill_addr;
  logic        fill_half;
  logic [95:0] fill_data;
  logic        chip_re;
  logic [4:0]  chip_addr;
  logic [31:0] chip_rdata;

  acq_ingress dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .clk_smp          (clk_smp),
    .smp_rst_n        (smp_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .nco_freq         (nco_freq),
    .hyp_start        (hyp_start),
    .abort            (abort),
    .fill_start       (fill_start),
    .first_period     (first_period),
    .fill_done        (fill_done),
    .chip_fill_start  (chip_fill_start),
    .chip_fill_done   (chip_fill_done),
    .snapshot_restart (snapshot_restart),
    .smp_reset_active (smp_reset_active),
    .fill_we          (fill_we),
    .fill_addr        (fill_addr),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .chip_re          (chip_re),
    .chip_addr        (chip_addr),
    .chip_rdata       (chip_rdata)
  );

  // ---------------------------------------------------------------- vectors
  logic [32:0] beats  [4096];
  logic [23:0] points [4096];
  logic [31:0] chips  [32];
  logic [31:0] params [4];
  int          beat_total;
  int          periods;
  int          errors = 0;

  initial begin
    $readmemh({data_dir, "/params.hex"}, params);
    $readmemh({data_dir, "/points.hex"}, points);
    if (test_name == "chip") begin
      $readmemh({data_dir, "/chips.hex"}, chips);
    end else begin
      $readmemh({data_dir, "/beats.hex"}, beats);
    end
    beat_total = int'(params[1]);
    periods    = int'(params[2]);
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t %s", $time, message);
  endtask

  // ---------------------------------------------------------------- stream source
  // The snapshot is replayed from its start after its end, and again from its
  // start after a sample reset.
  int beat_index;
  int random_state;

  initial random_state = seed;

  function automatic int next_random(input int limit);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % limit;
  endfunction

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= '0;
      s_axis_tuser  <= 1'b0;
      beat_index    <= 0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      int index;
      index = beat_index;
      if (s_axis_tvalid) index = (beat_index + 1) % beat_total;
      beat_index <= index;
      s_axis_tvalid <= next_random(100) >= stall_pct;
      {s_axis_tuser, s_axis_tdata} <= beats[index];
    end
  end

  // ---------------------------------------------------------------- FIFO scoreboard
  // Every beat that leaves the FIFO must be the oldest beat accepted since the
  // FIFO came back from its last reset.
  logic [32:0] accepted [$];
  logic        resetting = 1'b1;
  int          stale_checked = 0;

  always @(posedge clk_smp) begin
    if (!rst_acq_n || !rst_smp_n) begin
      resetting <= 1'b1;
    end else if (resetting && s_axis_tready) begin
      if (dut.u_fifo.write_binary != 0 || dut.u_fifo.read_binary != 0 || dut.u_fifo.head_valid
          || dut.u_fifo.read_gray_synced != 0 || dut.u_fifo.write_gray_synced != 0) begin
        fail("FIFO not empty when tready rises after reset");
      end
      accepted.delete();
      resetting <= 1'b0;
      if (s_axis_tvalid) accepted.push_back({s_axis_tuser, s_axis_tdata});
    end else if (!resetting && s_axis_tvalid && s_axis_tready) begin
      accepted.push_back({s_axis_tuser, s_axis_tdata});
    end
  end

  always @(posedge clk) begin
    if (!resetting && dut.u_fifo.head_valid && dut.u_fifo.head_pop) begin
      if (accepted.size() == 0) begin
        fail("beat left the FIFO that was never accepted");
      end else begin
        logic [32:0] oldest;
        oldest = accepted.pop_front();
        if (oldest != dut.u_fifo.head_beat) begin
          fail($sformatf("beat %09x left the FIFO, %09x expected", dut.u_fifo.head_beat, oldest));
        end
      end
      stale_checked++;
    end
  end

  // ---------------------------------------------------------------- tready after resets
  // Edges are counted from the raw reset pins, and tready is sampled just
  // after each clk_smp edge.
  int smp_edges_since_acq_fall = 0;
  int smp_edges_since_smp_rise = -1;
  int worst_smp_rise = 0;

  always @(posedge clk_smp) begin
    #0.01;
    if (!rst_acq_n) begin
      smp_edges_since_acq_fall++;
      if (smp_edges_since_acq_fall >= 3 && s_axis_tready) fail("tready high three edges into rst_acq_n");
    end else begin
      smp_edges_since_acq_fall = 0;
    end
    if (!rst_smp_n) begin
      smp_edges_since_smp_rise = 0;
    end else if (smp_edges_since_smp_rise >= 0) begin
      smp_edges_since_smp_rise++;
      if (s_axis_tready) begin
        if (rst_n && smp_edges_since_smp_rise > worst_smp_rise) worst_smp_rise = smp_edges_since_smp_rise;
        smp_edges_since_smp_rise = -1;
      end
    end
  end

  always @(negedge rst_smp_n) begin
    #0.01;
    if (s_axis_tready) fail("tready high after rst_smp_n fell");
  end

  // ---------------------------------------------------------------- work buffer and chip stand-ins
  logic [23:0] work [2048];
  int          write_count;
  logic [31:0] chip_pipe [3];
  logic        chip_valid_pipe [3];

  always @(posedge clk) begin
    if (fill_we) begin
      for (int lane = 0; lane < 4; lane++) begin
        work[{fill_half, fill_addr, 2'(lane)}] <= fill_data[24 * lane +: 24];
      end
      write_count <= write_count + 1;
    end
    if ((fill_done || chip_fill_done) && !fill_we) fail("done without the last write");

    chip_valid_pipe[0] <= chip_re;
    chip_pipe[0]       <= chips[chip_addr];
    chip_valid_pipe[1] <= chip_valid_pipe[0];
    chip_pipe[1]       <= chip_pipe[0];
    chip_valid_pipe[2] <= chip_valid_pipe[1];
    chip_pipe[2]       <= chip_pipe[1];
  end

  // Data outside the valid cycle is scrambled to catch a wrong latency.
  assign chip_rdata = chip_valid_pipe[2] ? chip_pipe[2] : chip_pipe[2] ^ 32'h5a5a_c3c3;

  // ---------------------------------------------------------------- control stand-in
  // A sample reset aborts the hypothesis in progress, as acq_control does.
  logic hypothesis_running = 1'b0;
  logic abort_request = 1'b0;
  logic reset_abort = 1'b0;
  logic smp_reset_seen = 1'b1;

  always @(posedge clk) begin
    smp_reset_seen <= smp_reset_active;
    reset_abort    <= smp_reset_active && !smp_reset_seen && hypothesis_running;
  end

  assign abort = abort_request | reset_abort;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_hyp_start();
    @(posedge clk);
    hyp_start <= 1'b1;
    nco_freq  <= params[0];
    hypothesis_running <= 1'b1;
    @(posedge clk);
    hyp_start <= 1'b0;
  endtask

  task automatic pulse_abort();
    @(posedge clk);
    abort_request <= 1'b1;
    hypothesis_running <= 1'b0;
    @(posedge clk);
    abort_request <= 1'b0;
  endtask

  task automatic start_fill(input logic first);
    @(posedge clk);
    fill_start   <= 1'b1;
    first_period <= first;
    write_count  <= 0;
    @(posedge clk);
    fill_start   <= 1'b0;
    first_period <= 1'b0;
  endtask

  task automatic wait_done(input logic chip_mode, output int elapsed);
    elapsed = 1;
    while (!(chip_mode ? chip_fill_done : fill_done)) begin
      @(posedge clk);
      elapsed++;
      if (elapsed > 20000) begin
        fail("fill timed out");
        return;
      end
    end
  endtask

  task automatic compare_points(input int base, input string what);
    int mismatches = 0;
    for (int point = 0; point < 2048; point++) begin
      if (work[point] !== points[base + point]) begin
        if (mismatches < 4) begin
          $display("  %s point %0d got %06x expected %06x", what, point, work[point], points[base + point]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d points differ", what, mismatches));
  endtask

  task automatic run_hypothesis(input int gap, output int longest);
    int elapsed;
    longest = 0;
    pulse_hyp_start();
    cycles(1);
    if (snapshot_restart) fail("snapshot_restart not cleared by hyp_start");
    cycles(next_random(4));
    for (int period = 0; period < periods; period++) begin
      start_fill(period == 0);
      wait_done(1'b0, elapsed);
      cycles(1);
      $display("period %0d fill %0d cycles, %0d writes", period, elapsed, write_count);
      if (period != 0 && elapsed > longest) longest = elapsed;
      if (test_name != "restart" && write_count != 512) fail("fill did not write 512 groups");
      compare_points(2048 * period, $sformatf("period %0d", period));
      if (period + 1 < periods) cycles(gap);
    end
    if (snapshot_restart !== params[3][0]) fail("snapshot_restart differs from the reference");
    hypothesis_running <= 1'b0;
  endtask

  // ---------------------------------------------------------------- reset cases
  task automatic smp_edges(input int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic reset_iteration(input int kind);
    int elapsed;
    pulse_hyp_start();
    start_fill(1'b1);
    cycles(next_random(1200));
    #(next_random(7000) * 0.001);
    case (kind)
      0: begin
        rst_smp_n = 1'b0;
        smp_edges(8 + next_random(4));
        rst_smp_n = 1'b1;
      end
      1: begin
        rst_acq_n = 1'b0;
        hypothesis_running = 1'b0;
        smp_edges(8 + next_random(4));
        rst_acq_n = 1'b1;
      end
      default: begin
        int overlap;
        overlap = next_random(6);
        if (next_random(2) == 0) rst_smp_n = 1'b0; else rst_acq_n = 1'b0;
        smp_edges(overlap);
        rst_smp_n = 1'b0;
        rst_acq_n = 1'b0;
        hypothesis_running = 1'b0;
        smp_edges(8);
        if (next_random(2) == 0) rst_smp_n = 1'b1; else rst_acq_n = 1'b1;
        smp_edges(next_random(6));
        rst_smp_n = 1'b1;
        rst_acq_n = 1'b1;
      end
    endcase
    wait (!resetting);
    cycles(4 + next_random(40));
    run_hypothesis(100, elapsed);
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin : sequence_main
    int longest;
    int elapsed;
    // The reset falls only after the synchronizers have come up, so that
    // every asynchronous reset sees an edge.
    #100;
    rst_acq_n = 1'b0;
    rst_smp_n = 1'b0;
    #200;
    rst_acq_n = 1'b1;
    rst_smp_n = 1'b1;
    cycles(40);

    case (test_name)
      "chip": begin
        @(posedge clk);
        chip_fill_start <= 1'b1;
        @(posedge clk);
        chip_fill_start <= 1'b0;
        cycles(150 + next_random(200));
        pulse_abort();
        for (int run = 0; run < 2; run++) begin
          @(posedge clk);
          chip_fill_start <= 1'b1;
          write_count     <= 0;
          @(posedge clk);
          chip_fill_start <= 1'b0;
          wait_done(1'b1, elapsed);
          cycles(2);
          $display("chip fill %0d cycles, %0d writes", elapsed, write_count);
          if (write_count != 512) fail("chip fill did not write 512 groups");
          compare_points(0, "chip fill");
        end
      end
      "reset_smp", "reset_acq", "reset_both": begin
        int kind;
        kind = test_name == "reset_smp" ? 0 : test_name == "reset_acq" ? 1 : 2;
        for (int run = 0; run < iterations; run++) begin
          reset_iteration(kind);
        end
        $display("reset iterations %0d, beats checked %0d, tready after rst_smp_n rises within %0d edges",
                 iterations, stale_checked, worst_smp_rise);
      end
      default: begin
        cycles(100);
        run_hypothesis(300, longest);
        $display("FIGURE fill_cycles %0d", longest);
        // 530 cycles at 135.036 MHz, where the sample clock limits the fill
        if (test_name == "fill" && longest > int'(530.0 * 7.405 / acq_period_ns)) fail("fill too long");
        pulse_hyp_start();
        cycles(1);
        if (snapshot_restart) fail("snapshot_restart not cleared");
      end
    endcase

    cycles(10);
    if (errors == 0 && stale_checked == 0) fail("scoreboard saw no beat");
    $display("beats checked %0d", stale_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // ---------------------------------------------------------------- trace
  int trace_cycles = 0;

  initial void'($value$plusargs("trace=%d", trace_cycles));

  always @(posedge clk) begin
    if (trace_cycles > 0 && (hyp_start || fill_start)) trace_cycles = -trace_cycles;
    if (trace_cycles < 0) begin
      $display("%0t hv=%b beat=%09x pop=%b hunt=%b fill=%b rst=%b wr=%b grp=%03x we=%b acc=%0d tv=%b tr=%b",
               $time, dut.head_valid, dut.head_beat, dut.head_pop, dut.hunting, dut.filling,
               dut.restart, dut.write_sample, dut.group, fill_we, accepted.size(), s_axis_tvalid, s_axis_tready);
      trace_cycles++;
    end
  end

  initial begin : watchdog
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
