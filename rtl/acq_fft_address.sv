// ============================================================================
// acq_fft_address.sv
// Word pair of one FFT pass cycle
// ============================================================================

module acq_fft_address (
  input  logic [8:0] cycle,
  input  logic [3:0] bit_d,
  output logic [9:0] word_lo,
  output logic [9:0] word_hi,
  output logic [1:0] bank_lo,
  output logic [1:0] bank_hi
);

  logic [7:0] order;
  logic [8:0] spread;
  logic [9:0] below_d;

  // ---------------------------------------------------------------- low word
  // Bits other than d and 1 take c[0], c[1], c[2], c[4] and up in turn, and
  // bit 1 takes c[3]. For d = 1 bit 0 instead fixes the word parity to c[3].
  assign order   = {cycle[8:4], cycle[2:0]};
  assign spread  = {cycle[8:4], cycle[2:1], cycle[3], cycle[0]};
  assign below_d = (10'd1 << bit_d) - 10'd1;

  always_comb begin
    case (bit_d)
      4'd0:    word_lo = {order, cycle[3], 1'b0};
      4'd1:    word_lo = {order, 1'b0, ^{order, cycle[3]}};
      default: word_lo = ({spread, 1'b0} & ~{below_d[8:0], 1'b1}) | ({1'b0, spread} & below_d);
    endcase
  end

  // ---------------------------------------------------------------- high word
  assign word_hi = word_lo | (10'd1 << bit_d);

  // ---------------------------------------------------------------- banks
  // Except for d = 1 the low word holds every cycle bit once, so its parity
  // is that of the cycle and needs no wait for the word bits.
  assign bank_lo = (bit_d == 4'd1) ? {1'b0,  cycle[3]} : {cycle[3],  ^cycle};
  assign bank_hi = (bit_d == 4'd1) ? {1'b1, ~cycle[3]} : {cycle[3], ~^cycle};

endmodule
