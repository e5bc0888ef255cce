// ============================================================================
// control_unit_model.sv
// Datapath unit stand-in answering start with done
// ============================================================================

module control_unit_model (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic abort,
  input  int   delay,
  output logic done,
  output logic busy,
  output int   misuse
);

  int count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      count  <= 0;
      misuse <= 0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        busy <= 1'b0;
      end else if (start) begin
        if (busy) misuse <= misuse + 1;
        busy  <= 1'b1;
        count <= delay;
      end else if (busy) begin
        if (count <= 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        count <= count - 1;
      end
    end
  end

endmodule
