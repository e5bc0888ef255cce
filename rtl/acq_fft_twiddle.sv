// ============================================================================
// acq_fft_twiddle.sv
// Twiddle operands from one octant word
// ============================================================================

module acq_fft_twiddle (
  input  logic [31:0]        word,
  input  logic               zero,
  input  logic               swap,
  input  logic               quadrant,
  input  logic               forward,
  output logic signed [11:0] twiddle_re,
  output logic signed [11:0] twiddle_im
);

  logic [15:0] cos16;
  logic [15:0] sin16;
  logic        reflect;
  logic [15:0] re_source;
  logic [15:0] im_source;

  // Angle zero reads as cos 0xFFFF and sin 0, which round to (1024, 0).
  assign cos16 = word[15:0] | {16{zero}};
  assign sin16 = word[31:16] & ~{16{zero}};

  // ---------------------------------------------------------------- reflection and rotation
  assign reflect   = quadrant ^ swap;
  assign re_source = reflect ? sin16 : cos16;
  assign im_source = reflect ? cos16 : sin16;

  // Negation is folded into the rounding increment: -((v + 32) >> 6) is
  // ~(v >> 6) + ~v[5].
  assign twiddle_re = ({2'b00, re_source[15:6]} ^ {12{quadrant}}) + 12'(re_source[5] ^ quadrant);
  assign twiddle_im = ({2'b00, im_source[15:6]} ^ {12{forward}})  + 12'(im_source[5] ^ forward);

endmodule
