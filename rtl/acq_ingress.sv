// ============================================================================
// acq_ingress.sv
// Sample ingress, carrier wipe-off and work-buffer fill
// ============================================================================

module acq_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [31:0] nco_freq,
  input  logic        hyp_start,
  input  logic        abort,
  input  logic        fill_start,
  input  logic        first_period,
  output logic        fill_done,
  input  logic        chip_fill_start,
  output logic        chip_fill_done,
  output logic        snapshot_restart,
  output logic        smp_reset_active,

  output logic        fill_we,
  output logic [7:0]  fill_addr,
  output logic        fill_half,
  output logic [95:0] fill_data,

  output logic        chip_re,
  output logic [4:0]  chip_addr,
  input  logic [31:0] chip_rdata
);

  logic        head_valid;
  logic [32:0] head_beat;
  logic        head_pop;

  logic        filling;
  logic        first;
  logic        hunting;
  logic        origin;
  logic        chip_active;
  logic [2:0]  chip_wait;

  logic        clk_nco;
  logic        clk_fill;
  logic        clk_chip;

  logic [31:0] phase;
  logic [31:0] phase_mid;
  logic [8:0]  group;
  logic [4:0]  lane_i [4];
  logic [4:0]  lane_q [4];
  logic [32:0] window;
  logic [5:0]  window_count;

  // ---------------------------------------------------------------- sample FIFO
  acq_async_fifo u_fifo (
    .clk_smp          (clk_smp),
    .smp_rst_n        (smp_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_reset_active (smp_reset_active),
    .head_valid       (head_valid),
    .head_beat        (head_beat),
    .head_pop         (head_pop)
  );

  // ---------------------------------------------------------------- beat decisions
  // group holds the last group written, so the group in work is group + 1.
  // A tuser beat in period 0 first takes one cycle to return the phase and
  // group to the snapshot start, and origin keeps it from doing so twice.
  logic        odd_half;
  logic        last_group;
  logic        head_tuser;
  logic        discard;
  logic        restart;
  logic        write_sample;

  assign odd_half   = ~group[0];
  assign last_group = group == 9'd510;
  assign head_tuser = head_beat[32];

  assign discard      = head_valid & hunting & ~head_tuser;
  assign restart      = filling & ~abort & head_valid & head_tuser & first & ~odd_half & ~origin;
  assign write_sample = filling & ~abort & head_valid & ~discard & ~restart;
  assign head_pop     = discard | (write_sample & odd_half);

  // ---------------------------------------------------------------- chip window
  // The chip (1023 i) >> 11 of lane k lies 0, 1 or 2 chips above the window
  // start, as the group in work sets, and each group moves the window by 1 or 2.
  logic        offset_low;
  logic        offset_high;
  logic        chip_ready;
  logic        write_chip;
  logic        chip_request;
  logic        chip_load;
  logic [3:0]  lane_chip;

  assign offset_low   = ~group[8] & (group != 9'd255);
  assign offset_high  = group != 9'd511;
  assign chip_ready   = window_count > {4'd0, offset_low, ~offset_low};
  assign write_chip   = chip_active & ~abort & chip_ready;
  assign chip_request = chip_active & ~abort & ~chip_ready & ~chip_re & ~(|chip_wait);
  assign chip_load    = chip_wait[2];

  assign lane_chip[0] = window[0];
  assign lane_chip[1] = offset_low  ? window[1] : window[0];
  assign lane_chip[2] = offset_high ? window[1] : window[0];
  assign lane_chip[3] = offset_low  ? window[2] : window[1];

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling          <= 1'b0;
      first            <= 1'b0;
      hunting          <= 1'b1;
      origin           <= 1'b0;
      chip_active      <= 1'b0;
      chip_re          <= 1'b0;
      chip_wait        <= 3'd0;
      snapshot_restart <= 1'b0;
      fill_we          <= 1'b0;
      fill_done        <= 1'b0;
      chip_fill_done   <= 1'b0;
    end else begin
      filling     <= fill_start | (filling & ~abort & ~(write_sample & last_group));
      chip_active <= chip_fill_start | (chip_active & ~abort & ~(write_chip & last_group));
      chip_re     <= chip_request;
      chip_wait   <= abort ? 3'd0 : {chip_wait[1:0], chip_re};

      if (fill_start) begin
        first <= first_period;
      end

      if (hyp_start | abort) begin
        hunting <= 1'b1;
      end else if (restart | write_sample) begin
        hunting <= 1'b0;
      end

      if (hyp_start) begin
        origin <= 1'b0;
      end else if (restart) begin
        origin <= 1'b1;
      end else if (write_sample) begin
        origin <= 1'b0;
      end

      if (hyp_start) begin
        snapshot_restart <= 1'b0;
      end else if (write_sample & ~first & head_tuser & ~odd_half) begin
        snapshot_restart <= 1'b1;
      end

      fill_we        <= write_sample | write_chip;
      fill_done      <= write_sample & last_group;
      chip_fill_done <= write_chip & last_group;
    end
  end

  // ---------------------------------------------------------------- clock gates
  acq_clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (filling),
    .test_enable (scan_en),
    .gated_clk   (clk_nco)
  );

  acq_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (filling | chip_active | chip_fill_start),
    .test_enable (scan_en),
    .gated_clk   (clk_fill)
  );

  // The chip gate stays open while the reset is low: a reset that is already
  // low when simulation starts gives the chip staging no edge otherwise.
  acq_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_chip)
  );

  // ---------------------------------------------------------------- NCO
  // phase is the phase of lane 0 of the group in work, phase_mid that of lane 2.
  logic [31:0] freq_step;
  logic [31:0] lane_phase [4];

  assign freq_step     = {nco_freq[29:0], 2'b00};
  assign lane_phase[0] = phase;
  assign lane_phase[1] = phase + nco_freq;
  assign lane_phase[2] = phase_mid;
  assign lane_phase[3] = phase_mid + nco_freq;

  always_ff @(posedge clk_nco or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 32'd0;
      phase_mid <= 32'd0;
    end else if (restart) begin
      phase     <= 32'd0;
      phase_mid <= {nco_freq[30:0], 1'b0};
    end else if (write_sample) begin
      phase     <= phase + freq_step;
      phase_mid <= phase_mid + freq_step;
    end
  end

  // ---------------------------------------------------------------- wipe-off
  function automatic logic signed [4:0] component(input logic [1:0] code);
    return code[1] ? (code[0] ? -5'sd3 : -5'sd1) : (code[0] ? 5'sd3 : 5'sd1);
  endfunction

  // The carrier of sector k is j^(k/2) times 2+j (k even) or 1+2j (k odd), so
  // the product with the conjugate is one of two sums turned by (-j)^(k/2).
  function automatic logic [9:0] wipe(input logic [3:0] sample, input logic [2:0] sector);
    logic signed [4:0] sample_i;
    logic signed [4:0] sample_q;
    logic signed [4:0] turn_i;
    logic signed [4:0] turn_q;
    sample_i = component(sample[1:0]);
    sample_q = component(sample[3:2]);
    if (sector[0]) begin
      turn_i = sample_i + (sample_q <<< 1);
      turn_q = sample_q - (sample_i <<< 1);
    end else begin
      turn_i = (sample_i <<< 1) + sample_q;
      turn_q = (sample_q <<< 1) - sample_i;
    end
    case (sector[2:1])
      2'd0:    return {turn_q, turn_i};
      2'd1:    return {-turn_i, turn_q};
      2'd2:    return {-turn_q, -turn_i};
      default: return {turn_i, -turn_q};
    endcase
  endfunction

  // ---------------------------------------------------------------- group write
  logic [15:0] half_beat;

  assign half_beat = odd_half ? head_beat[31:16] : head_beat[15:0];

  // A reset that is already low when simulation starts gives this gated
  // register no edge, so the chip fill reloads the group as well.
  always_ff @(posedge clk_fill or negedge rst_n) begin
    if (!rst_n) begin
      group <= 9'h1ff;
    end else if (restart | abort | chip_fill_start) begin
      group <= 9'h1ff;
    end else if (write_sample | write_chip) begin
      group <= group + 9'd1;
    end
  end

  // The lanes are reset to zero. Every write sets bit 0 of lane_i, so
  // without a reset synthesis held that bit at constant 1, and the netlist
  // then differed from this register in the states before the first write.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk_fill or negedge rst_n) begin
      if (!rst_n) begin
        lane_i[lane] <= 5'h00;
        lane_q[lane] <= 5'h00;
      end else if (write_chip) begin
        lane_i[lane] <= lane_chip[lane] ? 5'h1f : 5'h01;
        lane_q[lane] <= 5'h00;
      end else if (write_sample) begin
        {lane_q[lane], lane_i[lane]} <= wipe(half_beat[4*lane +: 4], lane_phase[lane][31:29]);
      end
    end

    assign fill_data[24*lane +: 24] = {{7{lane_q[lane][4]}}, lane_q[lane],
                                       {7{lane_i[lane][4]}}, lane_i[lane]};
  end

  assign fill_addr = group[7:0];
  assign fill_half = group[8];

  // ---------------------------------------------------------------- chip staging
  // A word is fetched only when the window runs short, and at that point it
  // still holds no chip (first word) or exactly one.
  always_ff @(posedge clk_chip or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 6'd0;
      chip_addr    <= 5'd0;
    end else if (abort) begin
      window_count <= 6'd0;
      chip_addr    <= 5'd0;
    end else if (chip_load) begin
      window_count <= window_count + 6'd32;
      chip_addr    <= chip_addr + 5'd1;
    end else if (write_chip) begin
      window_count <= last_group ? 6'd0 : window_count - (offset_high ? 6'd2 : 6'd1);
    end
  end

  always_ff @(posedge clk_chip) begin
    if (chip_load) begin
      window <= window_count[0] ? {chip_rdata, window[0]} : {1'b0, chip_rdata};
    end else if (write_chip) begin
      window <= offset_high ? window >> 2 : window >> 1;
    end
  end

endmodule
