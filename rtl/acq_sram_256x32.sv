// ============================================================================
// acq_sram_256x32.sv
// Twiddle octant macro with its read register
// ============================================================================

module acq_sram_256x32 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [31:0]       wdata,
  input  logic [31:0]       wmask,
  output logic [31:0]       rdata
);

  logic [31:0] macro_dout;
  logic        read_pending;

  // Delay setting tied high and BIST port held inactive, as the datasheet asks.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // ---------------------------------------------------------------- read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= req & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
