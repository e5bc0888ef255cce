// ============================================================================
// acq_window.sv
// Output window, scaling and matrix row or code spectrum store
// ============================================================================

module acq_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         code_mode,
  input  logic         abort,
  output logic         done,
  input  logic [10:0]  window_start,
  input  logic [4:0]   period,
  input  logic [5:0]   fft_exponent,

  output logic         wb_read_re,
  output logic [7:0]   wb_read_addr,
  input  logic [191:0] wb_read_data,

  output logic         cs_we,
  output logic [8:0]   cs_addr,
  output logic [63:0]  cs_wdata,

  output logic         cm_we,
  output logic [1:0]   cm_bank,
  output logic [7:0]   cm_addr,
  output logic [63:0]  cm_wdata,

  output logic         rexp_we,
  output logic [4:0]   rexp_period,
  output logic [5:0]   rexp_value
);

  // ---------------------------------------------------------------- helpers
  // Bit r is set when x does not fit 8 + r bits.
  function automatic logic [3:0] over_range(input logic [11:0] x);
    over_range[0] = ~(&x[11:7] | ~|x[11:7]);
    over_range[1] = ~(&x[11:8] | ~|x[11:8]);
    over_range[2] = ~(&x[11:9] | ~|x[11:9]);
    over_range[3] = ~(&x[11:10] | ~|x[11:10]);
  endfunction

  function automatic logic [7:0] scale(input logic [11:0] x, input logic [2:0] r);
    case (r)
      3'd0:    scale = x[7:0];
      3'd1:    scale = x[8:1];
      3'd2:    scale = x[9:2];
      3'd3:    scale = x[10:3];
      default: scale = x[11:4];
    endcase
  endfunction

  // -(-128) is stored as 127.
  function automatic logic [7:0] negate(input logic [7:0] x);
    negate = (x == 8'h80) ? 8'h7f : -x;
  endfunction

  // ---------------------------------------------------------------- read sequencer
  logic       reading;
  logic       write_pass;
  logic       code_q;
  logic [4:0] period_q;
  logic [8:0] read_count;
  logic       read_end;
  logic [8:0] row_group;

  assign read_end  = code_q ? (read_count == 9'd511) : (read_count == 9'd32);
  assign row_group = window_start[10:2] + read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (abort) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (read_end && write_pass) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      code_q     <= code_mode;
      period_q   <= period;
      write_pass <= 1'b0;
      read_count <= '0;
    end else if (reading) begin
      read_count <= read_end ? '0 : read_count + 9'd1;
      if (read_end) begin
        write_pass <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- read request
  // In code mode every group is read twice, once for each word pair.
  logic       req_write;
  logic       req_first;
  logic       req_last;
  logic       req_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_read_re <= 1'b0;
    end else begin
      wb_read_re <= reading && !abort;
    end
  end

  always_ff @(posedge clk) begin
    wb_read_addr <= code_q ? read_count[8:1] : row_group[7:0];
    req_select   <= code_q ? read_count[0]   : row_group[8];
    req_write    <= write_pass;
    req_first    <= (read_count == 9'd0);
    req_last     <= read_end;
  end

  // ---------------------------------------------------------------- read latency
  logic [2:0] delay_valid;
  logic [3:0] delay_tag [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else if (abort) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], wb_read_re};
    end
  end

  always_ff @(posedge clk) begin
    delay_tag[0] <= {req_write, req_first, req_last, req_select};
    delay_tag[1] <= delay_tag[0];
    delay_tag[2] <= delay_tag[1];
  end

  // ---------------------------------------------------------------- data register
  logic        data_clk;
  logic [23:0] lane_low  [4];
  logic [23:0] lane_high [4];
  logic [23:0] pick      [4];
  logic [23:0] point     [4];
  logic        tag_select;

  assign tag_select = delay_tag[2][0];

  acq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (delay_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_low[k]  = wb_read_data[48*k +: 24];
      lane_high[k] = wb_read_data[48*k + 24 +: 24];
    end
    if (code_q) begin
      pick[0] = tag_select ? lane_low[2]  : lane_low[0];
      pick[1] = tag_select ? lane_low[3]  : lane_low[1];
      pick[2] = tag_select ? lane_high[2] : lane_high[0];
      pick[3] = tag_select ? lane_high[3] : lane_high[1];
    end else begin
      for (int k = 0; k < 4; k++) begin
        pick[k] = tag_select ? lane_high[k] : lane_low[k];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    point <= pick;
  end

  // ---------------------------------------------------------------- data stage
  logic data_max;
  logic data_write;
  logic data_first;
  logic data_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_max   <= 1'b0;
      data_write <= 1'b0;
    end else if (abort) begin
      data_max   <= 1'b0;
      data_write <= 1'b0;
    end else begin
      data_max   <= delay_valid[2] && !delay_tag[2][3];
      data_write <= delay_valid[2] &&  delay_tag[2][3];
    end
  end

  always_ff @(posedge clk) begin
    data_first <= delay_tag[2][2];
    data_last  <= delay_tag[2][1];
  end

  // ---------------------------------------------------------------- maximum pass
  // A row window that starts off a group boundary keeps only part of its
  // first and last group.
  logic [1:0] offset;
  logic [3:0] kept;
  logic [3:0] hits;
  logic [3:0] overflow;
  logic [2:0] shift;

  assign offset = window_start[1:0];

  always_comb begin
    hits = '0;
    for (int k = 0; k < 4; k++) begin
      kept[k] = code_q || !((data_first && k < offset) || (data_last && k >= offset));
      if (kept[k]) begin
        hits = hits | over_range(point[k][11:0]) | over_range(point[k][23:12]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      overflow <= '0;
    end else if (data_max) begin
      overflow <= overflow | hits;
    end
  end

  always_comb begin
    if      (overflow[3]) shift = 3'd4;
    else if (overflow[2]) shift = 3'd3;
    else if (overflow[1]) shift = 3'd2;
    else if (overflow[0]) shift = 3'd1;
    else                  shift = 3'd0;
  end

  // ---------------------------------------------------------------- write pass
  logic         write_clk;
  logic [15:0]  scaled [4];
  logic [63:0]  previous;
  logic [127:0] joined;
  logic [63:0]  row_word;
  logic [63:0]  code_word;
  logic [63:0]  write_data;

  acq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (data_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled[k] = {scale(point[k][23:12], shift), scale(point[k][11:0], shift)};
      code_word[16*k +: 16] = {negate(scaled[k][15:8]), scaled[k][7:0]};
    end
    joined   = {scaled[3], scaled[2], scaled[1], scaled[0], previous};
    row_word = joined[16*offset +: 64];
  end

  always_ff @(posedge write_clk) begin
    previous   <= {scaled[3], scaled[2], scaled[1], scaled[0]};
    write_data <= code_q ? code_word : row_word;
  end

  // ---------------------------------------------------------------- write port
  logic       write_issue;
  logic       last_write;
  logic [8:0] write_count;

  assign write_issue = data_write && (code_q || !data_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_we      <= 1'b0;
      cs_we      <= 1'b0;
      rexp_we    <= 1'b0;
      last_write <= 1'b0;
      done       <= 1'b0;
    end else if (abort) begin
      cm_we      <= 1'b0;
      cs_we      <= 1'b0;
      rexp_we    <= 1'b0;
      last_write <= 1'b0;
      done       <= 1'b0;
    end else begin
      cm_we      <= write_issue && !code_q;
      cs_we      <= write_issue &&  code_q;
      rexp_we    <= write_issue && !code_q && data_last;
      last_write <= write_issue && data_last;
      done       <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_count <= '0;
    end else if (cm_we || cs_we) begin
      write_count <= write_count + 9'd1;
    end
    if (write_issue && data_last) begin
      rexp_value <= fft_exponent + 6'(shift);
    end
  end

  assign cm_wdata    = write_data;
  assign cm_bank     = period_q[1:0];
  assign cm_addr     = {period_q[4:2], write_count[4:0]};
  assign rexp_period = period_q;

  assign cs_wdata    = write_data;
  assign cs_addr     = {write_count[8:4], write_count[0], write_count[3:1]};

endmodule
