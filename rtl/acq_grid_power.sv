// ============================================================================
// acq_grid_power.sv
// Two-stage power I^2 + Q^2 of one Doppler output
// ============================================================================

module acq_grid_power (
  input  logic               clk,
  input  logic signed [12:0] x_i,
  input  logic signed [12:0] x_q,
  output logic [25:0]        power
);

  // ---------------------------------------------------------------- partial squares
  // Each component is split as 64 high + low, with the low 6 bits unsigned.
  logic [12:0]        high_square_i, high_square_q;
  logic signed [12:0] middle_i, middle_q;
  logic [11:0]        low_square_i, low_square_q;

  function automatic logic [12:0] high_square(logic signed [12:0] value);
    logic signed [6:0] high;
    high = value[12:6];
    high_square = 13'(high * high);
  endfunction

  function automatic logic signed [12:0] middle(logic signed [12:0] value);
    logic signed [6:0] high;
    logic signed [6:0] low;
    high  = value[12:6];
    low   = {1'b0, value[5:0]};
    middle = 13'(high * low);
  endfunction

  function automatic logic [11:0] low_square(logic signed [12:0] value);
    logic [5:0] low;
    low = value[5:0];
    low_square = 12'(low * low);
  endfunction

  always_ff @(posedge clk) begin
    high_square_i <= high_square(x_i);
    high_square_q <= high_square(x_q);
    middle_i       <= middle(x_i);
    middle_q       <= middle(x_q);
    low_square_i  <= low_square(x_i);
    low_square_q  <= low_square(x_q);
  end

  // ---------------------------------------------------------------- sum
  logic signed [26:0] total;

  assign total = 27'({high_square_i, 12'd0}) + 27'({high_square_q, 12'd0})
               + (27'(middle_i) <<< 7) + (27'(middle_q) <<< 7)
               + 27'(low_square_i) + 27'(low_square_q);

  always_ff @(posedge clk) begin
    power <= total[25:0];
  end

endmodule
