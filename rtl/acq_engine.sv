// ============================================================================
// acq_engine.sv
// GNSS acquisition engine top level
// ============================================================================

module acq_engine (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [31:0] seq_cfg_data,
  input  logic        seq_cfg_valid,
  output logic        seq_cfg_ready,
  output logic [31:0] seq_res_data,
  output logic        seq_res_valid,
  input  logic        seq_res_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic smp_rst_n;

  acq_reset_sync u_reset_acq (
    .clk       (clk_acq),
    .rst_in_n  (rst_acq_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  acq_reset_sync u_reset_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_n)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // ---------------------------------------------------------------- link and control
  logic         route_config;
  logic         route_signs;
  logic         route_code;
  logic         route_twiddle;
  logic [7:0]   route_index;
  logic         route_last;
  logic [31:0]  route_data;
  logic         cmd_start;
  logic         cmd_abort;
  logic         cmd_code;
  logic         cmd_twiddle;
  logic         result_busy;
  logic         idle;
  logic         code_loading;
  logic         twiddle_valid;
  logic         code_valid;
  logic         signs_full;
  logic         code_loaded;
  logic         sample_reset;
  logic         result_load;
  logic [15:0]  block_index;
  logic         last_block;

  // ---------------------------------------------------------------- sequencing
  logic         unit_abort;
  logic         hyp_start;
  logic         fill_start;
  logic         first_period;
  logic         fill_done;
  logic         chip_fill_start;
  logic         chip_fill_done;
  logic         smp_reset_active;
  logic         snapshot_restart;
  logic [31:0]  nco_freq;
  logic         fft_start;
  logic         code_mode;
  logic         fft_done;
  logic [5:0]   fft_exponent;
  logic         window_start;
  logic [4:0]   window_period;
  logic [10:0]  window_offset;
  logic         window_done;
  logic         turn_start;
  logic [31:0]  signs;
  logic [31:0]  slip_rate;
  logic [5:0]   block_exponent;
  logic         grid_start;
  logic         first_block;
  logic         peak_clear;
  logic         peak_done;

  // ---------------------------------------------------------------- FFT memory ports
  logic         tw_we;
  logic [7:0]   tw_addr;
  logic [31:0]  tw_wdata;
  logic         chip_we;
  logic [4:0]   chip_waddr;
  logic [31:0]  chip_wdata;
  logic         fill_we;
  logic [7:0]   fill_addr;
  logic         fill_half;
  logic [95:0]  fill_data;
  logic         chip_re;
  logic [4:0]   chip_addr;
  logic [31:0]  chip_rdata;
  logic         wb_read_re;
  logic [7:0]   wb_read_addr;
  logic [191:0] wb_read_data;
  logic         cs_we;
  logic [8:0]   cs_addr;
  logic [63:0]  cs_wdata;

  // ---------------------------------------------------------------- matrix and block data
  logic         cm_we;
  logic [1:0]   cm_bank;
  logic [7:0]   cm_addr;
  logic [63:0]  cm_wdata;
  logic         rexp_we;
  logic [4:0]   rexp_period;
  logic [5:0]   rexp_value;
  logic         turn_valid;
  logic [7:0]   turn_i;
  logic [7:0]   turn_q;
  logic         turn_last;
  logic         doppler_valid;
  logic [12:0]  doppler_i;
  logic [12:0]  doppler_q;
  logic         doppler_last;
  logic         cell_valid;
  logic [15:0]  cell_value;
  logic [6:0]   cell_delay;
  logic [4:0]   cell_bin;
  logic         cell_last;
  logic [27:0]  grid_sum;
  logic [5:0]   grid_exponent;
  logic [127:0] peak_value;
  logic [55:0]  peak_delay;
  logic [39:0]  peak_bin;

  // ==========================================================================
  // Link and control
  // ==========================================================================

  acq_link u_link (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seq_cfg_data     (seq_cfg_data),
    .seq_cfg_valid    (seq_cfg_valid),
    .seq_cfg_ready    (seq_cfg_ready),
    .seq_res_data     (seq_res_data),
    .seq_res_valid    (seq_res_valid),
    .seq_res_ready    (seq_res_ready),
    .route_config     (route_config),
    .route_signs      (route_signs),
    .route_code       (route_code),
    .route_twiddle    (route_twiddle),
    .route_index      (route_index),
    .route_last       (route_last),
    .route_data       (route_data),
    .cmd_start        (cmd_start),
    .cmd_abort        (cmd_abort),
    .cmd_code         (cmd_code),
    .cmd_twiddle      (cmd_twiddle),
    .result_busy      (result_busy),
    .idle             (idle),
    .code_loading     (code_loading),
    .twiddle_valid    (twiddle_valid),
    .code_valid       (code_valid),
    .signs_full       (signs_full),
    .code_loaded      (code_loaded),
    .sample_reset     (sample_reset),
    .result_load      (result_load),
    .block_index      (block_index),
    .last_block       (last_block),
    .peak_value       (peak_value),
    .peak_delay       (peak_delay),
    .peak_bin         (peak_bin),
    .grid_sum         (grid_sum),
    .grid_exponent    (grid_exponent),
    .block_exponent   (block_exponent),
    .snapshot_restart (snapshot_restart)
  );

  acq_control u_control (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .route_config     (route_config),
    .route_signs      (route_signs),
    .route_code       (route_code),
    .route_twiddle    (route_twiddle),
    .route_index      (route_index),
    .route_last       (route_last),
    .route_data       (route_data),
    .cmd_start        (cmd_start),
    .cmd_abort        (cmd_abort),
    .cmd_code         (cmd_code),
    .cmd_twiddle      (cmd_twiddle),
    .result_busy      (result_busy),
    .idle             (idle),
    .code_loading     (code_loading),
    .twiddle_valid    (twiddle_valid),
    .code_valid       (code_valid),
    .signs_full       (signs_full),
    .code_loaded      (code_loaded),
    .sample_reset     (sample_reset),
    .result_load      (result_load),
    .block_index      (block_index),
    .last_block       (last_block),
    .unit_abort       (unit_abort),
    .hyp_start        (hyp_start),
    .fill_start       (fill_start),
    .first_period     (first_period),
    .fill_done        (fill_done),
    .chip_fill_start  (chip_fill_start),
    .chip_fill_done   (chip_fill_done),
    .smp_reset_active (smp_reset_active),
    .nco_freq         (nco_freq),
    .fft_start        (fft_start),
    .code_mode        (code_mode),
    .fft_done         (fft_done),
    .tw_we            (tw_we),
    .tw_addr          (tw_addr),
    .tw_wdata         (tw_wdata),
    .chip_we          (chip_we),
    .chip_waddr       (chip_waddr),
    .chip_wdata       (chip_wdata),
    .window_start     (window_start),
    .window_period    (window_period),
    .window_offset    (window_offset),
    .window_done      (window_done),
    .turn_start       (turn_start),
    .signs            (signs),
    .slip_rate        (slip_rate),
    .grid_start       (grid_start),
    .first_block      (first_block),
    .peak_clear       (peak_clear),
    .peak_done        (peak_done)
  );

  // ==========================================================================
  // Period datapath
  // ==========================================================================

  acq_ingress u_ingress (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clk_smp          (clk_smp),
    .smp_rst_n        (smp_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .nco_freq         (nco_freq),
    .hyp_start        (hyp_start),
    .abort            (unit_abort),
    .fill_start       (fill_start),
    .first_period     (first_period),
    .fill_done        (fill_done),
    .chip_fill_start  (chip_fill_start),
    .chip_fill_done   (chip_fill_done),
    .snapshot_restart (snapshot_restart),
    .smp_reset_active (smp_reset_active),
    .fill_we          (fill_we),
    .fill_addr        (fill_addr),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .chip_re          (chip_re),
    .chip_addr        (chip_addr),
    .chip_rdata       (chip_rdata)
  );

  acq_fft u_fft (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (fft_start),
    .code_mode        (code_mode),
    .abort            (unit_abort),
    .done             (fft_done),
    .exponent         (fft_exponent),
    .fill_we          (fill_we),
    .fill_addr        (fill_addr),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .chip_re          (chip_re),
    .chip_addr        (chip_addr),
    .chip_rdata       (chip_rdata),
    .tw_we            (tw_we),
    .tw_addr          (tw_addr),
    .tw_wdata         (tw_wdata),
    .chip_we          (chip_we),
    .chip_waddr       (chip_waddr),
    .chip_wdata       (chip_wdata),
    .wb_read_re       (wb_read_re),
    .wb_read_addr     (wb_read_addr),
    .wb_read_data     (wb_read_data),
    .cs_we            (cs_we),
    .cs_addr          (cs_addr),
    .cs_wdata         (cs_wdata)
  );

  acq_window u_window (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (window_start),
    .code_mode        (code_mode),
    .abort            (unit_abort),
    .done             (window_done),
    .window_start     (window_offset),
    .period           (window_period),
    .fft_exponent     (fft_exponent),
    .wb_read_re       (wb_read_re),
    .wb_read_addr     (wb_read_addr),
    .wb_read_data     (wb_read_data),
    .cs_we            (cs_we),
    .cs_addr          (cs_addr),
    .cs_wdata         (cs_wdata),
    .cm_we            (cm_we),
    .cm_bank          (cm_bank),
    .cm_addr          (cm_addr),
    .cm_wdata         (cm_wdata),
    .rexp_we          (rexp_we),
    .rexp_period      (rexp_period),
    .rexp_value       (rexp_value)
  );

  // ==========================================================================
  // Block datapath
  // ==========================================================================

  acq_corner_turn u_corner_turn (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (turn_start),
    .abort            (unit_abort),
    .done             (),
    .signs            (signs),
    .slip_rate        (slip_rate),
    .block_index      (block_index),
    .block_exponent   (block_exponent),
    .cm_we            (cm_we),
    .cm_bank          (cm_bank),
    .cm_addr          (cm_addr),
    .cm_wdata         (cm_wdata),
    .rexp_we          (rexp_we),
    .rexp_period      (rexp_period),
    .rexp_value       (rexp_value),
    .out_valid        (turn_valid),
    .out_i            (turn_i),
    .out_q            (turn_q),
    .out_last         (turn_last)
  );

  acq_doppler_fft u_doppler (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .abort            (unit_abort),
    .in_valid         (turn_valid),
    .in_i             (turn_i),
    .in_q             (turn_q),
    .in_last          (turn_last),
    .out_valid        (doppler_valid),
    .out_i            (doppler_i),
    .out_q            (doppler_q),
    .out_last         (doppler_last)
  );

  acq_grid u_grid (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (grid_start),
    .first_block      (first_block),
    .block_exponent   (block_exponent),
    .abort            (unit_abort),
    .in_valid         (doppler_valid),
    .in_i             (doppler_i),
    .in_q             (doppler_q),
    .in_last          (doppler_last),
    .cell_valid       (cell_valid),
    .cell_value       (cell_value),
    .cell_delay       (cell_delay),
    .cell_bin         (cell_bin),
    .cell_last        (cell_last),
    .grid_sum         (grid_sum),
    .grid_exponent    (grid_exponent)
  );

  acq_peak u_peak (
    .clk              (clk_acq),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (peak_clear),
    .cell_valid       (cell_valid),
    .cell_value       (cell_value),
    .cell_delay       (cell_delay),
    .cell_bin         (cell_bin),
    .cell_last        (cell_last),
    .done             (peak_done),
    .peak_value       (peak_value),
    .peak_delay       (peak_delay),
    .peak_bin         (peak_bin)
  );

endmodule
