// ============================================================================
// acq_link.sv
// Sequencer link receiver, header check and transmitter
// ============================================================================

module acq_link
  import acq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ---------------------------------------------------------------- sequencer link
  input  logic [31:0]  seq_cfg_data,
  input  logic         seq_cfg_valid,
  output logic         seq_cfg_ready,
  output logic [31:0]  seq_res_data,
  output logic         seq_res_valid,
  input  logic         seq_res_ready,

  // ---------------------------------------------------------------- to acq_control
  output logic         route_config,
  output logic         route_signs,
  output logic         route_code,
  output logic         route_twiddle,
  output logic [7:0]   route_index,
  output logic         route_last,
  output logic [31:0]  route_data,
  output logic         cmd_start,
  output logic         cmd_abort,
  output logic         cmd_code,
  output logic         cmd_twiddle,
  output logic         result_busy,

  // ---------------------------------------------------------------- from acq_control
  input  logic         idle,
  input  logic         code_loading,
  input  logic         twiddle_valid,
  input  logic         code_valid,
  input  logic         signs_full,
  input  logic         code_loaded,
  input  logic         sample_reset,
  input  logic         result_load,
  input  logic [15:0]  block_index,
  input  logic         last_block,

  // ---------------------------------------------------------------- result sources
  input  logic [127:0] peak_value,
  input  logic [55:0]  peak_delay,
  input  logic [39:0]  peak_bin,
  input  logic [27:0]  grid_sum,
  input  logic [5:0]   grid_exponent,
  input  logic [5:0]   block_exponent,
  input  logic         snapshot_restart
);

  // ==========================================================================
  // Receive skid buffer
  // ==========================================================================

  logic [1:0][31:0] rx_entry;
  logic [1:0]       rx_full;
  logic [1:0]       rx_full_next;
  logic             rx_write_ptr;
  logic             rx_read_ptr;
  logic             rx_push;
  logic             rx_pop;
  logic             rx_valid;
  logic [31:0]      rx_word;
  logic             rx_ready;

  assign rx_push  = seq_cfg_valid & rx_ready;
  assign rx_valid = rx_full[rx_read_ptr];
  assign rx_word  = rx_entry[rx_read_ptr];

  // The parser takes a word in every cycle, so the receive side never waits.
  assign rx_pop = rx_valid;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      rx_full_next[k] = (rx_push & (rx_write_ptr == k[0]))
                      | (rx_full[k] & ~(rx_pop & (rx_read_ptr == k[0])));
    end
  end

  always_ff @(posedge clk) begin
    if (rx_push & ~rx_write_ptr) rx_entry[0] <= seq_cfg_data;
    if (rx_push &  rx_write_ptr) rx_entry[1] <= seq_cfg_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_full       <= 2'b00;
      rx_write_ptr  <= 1'b0;
      rx_read_ptr   <= 1'b0;
      rx_ready      <= 1'b0;
    end else begin
      rx_full       <= rx_full_next;
      rx_ready      <= ~&rx_full_next;
      if (rx_push) rx_write_ptr <= ~rx_write_ptr;
      if (rx_pop)  rx_read_ptr  <= ~rx_read_ptr;
    end
  end

  // A reset that is already low when simulation starts gives the output
  // registers no edge before the first clock, so the reset also masks them.
  assign seq_cfg_ready = rx_ready & rst_n;

  // ==========================================================================
  // Header check
  // ==========================================================================

  logic        in_payload;
  logic [15:0] payload_left;
  logic [7:0]  payload_index;
  logic [7:0]  packet_tag;
  logic        target_config;
  logic        target_signs;
  logic        target_code;
  logic        target_twiddle;

  logic [3:0]  header_type;
  logic [7:0]  header_tag;
  logic [15:0] header_length;
  logic        header_due;
  logic        header;
  logic        false_header;
  logic        is_config;
  logic        is_signs;
  logic        is_code;
  logic        is_twiddle;
  logic        is_start;
  logic        is_abort;
  logic        known_type;
  logic        length_ok;
  logic        error_not_idle;
  logic        error_no_twiddle;
  logic        error_no_tables;
  logic        error_bad_length;
  logic        error_signs_full;
  logic        refused;
  logic [7:0]  refusal_code;
  logic        accept;
  logic        refuse;

  assign header_type   = rx_word[27:24];
  assign header_tag    = rx_word[23:16];
  assign header_length = rx_word[15:0];

  assign header_due   = rx_valid & ~in_payload;
  assign header       = header_due & (rx_word[31:28] == HEADER_MARKER);
  assign false_header = header_due & (rx_word[31:28] != HEADER_MARKER);

  assign is_config  = header_type == TYPE_CONFIG;
  assign is_signs   = header_type == TYPE_SIGNS;
  assign is_code    = header_type == TYPE_CODE;
  assign is_twiddle = header_type == TYPE_TWIDDLE;
  assign is_start   = header_type == TYPE_START;
  assign is_abort   = header_type == TYPE_ABORT;

  assign known_type = is_config | is_signs | is_code | is_twiddle | is_start | is_abort;
  assign length_ok  = (is_config  & (header_length == LENGTH_CONFIG))
                    | (is_signs   & (header_length == LENGTH_SIGNS))
                    | (is_code    & (header_length == LENGTH_CODE))
                    | (is_twiddle & (header_length == LENGTH_TWIDDLE))
                    | ((is_start | is_abort) & (header_length == LENGTH_START));

  assign error_not_idle   = (is_twiddle | is_code | is_start) & ~idle;
  assign error_no_twiddle = is_code & ~twiddle_valid;
  assign error_no_tables  = is_start & ~(twiddle_valid & code_valid);
  assign error_bad_length = known_type & ~length_ok;
  assign error_signs_full = is_signs & signs_full;

  assign refused = error_not_idle | error_no_twiddle | error_no_tables
                 | error_bad_length | ~known_type | error_signs_full;

  // Several failed conditions give the lowest error code.
  always_comb begin
    if      (error_not_idle)   refusal_code = ERROR_NOT_IDLE;
    else if (error_no_twiddle) refusal_code = ERROR_NO_TWIDDLE;
    else if (error_no_tables)  refusal_code = ERROR_NO_TABLES;
    else if (error_bad_length) refusal_code = ERROR_BAD_LENGTH;
    else if (!known_type)      refusal_code = ERROR_BAD_TYPE;
    else                       refusal_code = ERROR_SIGNS_FULL;
  end

  assign accept = header & ~refused;
  assign refuse = header &  refused;

  assign cmd_start   = accept & is_start;
  assign cmd_abort   = accept & is_abort;
  assign cmd_code    = accept & is_code;
  assign cmd_twiddle = accept & is_twiddle;

  // ==========================================================================
  // Payload routing
  // ==========================================================================

  logic payload_word;

  assign payload_word  = rx_valid & in_payload;
  assign route_config  = payload_word & target_config;
  assign route_signs   = payload_word & target_signs;
  assign route_code    = payload_word & target_code;
  assign route_twiddle = payload_word & target_twiddle;
  assign route_index   = payload_index;
  assign route_last    = payload_left == 16'd1;
  assign route_data    = rx_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_payload     <= 1'b0;
      payload_left   <= '0;
      payload_index  <= '0;
      packet_tag     <= '0;
      target_config  <= 1'b0;
      target_signs   <= 1'b0;
      target_code    <= 1'b0;
      target_twiddle <= 1'b0;
    end else if (header) begin
      in_payload     <= header_length != 16'd0;
      payload_left   <= header_length;
      payload_index  <= '0;
      packet_tag     <= header_tag;
      target_config  <= accept & is_config;
      target_signs   <= accept & is_signs;
      target_code    <= accept & is_code;
      target_twiddle <= accept & is_twiddle;
    end else if (payload_word) begin
      in_payload    <= ~route_last;
      payload_left  <= payload_left - 16'd1;
      payload_index <= payload_index + 8'd1;
    end
  end

  // ==========================================================================
  // Tags of the running hypothesis and code load
  // ==========================================================================

  logic [7:0] hypothesis_tag;
  logic [7:0] code_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis_tag <= '0;
      code_tag       <= '0;
    end else begin
      if (cmd_start) hypothesis_tag <= header_tag;
      if (cmd_code)  code_tag       <= header_tag;
    end
  end

  // ==========================================================================
  // Pending packets
  // ==========================================================================

  localparam logic [1:0] KIND_RESULT = 2'd0;
  localparam logic [1:0] KIND_ERROR  = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;

  logic        result_pending;
  logic        sample_error_valid;
  logic [7:0]  sample_error_tag;
  logic        start_error_valid;
  logic [7:0]  start_error_tag;
  logic [7:0]  start_error_code;
  logic        pending_error_valid;
  logic [7:0]  pending_error_tag;
  logic [3:0]  pending_error_type;
  logic [7:0]  pending_error_code;
  logic [3:0]  events;
  logic [3:0]  new_events;
  logic [7:0]  status_tag;

  logic        tx_active;
  logic        tx_valid;
  logic [1:0]  tx_kind;
  logic [3:0]  tx_index;
  logic        claim;
  logic        claim_result;
  logic        claim_sample;
  logic        claim_start;
  logic        claim_error;
  logic        claim_status;

  // A new packet is claimed only into an empty output register.
  assign claim = ~tx_active & ~tx_valid
               & (result_pending | sample_error_valid | start_error_valid
                  | pending_error_valid | (|events));

  assign claim_result = claim & result_pending;
  assign claim_sample = claim & ~result_pending & sample_error_valid;
  assign claim_start  = claim & ~result_pending & ~sample_error_valid & start_error_valid;
  assign claim_error  = claim & ~result_pending & ~sample_error_valid & ~start_error_valid
                      & pending_error_valid;
  assign claim_status = claim & ~result_pending & ~sample_error_valid & ~start_error_valid
                      & ~pending_error_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending      <= 1'b0;
      sample_error_valid  <= 1'b0;
      sample_error_tag    <= '0;
      start_error_valid   <= 1'b0;
      start_error_tag     <= '0;
      start_error_code    <= '0;
      pending_error_valid <= 1'b0;
      pending_error_tag   <= '0;
      pending_error_type  <= '0;
      pending_error_code  <= '0;
    end else begin
      if (result_load)       result_pending <= 1'b1;
      else if (claim_result) result_pending <= 1'b0;

      if (sample_reset & ~sample_error_valid) begin
        sample_error_valid <= 1'b1;
        sample_error_tag   <= hypothesis_tag;
      end else if (claim_sample) begin
        sample_error_valid <= 1'b0;
      end

      if (refuse & is_start & ~start_error_valid) begin
        start_error_valid <= 1'b1;
        start_error_tag   <= header_tag;
        start_error_code  <= refusal_code;
      end else if (claim_start) begin
        start_error_valid <= 1'b0;
      end

      if (refuse & ~is_start & ~pending_error_valid) begin
        pending_error_valid <= 1'b1;
        pending_error_tag   <= header_tag;
        pending_error_type  <= header_type;
        pending_error_code  <= refusal_code;
      end else if (claim_error) begin
        pending_error_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- status events
  assign new_events[EVENT_TWIDDLE_LOADED] = route_twiddle & route_last;
  assign new_events[EVENT_CODE_LOADED]    = code_loaded;
  assign new_events[EVENT_LOAD_ABORTED]   = cmd_abort & code_loading;
  assign new_events[EVENT_ABORTED]        = cmd_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events     <= '0;
      status_tag <= '0;
    end else begin
      events <= (claim_status ? 4'b0000 : events) | new_events;
      if (cmd_abort)                               status_tag <= header_tag;
      else if (new_events[EVENT_TWIDDLE_LOADED])   status_tag <= packet_tag;
      else if (code_loaded)                        status_tag <= code_tag;
    end
  end

  // ---------------------------------------------------------------- counters
  logic [15:0] dropped_count;
  logic [15:0] lost_count;
  logic [1:0]  lost_step;
  logic [16:0] lost_sum;

  assign lost_step = {1'b0, refuse & (is_start ? start_error_valid : pending_error_valid)}
                   + {1'b0, sample_reset & sample_error_valid};
  assign lost_sum  = {1'b0, lost_count} + {15'd0, lost_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      lost_count    <= '0;
    end else begin
      if (false_header & ~&dropped_count) dropped_count <= dropped_count + 16'd1;
      lost_count <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  logic         result_clk;
  logic [127:0] result_value;
  logic [55:0]  result_delay;
  logic [39:0]  result_bin;
  logic [27:0]  result_sum;
  logic [5:0]   result_grid_exponent;
  logic [5:0]   result_block_exponent;
  logic         result_restart;
  logic         result_last;
  logic [15:0]  result_block;
  logic [7:0]   result_tag;

  acq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_value          <= peak_value;
    result_delay          <= peak_delay;
    result_bin            <= peak_bin;
    result_sum            <= grid_sum;
    result_grid_exponent  <= grid_exponent;
    result_block_exponent <= block_exponent;
    result_restart        <= snapshot_restart;
    result_last           <= last_block;
    result_block          <= block_index;
    result_tag            <= hypothesis_tag;
  end

  assign result_busy = result_pending
                     | ((tx_kind == KIND_RESULT) & (tx_active | tx_valid));

  // ==========================================================================
  // Transmitter
  // ==========================================================================

  logic        tx_load;
  logic [7:0]  tx_error_code;
  logic [3:0]  tx_error_type;
  logic [3:0]  tx_events;
  logic [31:0] tx_counts;
  logic [3:0]  tx_last_index;
  logic [31:0] header_word;
  logic [31:0] payload_data;
  logic [31:0] result_word;

  // Only the load enable of the transmit registers depends on seq_res_ready.
  assign tx_load = ~tx_valid | seq_res_ready;

  // ---------------------------------------------------------------- header of the claimed packet
  always_comb begin
    header_word = {HEADER_MARKER, TYPE_STATUS, status_tag, LENGTH_STATUS};
    if (result_pending)
      header_word = {HEADER_MARKER, TYPE_RESULT, result_tag, LENGTH_RESULT};
    else if (sample_error_valid)
      header_word = {HEADER_MARKER, TYPE_ERROR, sample_error_tag, LENGTH_ERROR};
    else if (start_error_valid)
      header_word = {HEADER_MARKER, TYPE_ERROR, start_error_tag, LENGTH_ERROR};
    else if (pending_error_valid)
      header_word = {HEADER_MARKER, TYPE_ERROR, pending_error_tag, LENGTH_ERROR};
  end

  // ---------------------------------------------------------------- payload words
  always_comb begin
    result_word = '0;
    for (int e = 0; e < PEAKS; e++) begin
      if (tx_index == e[3:0]) begin
        result_word = {result_value[16*e +: 16], 4'd0,
                       result_delay[7*e +: 7], result_bin[5*e +: 5]};
      end
    end
    if (tx_index == 4'd8) result_word = {4'd0, result_sum};
    if (tx_index == 4'd9) result_word = {result_grid_exponent, result_block_exponent, 2'd0,
                                         result_restart, result_last, result_block};
  end

  always_comb begin
    case (tx_kind)
      KIND_RESULT: payload_data = result_word;
      KIND_ERROR:  payload_data = {lost_count, 4'd0, tx_error_type, tx_error_code};
      default:     payload_data = tx_index[0]
                                ? tx_counts
                                : {20'd0, tx_events, 5'd0, ~idle, code_valid, twiddle_valid};
    endcase
  end

  always_comb begin
    case (tx_kind)
      KIND_RESULT: tx_last_index = 4'd9;
      KIND_ERROR:  tx_last_index = 4'd0;
      default:     tx_last_index = 4'd1;
    endcase
  end

  // ---------------------------------------------------------------- claim
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_kind       <= KIND_RESULT;
      tx_error_code <= '0;
      tx_error_type <= '0;
      tx_events     <= '0;
    end else if (claim) begin
      tx_kind   <= claim_result ? KIND_RESULT : claim_status ? KIND_STATUS : KIND_ERROR;
      tx_events <= events;
      if (claim_sample) begin
        tx_error_code <= ERROR_SAMPLE_RESET;
        tx_error_type <= 4'd0;
      end else if (claim_start) begin
        tx_error_code <= start_error_code;
        tx_error_type <= TYPE_START;
      end else begin
        tx_error_code <= pending_error_code;
        tx_error_type <= pending_error_type;
      end
    end
  end

  // ---------------------------------------------------------------- output registers
  // The counters follow the live values while the header waits, so that a
  // status packet carries those of the cycle in which its header is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_counts <= '0;
    end else if (tx_active & (tx_index == 4'd0)) begin
      tx_counts <= {lost_count, dropped_count};
    end
  end

  logic [31:0] next_data;
  logic        next_active;
  logic [3:0]  next_index;

  // Next word as if the output register were free, from registers alone.
  assign next_data   = claim ? header_word : payload_data;
  assign next_active = claim | (tx_active & (tx_index != tx_last_index));
  assign next_index  = claim ? 4'd0 : tx_index + {3'd0, tx_active};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active     <= 1'b0;
      tx_index      <= '0;
      tx_valid      <= 1'b0;
      seq_res_data  <= '0;
    end else if (tx_load) begin
      tx_active     <= next_active;
      tx_index      <= next_index;
      tx_valid      <= claim | tx_active;
      seq_res_data  <= next_data;
    end
  end

  // Masked by the reset as seq_cfg_ready is.
  assign seq_res_valid = tx_valid & rst_n;

endmodule
