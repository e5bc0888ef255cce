// ============================================================================
// acq_corner_turn.sv
// Correlation matrix store and slipped corner-turn reader
// ============================================================================

module acq_corner_turn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  output logic        done,
  input  logic [31:0] signs,
  input  logic [31:0] slip_rate,
  input  logic [15:0] block_index,
  output logic [5:0]  block_exponent,

  input  logic        cm_we,
  input  logic [1:0]  cm_bank,
  input  logic [7:0]  cm_addr,
  input  logic [63:0] cm_wdata,
  input  logic        rexp_we,
  input  logic [4:0]  rexp_period,
  input  logic [5:0]  rexp_value,

  output logic        out_valid,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic        out_last
);

  // -(-128) is given as 127.
  function automatic logic [7:0] negate(input logic [7:0] x);
    negate = (x == 8'h80) ? 8'h7f : -x;
  endfunction

  // ---------------------------------------------------------------- row exponents
  // Kept as a shift register rather than an addressed file, to avoid a
  // 32-way read mux. Rows arrive in period order, so the head holds period 0
  // after a block's 32 rows. Each stage 1 sample rotates the register, which
  // keeps the head at the period of stage 1 and returns it to period 0 after
  // 4,096 samples. Period 0 also restarts the running maximum.
  logic       rexp_clk;
  logic [5:0] exponent [32];
  logic [5:0] row_max;
  logic       s1_valid;

  acq_clock_gate u_rexp_gate (
    .clk         (clk),
    .enable      (rexp_we || s1_valid),
    .test_enable (scan_en),
    .gated_clk   (rexp_clk)
  );

  always_ff @(posedge rexp_clk) begin
    for (int k = 0; k < 31; k++) begin
      exponent[k] <= exponent[k + 1];
    end
    exponent[31] <= s1_valid ? exponent[0] : rexp_value;
    if (rexp_we && (rexp_period == 5'd0 || rexp_value > row_max)) begin
      row_max <= rexp_value;
    end
  end

  // ---------------------------------------------------------------- block values
  logic        start_clk;
  logic [31:0] signs_q;

  acq_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    signs_q        <= signs;
    block_exponent <= row_max;
  end

  // ---------------------------------------------------------------- stream control
  logic busy;
  logic s0_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s0_last;
  logic s6_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      s0_valid  <= 1'b0;
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s5_valid  <= 1'b0;
      s6_valid  <= 1'b0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (abort) begin
      busy      <= 1'b0;
      s0_valid  <= 1'b0;
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s5_valid  <= 1'b0;
      s6_valid  <= 1'b0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (s6_valid && s6_last) begin
        busy <= 1'b0;
      end
      if (start) begin
        s0_valid <= 1'b1;
      end else if (s0_last) begin
        s0_valid <= 1'b0;
      end
      s1_valid  <= s0_valid;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      s5_valid  <= s4_valid;
      s6_valid  <= s5_valid;
      out_valid <= s6_valid;
      out_last  <= s6_valid && s6_last;
    end
  end

  assign done = out_last;

  // ---------------------------------------------------------------- sample counter
  // The accumulator holds A + 32768, so its upper half is the rounded slip.
  // Each block's base is the last accumulator value plus R, which relies on
  // blocks of a hypothesis starting in index order from block 0.
  logic        stream_clk;
  logic [6:0]  delay;
  logic [4:0]  period;
  logic [31:0] accumulator;
  logic [31:0] base;
  logic [31:0] accumulator_next;

  acq_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  assign s0_last          = s0_valid && (delay == 7'd127) && (period == 5'd31);
  assign accumulator_next = accumulator + slip_rate;

  always_ff @(posedge stream_clk) begin
    if (start) begin
      delay  <= '0;
      period <= '0;
      if (block_index == 16'd0) begin
        accumulator <= 32'h0000_8000;
        base        <= 32'h0000_8000;
      end else begin
        accumulator <= base;
      end
    end else begin
      period <= period + 5'd1;
      if (period == 5'd31) begin
        delay       <= delay + 7'd1;
        accumulator <= base;
      end else begin
        accumulator <= accumulator_next;
      end
      if (s0_last) begin
        base <= accumulator_next;
      end
    end
  end

  // ---------------------------------------------------------------- slip add
  logic [15:0] slip;
  logic [7:0]  bin_sum;
  logic [8:0]  bin_high;
  logic [6:0]  s1_bin;
  logic        s1_in_range;
  logic [4:0]  s1_period;
  logic        s1_last;

  assign slip     = accumulator[31:16];
  assign bin_sum  = {1'b0, delay} + {1'b0, slip[6:0]};
  assign bin_high = slip[15:7];

  always_ff @(posedge stream_clk) begin
    s1_bin      <= bin_sum[6:0];
    s1_in_range <= bin_sum[7] ? (bin_high == 9'h1ff) : (bin_high == 9'h000);
    s1_period   <= period;
    s1_last     <= s0_last;
  end

  // ---------------------------------------------------------------- bank decode
  logic [5:0] row_exponent;
  logic [5:0] exponent_gap;
  logic [3:0] s2_read;
  logic [7:0] s2_addr;
  logic [1:0] s2_bank;
  logic [1:0] s2_lane;
  logic       s2_in_range;
  logic [2:0] s2_shift;
  logic       s2_negate;
  logic       s2_last;

  assign row_exponent = exponent[0];
  assign exponent_gap = block_exponent - row_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_read <= '0;
    end else if (abort) begin
      s2_read <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        s2_read[b] <= s1_valid && s1_in_range && (s1_period[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    s2_addr     <= {s1_period[4:2], s1_bin[6:2]};
    s2_bank     <= s1_period[1:0];
    s2_lane     <= s1_bin[1:0];
    s2_in_range <= s1_in_range;
    s2_shift    <= (exponent_gap > 6'd7) ? 3'd7 : exponent_gap[2:0];
    s2_negate   <= signs_q[s1_period];
    s2_last     <= s1_last;
  end

  // ---------------------------------------------------------------- macro requests
  // One address register sits at each macro, because the four macros are
  // placed far apart. The window writes only while no block is read.
  logic        wdata_clk;
  logic [63:0] wdata_q;
  logic [3:0]  bank_req;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr  [4];
  logic [63:0] bank_rdata [4];
  logic [3:0]  bank_write;

  acq_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (cm_we),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= cm_wdata;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = cm_we && (cm_bank == 2'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= '0;
      bank_we  <= '0;
    end else begin
      bank_req <= bank_write | s2_read;
      bank_we  <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_write[b] || s2_read[b]) begin
        bank_addr[b] <= cm_we ? cm_addr : s2_addr;
      end
    end
  end

  acq_sram_256x64 u_cm0 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (bank_req[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata_q),
    .wmask ('1),
    .rdata (bank_rdata[0])
  );

  acq_sram_256x64 u_cm1 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (bank_req[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata_q),
    .wmask ('1),
    .rdata (bank_rdata[1])
  );

  acq_sram_256x64 u_cm2 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (bank_req[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (wdata_q),
    .wmask ('1),
    .rdata (bank_rdata[2])
  );

  acq_sram_256x64 u_cm3 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (bank_req[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (wdata_q),
    .wmask ('1),
    .rdata (bank_rdata[3])
  );

  // ---------------------------------------------------------------- read latency
  logic [1:0] s3_bank,     s4_bank,     s5_bank;
  logic [1:0] s3_lane,     s4_lane,     s5_lane;
  logic       s3_in_range, s4_in_range, s5_in_range;
  logic [2:0] s3_shift,    s4_shift,    s5_shift;
  logic       s3_negate,   s4_negate,   s5_negate;
  logic       s3_last,     s4_last,     s5_last;

  always_ff @(posedge stream_clk) begin
    s3_bank     <= s2_bank;
    s3_lane     <= s2_lane;
    s3_in_range <= s2_in_range;
    s3_shift    <= s2_shift;
    s3_negate   <= s2_negate;
    s3_last     <= s2_last;

    s4_bank     <= s3_bank;
    s4_lane     <= s3_lane;
    s4_in_range <= s3_in_range;
    s4_shift    <= s3_shift;
    s4_negate   <= s3_negate;
    s4_last     <= s3_last;

    s5_bank     <= s4_bank;
    s5_lane     <= s4_lane;
    s5_in_range <= s4_in_range;
    s5_shift    <= s4_shift;
    s5_negate   <= s4_negate;
    s5_last     <= s4_last;
  end

  // ---------------------------------------------------------------- bin select
  logic [63:0] read_word;
  logic [15:0] sample;
  logic [2:0]  s6_shift;
  logic        s6_negate;

  assign read_word = bank_rdata[s5_bank];

  always_ff @(posedge stream_clk) begin
    sample    <= s5_in_range ? read_word[16*s5_lane +: 16] : 16'd0;
    s6_shift  <= s5_shift;
    s6_negate <= s5_negate;
    s6_last   <= s5_last;
  end

  // ---------------------------------------------------------------- scale and sign
  logic [7:0] scaled_i;
  logic [7:0] scaled_q;

  assign scaled_i = $signed(sample[7:0])  >>> s6_shift;
  assign scaled_q = $signed(sample[15:8]) >>> s6_shift;

  always_ff @(posedge stream_clk) begin
    out_i <= s6_negate ? negate(scaled_i) : scaled_i;
    out_q <= s6_negate ? negate(scaled_q) : scaled_q;
  end

endmodule
