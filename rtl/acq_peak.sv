// ============================================================================
// acq_peak.sv
// Sorted list of the eight strongest grid cells
// ============================================================================

module acq_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         cell_valid,
  input  logic [15:0]  cell_value,
  input  logic [6:0]   cell_delay,
  input  logic [4:0]   cell_bin,
  input  logic         cell_last,
  output logic         done,
  output logic [127:0] peak_value,
  output logic [55:0]  peak_delay,
  output logic [39:0]  peak_bin
);

  localparam int ENTRIES = 8;

  // ---------------------------------------------------------------- input register
  logic        input_valid;
  logic        input_last;
  logic        input_clear;
  logic [15:0] input_value;
  logic [6:0]  input_delay;
  logic [4:0]  input_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_last  <= 1'b0;
      input_clear <= 1'b0;
    end else begin
      input_valid <= cell_valid & ~clear;
      input_last  <= cell_valid & cell_last & ~clear;
      input_clear <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid) begin
      input_value <= cell_value;
      input_delay <= cell_delay;
      input_bin   <= cell_bin;
    end
  end

  // ---------------------------------------------------------------- clock gate
  logic active;
  logic list_clk;
  logic insert_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= clear | cell_valid | input_valid | insert_valid;
    end
  end

  acq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // ---------------------------------------------------------------- list
  logic [ENTRIES-1:0] entry_valid;
  logic [15:0]        entry_value [ENTRIES];
  logic [6:0]         entry_delay [ENTRIES];
  logic [4:0]         entry_bin   [ENTRIES];

  // ---------------------------------------------------------------- compare
  // The list still lacks the insertion in flight, so each comparison is
  // taken against the list as that insertion will leave it: entries behind
  // its place move down by one and its own place holds the pending cell.
  logic               insert_last;
  logic [ENTRIES-1:0] insert_at;
  logic [15:0]        insert_value;
  logic [6:0]         insert_delay;
  logic [4:0]         insert_bin;
  logic [ENTRIES-1:0] beats;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] placed;
  logic               beats_pending;

  assign pending       = insert_valid ? insert_at : '0;
  assign beats_pending = input_value > insert_value;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      beats[e] = !entry_valid[e] || input_value > entry_value[e];
    end
    placed[0] = pending[0] ? beats_pending : beats[0];
    for (int e = 1; e < ENTRIES; e++) begin
      if (!pending[e])        placed[e] = beats[e];
      else if (pending[e-1])  placed[e] = beats[e-1];
      else                    placed[e] = beats_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_last  <= 1'b0;
      done         <= 1'b0;
    end else begin
      insert_valid <= input_valid & ~clear;
      insert_last  <= input_last & ~clear;
      done         <= insert_last & ~clear;
    end
  end

  always_ff @(posedge list_clk) begin
    insert_at    <= placed;
    insert_value <= input_value;
    insert_delay <= input_delay;
    insert_bin   <= input_bin;
  end

  // ---------------------------------------------------------------- insert
  // insert_at marks the new place and every place behind it.
  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_value[e] <= '0;
        entry_delay[e] <= '0;
        entry_bin[e]   <= '0;
      end
    end else if (input_clear) begin
      entry_valid <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_value[e] <= '0;
        entry_delay[e] <= '0;
        entry_bin[e]   <= '0;
      end
    end else if (insert_valid) begin
      if (insert_at[0]) begin
        entry_valid[0] <= 1'b1;
        entry_value[0] <= insert_value;
        entry_delay[0] <= insert_delay;
        entry_bin[0]   <= insert_bin;
      end
      for (int e = 1; e < ENTRIES; e++) begin
        if (insert_at[e]) begin
          if (insert_at[e-1]) begin
            entry_valid[e] <= entry_valid[e-1];
            entry_value[e] <= entry_value[e-1];
            entry_delay[e] <= entry_delay[e-1];
            entry_bin[e]   <= entry_bin[e-1];
          end else begin
            entry_valid[e] <= 1'b1;
            entry_value[e] <= insert_value;
            entry_delay[e] <= insert_delay;
            entry_bin[e]   <= insert_bin;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- outputs
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      peak_value[16*e +: 16] = entry_value[e];
      peak_delay[7*e +: 7]   = entry_delay[e];
      peak_bin[5*e +: 5]     = entry_bin[e];
    end
  end

endmodule
