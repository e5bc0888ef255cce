// ============================================================================
// acq_control.sv
// Configuration, tables, sign queue and phase sequencer
// ============================================================================

module acq_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ---------------------------------------------------------------- from acq_link
  input  logic        route_config,
  input  logic        route_signs,
  input  logic        route_code,
  input  logic        route_twiddle,
  input  logic [7:0]  route_index,
  input  logic        route_last,
  input  logic [31:0] route_data,
  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic        cmd_code,
  input  logic        cmd_twiddle,
  input  logic        result_busy,

  // ---------------------------------------------------------------- to acq_link
  output logic        idle,
  output logic        code_loading,
  output logic        twiddle_valid,
  output logic        code_valid,
  output logic        signs_full,
  output logic        code_loaded,
  output logic        sample_reset,
  output logic        result_load,
  output logic [15:0] block_index,
  output logic        last_block,

  // ---------------------------------------------------------------- every unit
  output logic        unit_abort,

  // ---------------------------------------------------------------- acq_ingress
  output logic        hyp_start,
  output logic        fill_start,
  output logic        first_period,
  input  logic        fill_done,
  output logic        chip_fill_start,
  input  logic        chip_fill_done,
  input  logic        smp_reset_active,
  output logic [31:0] nco_freq,

  // ---------------------------------------------------------------- acq_fft
  output logic        fft_start,
  output logic        code_mode,
  input  logic        fft_done,
  output logic        tw_we,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_wdata,
  output logic        chip_we,
  output logic [4:0]  chip_waddr,
  output logic [31:0] chip_wdata,

  // ---------------------------------------------------------------- acq_window
  output logic        window_start,
  output logic [4:0]  window_period,
  output logic [10:0] window_offset,
  input  logic        window_done,

  // ---------------------------------------------------------------- block phase
  output logic        turn_start,
  output logic [31:0] signs,
  output logic [31:0] slip_rate,
  output logic        grid_start,
  output logic        first_block,
  output logic        peak_clear,
  input  logic        peak_done
);

  // ==========================================================================
  // Payload stage
  // ==========================================================================

  logic [31:0] payload_data;
  logic [7:0]  payload_index;
  logic [3:0]  config_we;
  logic        code_done;

  always_ff @(posedge clk) begin
    payload_data  <= route_data;
    payload_index <= route_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_we     <= 1'b0;
      chip_we   <= 1'b0;
      config_we <= '0;
      code_done <= 1'b0;
    end else begin
      tw_we     <= route_twiddle;
      chip_we   <= route_code;
      code_done <= route_code & route_last;
      for (int k = 0; k < 4; k++) begin
        config_we[k] <= route_config & (route_index[1:0] == k[1:0]);
      end
    end
  end

  assign tw_addr    = payload_index;
  assign tw_wdata   = payload_data;
  assign chip_waddr = payload_index[4:0];
  assign chip_wdata = payload_data;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [3:0]  config_clk;
  logic [10:0] config_window_start;
  logic [31:0] config_nco_freq;
  logic [31:0] config_slip_rate;
  logic [15:0] config_block_count;

  // Each gate stays open while the reset is low: a reset that is already low
  // when simulation starts gives these registers no edge otherwise.
  for (genvar k = 0; k < 4; k++) begin : g_config_gate
    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_we[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk[k])
    );
  end

  always_ff @(posedge config_clk[0] or negedge rst_n) begin
    if (!rst_n) config_window_start <= '0;
    else        config_window_start <= payload_data[10:0];
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) config_nco_freq <= '0;
    else        config_nco_freq <= payload_data;
  end

  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) config_slip_rate <= '0;
    else        config_slip_rate <= payload_data;
  end

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) config_block_count <= '0;
    else        config_block_count <= payload_data[15:0];
  end

  // ---------------------------------------------------------------- working copy
  // Latched one cycle after START, so that a CONFIG word just before it is in.
  logic        latch_config;
  logic        working_clk;
  logic [15:0] last_index;

  acq_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (latch_config),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_offset <= '0;
      nco_freq      <= '0;
      slip_rate     <= '0;
      last_index    <= '0;
    end else begin
      window_offset <= config_window_start;
      nco_freq      <= config_nco_freq;
      slip_rate     <= config_slip_rate;
      last_index    <= (config_block_count == 16'd0) ? 16'd0 : config_block_count - 16'd1;
    end
  end

  // ==========================================================================
  // Phase sequencer
  // ==========================================================================

  typedef enum logic [3:0] {
    S_IDLE,
    S_CODE_LOAD,
    S_CODE_FILL,
    S_CODE_FFT,
    S_CODE_WINDOW,
    S_LATCH,
    S_HYP_START,
    S_FILL,
    S_FFT,
    S_WINDOW,
    S_BLOCK_WAIT,
    S_BLOCK_GRID,
    S_BLOCK_PEAK,
    S_BLOCK_END
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [4:0]  period;
  logic [15:0] block;
  logic [1:0]  sign_count;
  logic        smp_reset_seen;
  logic        running;
  logic        abort_now;
  logic        sample_abort;
  logic        code_stored;

  logic        latch_next;
  logic        hyp_start_next;
  logic        fill_start_next;
  logic        first_period_next;
  logic        chip_fill_start_next;
  logic        fft_start_next;
  logic        window_start_next;
  logic        turn_start_next;
  logic        grid_start_next;
  logic        result_load_next;
  logic        period_step;
  logic        block_step;

  assign idle         = state == S_IDLE;
  assign code_loading = (state == S_CODE_LOAD) | (state == S_CODE_FILL)
                      | (state == S_CODE_FFT)  | (state == S_CODE_WINDOW);
  // From the cycle in which the last block's result is loaded
  // (S_BLOCK_END of the last block) the hypothesis is finished: its result is
  // pending and a sample reset no longer aborts it.
  assign running      = ~idle & ~code_loading & ~((state == S_BLOCK_END) & last_block);

  assign sample_abort = running & smp_reset_active & ~smp_reset_seen;
  assign abort_now    = cmd_abort | sample_abort;

  assign block_index = block;
  assign last_block  = block == last_index;
  assign signs_full  = sign_count == 2'd2;

  always_comb begin
    state_next           = state;
    latch_next           = 1'b0;
    hyp_start_next       = 1'b0;
    fill_start_next      = 1'b0;
    first_period_next    = 1'b0;
    chip_fill_start_next = 1'b0;
    fft_start_next       = 1'b0;
    window_start_next    = 1'b0;
    turn_start_next      = 1'b0;
    grid_start_next      = 1'b0;
    result_load_next     = 1'b0;
    code_stored          = 1'b0;
    period_step          = 1'b0;
    block_step           = 1'b0;

    case (state)
      S_IDLE: begin
        if (cmd_start) begin
          latch_next = 1'b1;
          state_next = S_LATCH;
        end else if (cmd_code) begin
          state_next = S_CODE_LOAD;
        end
      end

      // ---------------------------------------------------------------- code load
      S_CODE_LOAD: begin
        if (code_done) begin
          chip_fill_start_next = 1'b1;
          state_next           = S_CODE_FILL;
        end
      end
      S_CODE_FILL: begin
        if (chip_fill_done) begin
          fft_start_next = 1'b1;
          state_next     = S_CODE_FFT;
        end
      end
      S_CODE_FFT: begin
        if (fft_done) begin
          window_start_next = 1'b1;
          state_next        = S_CODE_WINDOW;
        end
      end
      S_CODE_WINDOW: begin
        if (window_done) begin
          code_stored = 1'b1;
          state_next  = S_IDLE;
        end
      end

      // ---------------------------------------------------------------- periods
      S_LATCH: begin
        hyp_start_next = 1'b1;
        state_next     = S_HYP_START;
      end
      S_HYP_START: begin
        fill_start_next   = 1'b1;
        first_period_next = 1'b1;
        state_next        = S_FILL;
      end
      S_FILL: begin
        if (fill_done) begin
          fft_start_next = 1'b1;
          state_next     = S_FFT;
        end
      end
      S_FFT: begin
        if (fft_done) begin
          window_start_next = 1'b1;
          state_next        = S_WINDOW;
        end
      end
      S_WINDOW: begin
        if (window_done) begin
          if (&period) begin
            state_next = S_BLOCK_WAIT;
          end else begin
            period_step     = 1'b1;
            fill_start_next = 1'b1;
            state_next      = S_FILL;
          end
        end
      end

      // ---------------------------------------------------------------- block phase
      S_BLOCK_WAIT: begin
        if ((sign_count != 2'd0) & ~result_busy) begin
          turn_start_next = 1'b1;
          state_next      = S_BLOCK_GRID;
        end
      end
      S_BLOCK_GRID: begin
        grid_start_next = 1'b1;
        state_next      = S_BLOCK_PEAK;
      end
      S_BLOCK_PEAK: begin
        if (peak_done) begin
          result_load_next = 1'b1;
          state_next       = S_BLOCK_END;
        end
      end
      S_BLOCK_END: begin
        if (last_block) begin
          state_next = S_IDLE;
        end else begin
          block_step      = 1'b1;
          fill_start_next = 1'b1;
          state_next      = S_FILL;
        end
      end

      default: state_next = S_IDLE;
    endcase
  end

  // ---------------------------------------------------------------- state and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_IDLE;
      unit_abort      <= 1'b0;
      sample_reset    <= 1'b0;
      latch_config    <= 1'b0;
      hyp_start       <= 1'b0;
      fill_start      <= 1'b0;
      first_period    <= 1'b0;
      chip_fill_start <= 1'b0;
      fft_start       <= 1'b0;
      window_start    <= 1'b0;
      turn_start      <= 1'b0;
      peak_clear      <= 1'b0;
      grid_start      <= 1'b0;
      result_load     <= 1'b0;
      smp_reset_seen  <= 1'b0;
    end else begin
      state           <= abort_now ? S_IDLE : state_next;
      unit_abort      <= abort_now;
      sample_reset    <= sample_abort;
      latch_config    <= latch_next;
      hyp_start       <= hyp_start_next & ~abort_now;
      fill_start      <= fill_start_next & ~abort_now;
      first_period    <= first_period_next & ~abort_now;
      chip_fill_start <= chip_fill_start_next & ~abort_now;
      fft_start       <= fft_start_next & ~abort_now;
      window_start    <= window_start_next & ~abort_now;
      turn_start      <= turn_start_next & ~abort_now;
      peak_clear      <= turn_start_next & ~abort_now;
      grid_start      <= grid_start_next & ~abort_now;
      result_load     <= result_load_next & ~abort_now;
      smp_reset_seen  <= smp_reset_active;
    end
  end

  // ---------------------------------------------------------------- counters and modes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period      <= '0;
      block       <= '0;
      code_mode   <= 1'b0;
      first_block <= 1'b0;
    end else begin
      if (latch_next | block_step) period <= '0;
      else if (period_step)        period <= period + 5'd1;

      if (latch_next)      block <= '0;
      else if (block_step) block <= block + 16'd1;

      if (cmd_code)       code_mode <= 1'b1;
      else if (cmd_start) code_mode <= 1'b0;

      first_block <= block == 16'd0;
    end
  end

  assign window_period = period;

  // ==========================================================================
  // Table valid flags
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_valid <= 1'b0;
      code_valid    <= 1'b0;
      code_loaded   <= 1'b0;
    end else begin
      if (cmd_twiddle)                       twiddle_valid <= 1'b0;
      else if (route_twiddle & route_last)   twiddle_valid <= 1'b1;

      if (cmd_twiddle | cmd_code)            code_valid <= 1'b0;
      else if (code_stored & ~abort_now)     code_valid <= 1'b1;

      code_loaded <= code_stored & ~abort_now;
    end
  end

  // ==========================================================================
  // Sign queue
  // ==========================================================================

  // The head drives the corner turn and is popped with its start pulse.
  logic [31:0] sign_tail;
  logic        sign_pop;

  assign sign_pop = turn_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_count <= '0;
    end else if (abort_now) begin
      sign_count <= '0;
    end else begin
      sign_count <= sign_count + {1'b0, route_signs} - {1'b0, sign_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (sign_pop) begin
      signs <= (route_signs & (sign_count == 2'd1)) ? route_data : sign_tail;
    end else if (route_signs & (sign_count == 2'd0)) begin
      signs <= route_data;
    end

    if (route_signs & (sign_count == (sign_pop ? 2'd2 : 2'd1))) begin
      sign_tail <= route_data;
    end
  end

endmodule
