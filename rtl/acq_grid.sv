// ============================================================================
// acq_grid.sv
// Noncoherent power grid with read-modify-write of its macros
// ============================================================================

module acq_grid (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               first_block,
  input  logic [5:0]         block_exponent,
  input  logic               abort,
  input  logic               in_valid,
  input  logic signed [12:0] in_i,
  input  logic signed [12:0] in_q,
  input  logic               in_last,
  output logic               cell_valid,
  output logic [15:0]        cell_value,
  output logic [6:0]         cell_delay,
  output logic [4:0]         cell_bin,
  output logic               cell_last,
  output logic [27:0]        grid_sum,
  output logic [5:0]         grid_exponent
);

  // ---------------------------------------------------------------- block setup
  logic        first;
  logic [4:0]  shift;
  logic [8:0]  shift_wide;

  // 10 + 2 (G - E) lies in -116 to 136 for 6-bit exponents
  assign shift_wide = 9'd10 + {2'b00, grid_exponent, 1'b0} - {2'b00, block_exponent, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first         <= 1'b0;
      shift         <= '0;
      grid_exponent <= '0;
    end else if (start) begin
      first <= first_block;
      if (first_block) begin
        grid_exponent <= block_exponent;
        shift         <= 5'd10;
      end else if (shift_wide[8]) begin
        shift <= 5'd0;
      end else if (shift_wide[7:5] != 3'd0) begin
        shift <= 5'd31;
      end else begin
        shift <= shift_wide[4:0];
      end
    end
  end

  // ---------------------------------------------------------------- pipeline control
  // Stage 1 holds partial squares, 2 the power, 3 the shifted power, 4 the
  // old cell value, 5 the new one and 6 the cell outputs.
  logic        active;
  logic [11:0] in_count;
  logic [11:0] select_count;
  logic [5:1]  stage_valid;
  logic [5:1]  stage_last;
  logic [11:0] update_index;
  logic [11:0] cell_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      in_count     <= '0;
      select_count <= '0;
      stage_valid  <= '0;
      stage_last   <= '0;
      cell_valid   <= 1'b0;
      cell_last    <= 1'b0;
    end else if (abort) begin
      active       <= 1'b0;
      in_count     <= '0;
      select_count <= '0;
      stage_valid  <= '0;
      stage_last   <= '0;
      cell_valid   <= 1'b0;
      cell_last    <= 1'b0;
    end else begin
      if (start) begin
        active       <= 1'b1;
        in_count     <= '0;
        select_count <= '0;
      end else begin
        if (cell_last) active <= 1'b0;
        if (in_valid) in_count <= in_count + 12'd1;
        if (stage_valid[3]) select_count <= select_count + 12'd1;
      end
      stage_valid <= {stage_valid[4:1], in_valid};
      stage_last  <= {stage_last[4:1], in_valid & in_last};
      cell_valid  <= stage_valid[5];
      cell_last   <= stage_last[5];
    end
  end

  // ---------------------------------------------------------------- clock gate
  logic data_clk;

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // ---------------------------------------------------------------- power and shift
  logic [25:0] power;
  logic [25:0] shifted;
  logic [9:0]  over_mask;
  logic [15:0] shifted_value;
  logic        shifted_over;

  acq_grid_power u_power (
    .clk   (data_clk),
    .x_i   (in_i),
    .x_q   (in_q),
    .power (power)
  );

  // Overflow is taken from the unshifted power through a mask of the bits
  // that land above bit 15, which keeps it off the end of the shifter.
  assign shifted   = power >> shift;
  assign over_mask = 10'h3ff << shift;

  always_ff @(posedge data_clk) begin
    shifted_value <= shifted[15:0];
    shifted_over  <= (power[25:16] & over_mask) != 10'd0;
  end

  // ---------------------------------------------------------------- macro requests
  // One shared request register serves all four banks. Reads fall in the
  // cycle after the first cell of a word enters and writes five cycles after
  // its last cell enters, so with consecutive input they never meet.
  logic [3:0]  ram_req;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic        read_due;
  logic        write_due;

  assign read_due  = in_valid && in_count[1:0] == 2'd0 && !first;
  assign write_due = stage_valid[4] && update_index[1:0] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req  <= '0;
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else if (abort) begin
      ram_req  <= '0;
      ram_we   <= 1'b0;
    end else if (write_due) begin
      ram_req  <= 4'b0001 << update_index[6:5];
      ram_we   <= 1'b1;
      ram_addr <= {update_index[11:7], update_index[4:2]};
    end else if (read_due) begin
      ram_req  <= 4'b0001 << in_count[6:5];
      ram_we   <= 1'b0;
      ram_addr <= {in_count[11:7], in_count[4:2]};
    end else begin
      ram_req  <= '0;
      ram_we   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !abort) begin
      assert (!(read_due && write_due));
    end
  end

  // ---------------------------------------------------------------- grid macros
  logic [63:0] word;
  logic [63:0] read_word [4];

  acq_sram_256x64 u_ng0 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ram_req[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (word),
    .wmask ('1),
    .rdata (read_word[0])
  );

  acq_sram_256x64 u_ng1 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ram_req[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (word),
    .wmask ('1),
    .rdata (read_word[1])
  );

  acq_sram_256x64 u_ng2 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ram_req[2]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (word),
    .wmask ('1),
    .rdata (read_word[2])
  );

  acq_sram_256x64 u_ng3 (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ram_req[3]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (word),
    .wmask ('1),
    .rdata (read_word[3])
  );

  // ---------------------------------------------------------------- old value
  // The read register of the bank holds the word for the selection of all
  // four of its cells, because the next read of that bank lands four cycles
  // later.
  logic [63:0] bank_word;
  logic [15:0] old_value;
  logic [15:0] addend;
  logic        addend_over;

  assign bank_word = read_word[select_count[6:5]];

  always_ff @(posedge data_clk) begin
    if (stage_valid[3]) begin
      old_value    <= first ? 16'd0 : bank_word[16 * select_count[1:0] +: 16];
      addend       <= shifted_value;
      addend_over  <= shifted_over;
      update_index <= select_count;
    end
  end

  // ---------------------------------------------------------------- update
  logic [16:0] total;
  logic [15:0] new_value;
  logic [15:0] value;
  logic        value_first;

  assign total     = {1'b0, old_value} + {1'b0, addend};
  assign new_value = (addend_over || total[16]) ? 16'hffff : total[15:0];

  // The lane is written with constant indices: a variable part-select write
  // reads in Yosys as a shift by a negative offset, which Verilator drops.
  always_ff @(posedge data_clk) begin
    if (stage_valid[4]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (update_index[1:0] == 2'(lane)) word[16 * lane +: 16] <= new_value;
      end
      value       <= new_value;
      value_first <= update_index == 12'd0;
      cell_index  <= update_index;
    end
  end

  // ---------------------------------------------------------------- cell outputs
  always_ff @(posedge data_clk) begin
    if (stage_valid[5]) begin
      cell_value <= value;
      cell_delay <= cell_index[11:5];
      cell_bin   <= {cell_index[0], cell_index[1], cell_index[2], cell_index[3], cell_index[4]};
      grid_sum   <= (value_first ? 28'd0 : grid_sum) + 28'(value);
    end
  end

endmodule
