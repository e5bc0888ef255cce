// ============================================================================
// acq_fft.sv
// FFT engine with work buffer, twiddle and code spectrum macros
// ============================================================================

module acq_fft #(
  parameter int BUTTERFLIES = acq_pkg::BUTTERFLIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         code_mode,
  input  logic         abort,
  output logic         done,
  output logic [5:0]   exponent,

  input  logic         fill_we,
  input  logic [7:0]   fill_addr,
  input  logic         fill_half,
  input  logic [95:0]  fill_data,

  input  logic         chip_re,
  input  logic [4:0]   chip_addr,
  output logic [31:0]  chip_rdata,

  input  logic         tw_we,
  input  logic [7:0]   tw_addr,
  input  logic [31:0]  tw_wdata,

  input  logic         chip_we,
  input  logic [4:0]   chip_waddr,
  input  logic [31:0]  chip_wdata,

  input  logic         wb_read_re,
  input  logic [7:0]   wb_read_addr,
  output logic [191:0] wb_read_data,

  input  logic         cs_we,
  input  logic [8:0]   cs_addr,
  input  logic [63:0]  cs_wdata
);

  localparam int LANES      = BUTTERFLIES;
  localparam int COUNT_BITS = (LANES == 2) ? 9 : 10;
  localparam int STAGES     = 8;

  // ---------------------------------------------------------------- declarations
  logic                  running;
  logic                  draining;
  logic                  code_load;
  logic                  finish;
  logic [COUNT_BITS-1:0] cycle;
  logic [2:0]            drain;
  logic [4:0]            pass;
  logic [1:0]            shift;
  logic [1:0]            next_shift;
  logic                  sticky10;
  logic                  sticky11;
  logic                  issue;
  logic                  last_pass;
  logic [STAGES-1:0]     valid_pipe;

  logic                  forward;
  logic                  inverse;
  logic                  fused;
  logic                  inword;
  logic [3:0]            bit_d;
  logic [9:0]            below_d;

  logic                  lane_clk;
  logic [COUNT_BITS-1:0] cycle_pipe [STAGES];
  logic [2:0]            twiddle_pipe [3];

  logic [9:0]            read_lo, read_hi;
  logic [1:0]            read_bank_lo, read_bank_hi;
  logic                  read_lo_active, read_hi_active;
  logic [9:0]            twiddle_index;
  logic [8:0]            twiddle_r;
  logic                  twiddle_zero, twiddle_swap;
  logic [7:0]            twiddle_addr;

  logic [1:0]            cross_bank_lo, cross_bank_hi;
  logic [47:0]           cross_lo_data, cross_hi_data;
  logic [63:0]           code_source;

  logic [9:0]            write_lo, write_hi;
  logic [1:0]            write_bank_lo, write_bank_hi;
  logic                  write_lo_active, write_hi_active;
  logic [47:0]           write_lo_data, write_hi_data;
  logic [1:0]            write_mask;

  logic [23:0]           lane_a [LANES];
  logic [23:0]           lane_b [LANES];
  logic [LANES-1:0]      lane_wide10;
  logic [LANES-1:0]      lane_wide11;

  logic [3:0]            read_hit, write_hit;
  logic [3:0]            wb_req, wb_we;
  logic [7:0]            wb_addr [4];
  logic [47:0]           wb_wdata [4];
  logic [1:0]            wb_mask [4];
  logic [47:0]           wb_rdata [4];
  logic [2:0]            read_parity;
  logic                  fill_parity;

  logic                  tw_read;
  logic                  tw_req_q, tw_we_q;
  logic [7:0]            tw_addr_q;
  logic [31:0]           tw_wdata_q;
  logic [31:0]           tw_rdata;

  logic                  cs_read;
  logic                  cs0_req, cs0_we, cs1_req, cs1_we;
  logic [7:0]            cs0_addr_q, cs1_addr_q;
  logic [63:0]           cs_wdata_q;
  logic                  cs0_mask_high;
  logic [63:0]           cs0_rdata, cs1_rdata;

  // ---------------------------------------------------------------- pass attributes
  typedef struct packed {
    logic       forward;
    logic       inverse;
    logic       fused;
    logic       inword;
    logic       last;
    logic [3:0] bit_d;
  } attributes_t;

  attributes_t attributes;
  attributes_t next_attributes;
  logic [4:0]  next_pass;
  logic        next_code_load;

  function automatic attributes_t decode(input logic [4:0] number, input logic load);
    decode.forward = (number <= 5'd10) || (number == 5'd11 && load);
    decode.fused   = (number == 5'd11) && !load;
    decode.inverse = number >= 5'd12;
    decode.inword  = (number == 5'd1) || (number == 5'd21);
    decode.last    = number == (load ? 5'd11 : 5'd21);
    if (decode.inword) begin
      decode.bit_d = 4'd9;
    end else if (number <= 5'd10) begin
      decode.bit_d = 4'(5'd11 - number);
    end else if (number == 5'd11) begin
      decode.bit_d = 4'd0;
    end else begin
      decode.bit_d = 4'(number - 5'd11);
    end
  endfunction

  assign next_pass       = start ? 5'd1 : pass + 1'b1;
  assign next_code_load  = start ? code_mode : code_load;
  assign next_attributes = decode(next_pass, next_code_load);

  assign forward   = attributes.forward;
  assign inverse   = attributes.inverse;
  assign fused     = attributes.fused;
  assign inword    = attributes.inword;
  assign last_pass = attributes.last;
  assign bit_d     = attributes.bit_d;
  assign below_d   = (10'd1 << bit_d) - 10'd1;
  assign issue     = running && !draining;

  // ---------------------------------------------------------------- pass sequencer
  // The pass number advances at the edge that loads the last write of the
  // pass, so the write side still sees the old pass and the first read of
  // the next pass, one edge later, sees the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      draining   <= 1'b0;
      code_load  <= 1'b0;
      finish     <= 1'b0;
      done       <= 1'b0;
      cycle      <= '0;
      drain      <= '0;
      pass       <= '0;
      attributes <= '0;
      exponent   <= '0;
    end else if (abort) begin
      running  <= 1'b0;
      draining <= 1'b0;
      finish   <= 1'b0;
      done     <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      draining   <= 1'b0;
      code_load  <= code_mode;
      finish     <= 1'b0;
      done       <= 1'b0;
      cycle      <= '0;
      drain      <= '0;
      pass       <= next_pass;
      attributes <= next_attributes;
      exponent   <= '0;
    end else begin
      done   <= finish;
      finish <= 1'b0;
      if (issue) begin
        cycle <= cycle + 1'b1;
        if (&cycle) begin
          draining <= 1'b1;
        end
        if (cycle == '0) begin
          exponent <= exponent + 6'(next_shift);
        end
      end
      if (running && draining) begin
        drain <= drain + 1'b1;
        if (&drain) begin
          draining <= 1'b0;
          if (last_pass) begin
            running <= 1'b0;
            finish  <= 1'b1;
          end else begin
            pass       <= next_pass;
            attributes <= next_attributes;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (abort) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], issue};
    end
  end

  // ---------------------------------------------------------------- block floating point
  assign next_shift = sticky11 ? 2'd2 : (sticky10 ? 2'd1 : 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift    <= '0;
      sticky10 <= 1'b0;
      sticky11 <= 1'b0;
    end else if (abort || start) begin
      sticky10 <= 1'b0;
      sticky11 <= 1'b0;
    end else if (issue && cycle == '0) begin
      shift    <= next_shift;
      sticky10 <= 1'b0;
      sticky11 <= 1'b0;
    end else if (valid_pipe[STAGES-1]) begin
      sticky10 <= sticky10 | (|lane_wide10);
      sticky11 <= sticky11 | (|lane_wide11);
    end
  end

  // ---------------------------------------------------------------- read address
  acq_fft_address u_read_address (
    .cycle   (cycle[8:0]),
    .bit_d   (bit_d),
    .word_lo (read_lo),
    .word_hi (read_hi),
    .bank_lo (read_bank_lo),
    .bank_hi (read_bank_hi)
  );

  // With one lane the pair order runs twice, low halves first. A pair is
  // read in both sweeps and each read is written back eight edges later with
  // the mask of its half, so both bank rules hold as for two lanes. In the
  // first and last pass the lane reads only the word that it transforms.
  assign read_lo_active = !(LANES == 1 && inword &&  cycle[COUNT_BITS-1]);
  assign read_hi_active = !(LANES == 1 && inword && !cycle[COUNT_BITS-1]);

  assign twiddle_index = inword ? {1'b0, read_lo[8:0]} : ((read_lo & below_d) << (4'd10 - bit_d));
  assign twiddle_r     = twiddle_index[8:0];
  assign twiddle_zero  = twiddle_r == 9'd0;
  assign twiddle_swap  = twiddle_r[8] && (twiddle_r[7:0] != 8'd0);
  assign twiddle_addr  = twiddle_swap ? ~twiddle_r[7:0] : twiddle_r[7:0] - 8'd1;

  // ---------------------------------------------------------------- lane clock
  acq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    cycle_pipe[0]   <= cycle;
    twiddle_pipe[0] <= {twiddle_zero, twiddle_swap, twiddle_index[9]};
    for (int s = 1; s < STAGES; s++) begin
      cycle_pipe[s] <= cycle_pipe[s-1];
    end
    for (int s = 1; s < 3; s++) begin
      twiddle_pipe[s] <= twiddle_pipe[s-1];
    end
  end

  // ---------------------------------------------------------------- read crossbar
  acq_fft_address u_cross_address (
    .cycle   (cycle_pipe[2][8:0]),
    .bit_d   (bit_d),
    .word_lo (),
    .word_hi (),
    .bank_lo (cross_bank_lo),
    .bank_hi (cross_bank_hi)
  );

  assign cross_lo_data = wb_rdata[cross_bank_lo];
  assign cross_hi_data = wb_rdata[cross_bank_hi];
  assign code_source   = cycle_pipe[2][8] ? cs1_rdata : cs0_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        slot;
    logic [47:0] inword_data;
    logic [23:0] point_a;
    logic [23:0] point_b;

    assign slot        = (LANES == 2) ? 1'(l) : cycle_pipe[2][COUNT_BITS-1];
    assign inword_data = slot ? cross_hi_data : cross_lo_data;
    assign point_a     = inword ? inword_data[23:0]  : (slot ? cross_lo_data[47:24] : cross_lo_data[23:0]);
    assign point_b     = inword ? inword_data[47:24] : (slot ? cross_hi_data[47:24] : cross_hi_data[23:0]);

    acq_fft_lane u_lane (
      .clk              (lane_clk),
      .shift            (shift),
      .forward          (forward),
      .inverse          (inverse),
      .fused            (fused),
      .point_a          (point_a),
      .point_b          (point_b),
      .twiddle_word     (tw_rdata),
      .twiddle_zero     (twiddle_pipe[2][2]),
      .twiddle_swap     (twiddle_pipe[2][1]),
      .twiddle_quadrant (twiddle_pipe[2][0] | (inword & slot)),
      .code_word        (slot ? code_source[63:32] : code_source[31:0]),
      .result_a         (lane_a[l]),
      .result_b         (lane_b[l]),
      .wide10           (lane_wide10[l]),
      .wide11           (lane_wide11[l])
    );
  end

  // ---------------------------------------------------------------- write crossbar
  acq_fft_address u_write_address (
    .cycle   (cycle_pipe[STAGES-1][8:0]),
    .bit_d   (bit_d),
    .word_lo (write_lo),
    .word_hi (write_hi),
    .bank_lo (write_bank_lo),
    .bank_hi (write_bank_hi)
  );

  assign write_lo_active = !(LANES == 1 && inword &&  cycle_pipe[STAGES-1][COUNT_BITS-1]);
  assign write_hi_active = !(LANES == 1 && inword && !cycle_pipe[STAGES-1][COUNT_BITS-1]);

  // One lane writes the half that it transformed, into both words of the pair.
  always_comb begin
    if (inword) begin
      write_lo_data = {lane_b[0], lane_a[0]};
      write_hi_data = {lane_b[LANES-1], lane_a[LANES-1]};
    end else begin
      write_lo_data = {lane_a[LANES-1], lane_a[0]};
      write_hi_data = {lane_b[LANES-1], lane_b[0]};
    end
    if (LANES == 2 || inword) begin
      write_mask = 2'b11;
    end else begin
      write_mask = cycle_pipe[STAGES-1][COUNT_BITS-1] ? 2'b10 : 2'b01;
    end
  end

  // ---------------------------------------------------------------- work buffer requests
  assign fill_parity = ^fill_addr;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] fill_lane;

    assign read_hit[b]  = issue && !abort
                        && ((read_bank_lo == 2'(b) && read_lo_active)
                         || (read_bank_hi == 2'(b) && read_hi_active));
    assign write_hit[b] = valid_pipe[STAGES-1] && !abort
                        && ((write_bank_lo == 2'(b) && write_lo_active)
                         || (write_bank_hi == 2'(b) && write_hi_active));
    assign fill_lane    = {1'(b >> 1), 1'(b) ^ 1'(b >> 1) ^ fill_parity};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_req[b] <= 1'b0;
        wb_we[b]  <= 1'b0;
      end else begin
        wb_req[b] <= read_hit[b] || write_hit[b] || fill_we || wb_read_re;
        wb_we[b]  <= !read_hit[b] && (write_hit[b] || fill_we);
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit[b]) begin
        wb_addr[b] <= (read_bank_hi == 2'(b)) ? read_hi[9:2] : read_lo[9:2];
      end else if (write_hit[b]) begin
        wb_addr[b]  <= (write_bank_hi == 2'(b)) ? write_hi[9:2] : write_lo[9:2];
        wb_wdata[b] <= (write_bank_hi == 2'(b)) ? write_hi_data : write_lo_data;
        wb_mask[b]  <= write_mask;
      end else if (fill_we) begin
        wb_addr[b]  <= fill_addr;
        wb_wdata[b] <= {2{fill_data[24*fill_lane +: 24]}};
        wb_mask[b]  <= {fill_half, !fill_half};
      end else if (wb_read_re) begin
        wb_addr[b] <= wb_read_addr;
      end
    end
  end

  acq_sram_256x48 u_wb0 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (wb_req[0]),
    .we    (wb_we[0]),
    .addr  (wb_addr[0]),
    .wdata (wb_wdata[0]),
    .wmask ({{24{wb_mask[0][1]}}, {24{wb_mask[0][0]}}}),
    .rdata (wb_rdata[0])
  );

  acq_sram_256x48 u_wb1 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (wb_req[1]),
    .we    (wb_we[1]),
    .addr  (wb_addr[1]),
    .wdata (wb_wdata[1]),
    .wmask ({{24{wb_mask[1][1]}}, {24{wb_mask[1][0]}}}),
    .rdata (wb_rdata[1])
  );

  acq_sram_256x48 u_wb2 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (wb_req[2]),
    .we    (wb_we[2]),
    .addr  (wb_addr[2]),
    .wdata (wb_wdata[2]),
    .wmask ({{24{wb_mask[2][1]}}, {24{wb_mask[2][0]}}}),
    .rdata (wb_rdata[2])
  );

  acq_sram_256x48 u_wb3 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (wb_req[3]),
    .we    (wb_we[3]),
    .addr  (wb_addr[3]),
    .wdata (wb_wdata[3]),
    .wmask ({{24{wb_mask[3][1]}}, {24{wb_mask[3][0]}}}),
    .rdata (wb_rdata[3])
  );

  // ---------------------------------------------------------------- window read data
  always_ff @(posedge clk) begin
    read_parity <= {read_parity[1:0], ^wb_read_addr};
  end

  for (genvar k = 0; k < 4; k++) begin : g_read_lane
    assign wb_read_data[48*k +: 48] = wb_rdata[{1'(k >> 1), 1'(k) ^ 1'(k >> 1) ^ read_parity[2]}];
  end

  // ---------------------------------------------------------------- twiddle octant
  assign tw_read = issue && !abort && !fused && !twiddle_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_req_q <= 1'b0;
      tw_we_q  <= 1'b0;
    end else begin
      tw_req_q <= tw_read || tw_we;
      tw_we_q  <= !tw_read && tw_we;
    end
  end

  always_ff @(posedge clk) begin
    tw_addr_q <= tw_read ? twiddle_addr : tw_addr;
    if (tw_we) begin
      tw_wdata_q <= tw_wdata;
    end
  end

  acq_sram_256x32 u_tw (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (tw_req_q),
    .we    (tw_we_q),
    .addr  (tw_addr_q),
    .wdata (tw_wdata_q),
    .wmask ('1),
    .rdata (tw_rdata)
  );

  // ---------------------------------------------------------------- code spectrum
  assign cs_read = issue && !abort && fused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs0_req <= 1'b0;
      cs0_we  <= 1'b0;
      cs1_req <= 1'b0;
      cs1_we  <= 1'b0;
    end else begin
      cs0_req <= (cs_read && !cycle[8]) || chip_we || chip_re || (cs_we && !cs_addr[8]);
      cs0_we  <= !cs_read && (chip_we || (cs_we && !cs_addr[8]));
      cs1_req <= (cs_read && cycle[8]) || (cs_we && cs_addr[8]);
      cs1_we  <= !cs_read && cs_we && cs_addr[8];
    end
  end

  always_ff @(posedge clk) begin
    if (cs_read) begin
      cs0_addr_q <= cycle[7:0];
    end else if (chip_we) begin
      cs0_addr_q <= {3'd0, chip_waddr};
    end else if (chip_re) begin
      cs0_addr_q <= {3'd0, chip_addr};
    end else begin
      cs0_addr_q <= cs_addr[7:0];
    end
    cs1_addr_q <= cs_read ? cycle[7:0] : cs_addr[7:0];
    if (chip_we || cs_we) begin
      cs_wdata_q    <= chip_we ? {32'd0, chip_wdata} : cs_wdata;
      cs0_mask_high <= !chip_we;
    end
  end

  acq_sram_256x64 u_cs0 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (cs0_req),
    .we    (cs0_we),
    .addr  (cs0_addr_q),
    .wdata (cs_wdata_q),
    .wmask ({{32{cs0_mask_high}}, 32'hFFFF_FFFF}),
    .rdata (cs0_rdata)
  );

  acq_sram_256x64 u_cs1 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (cs1_req),
    .we    (cs1_we),
    .addr  (cs1_addr_q),
    .wdata (cs_wdata_q),
    .wmask ('1),
    .rdata (cs1_rdata)
  );

  assign chip_rdata = cs0_rdata[31:0];

  // ---------------------------------------------------------------- assertions
  // Every pass read of a bank is tracked for eight edges and must meet its
  // write there. An abort drops the reads in flight together with their writes.
  logic [3:0] pass_read_q;
  logic [3:0] pass_write_q;
  logic [3:0] track_read [STAGES];
  logic [7:0] track_addr [STAGES][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_read_q  <= '0;
      pass_write_q <= '0;
      for (int s = 0; s < STAGES; s++) begin
        track_read[s] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        assert (!(read_hit[b] && write_hit[b]));
        assert (!((read_hit[b] || write_hit[b]) && (fill_we || wb_read_re)));
        if (track_read[STAGES-1][b]) begin
          assert (pass_write_q[b] && wb_addr[b] == track_addr[STAGES-1][b]);
        end
        if (pass_write_q[b]) begin
          assert (track_read[STAGES-1][b]);
        end
      end
      pass_read_q   <= read_hit;
      pass_write_q  <= write_hit;
      track_read[0] <= abort ? 4'd0 : pass_read_q;
      for (int s = 1; s < STAGES; s++) begin
        track_read[s] <= abort ? 4'd0 : track_read[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      track_addr[0][b] <= wb_addr[b];
    end
    for (int s = 1; s < STAGES; s++) begin
      track_addr[s] <= track_addr[s-1];
    end
  end

endmodule
