// ============================================================================
// acq_async_fifo.sv
// Sample FIFO from clk_smp to clk_acq, eight beats
// ============================================================================

module acq_async_fifo (
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        clk,
  input  logic        rst_n,
  output logic        smp_reset_active,
  output logic        head_valid,
  output logic [32:0] head_beat,
  input  logic        head_pop
);

  logic [32:0] memory [8];

  logic        acq_reset_seen;
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_next;
  logic [3:0]  read_gray_synced;
  logic        push;
  logic        full_next;
  logic        ready;

  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_synced;
  logic        load;

  // ---------------------------------------------------------------- write side
  acq_sync #(.RESET_VALUE(1'b1)) u_acq_reset_sync (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (~rst_n),
    .q     (acq_reset_seen)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_pointer_sync
    acq_sync u_sync (
      .clk   (clk_smp),
      .rst_n (smp_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  assign push              = s_axis_tvalid & ready;
  assign write_binary_next = acq_reset_seen ? 4'd0 : write_binary + {3'd0, push};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  assign full_next         = write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // The flush holds tready low while the engine reset is seen. The FIFO is
  // empty when it ends, because the read side has been held at pointer zero.
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_binary  <= 4'd0;
      write_gray    <= 4'd0;
      ready         <= 1'b0;
    end else begin
      write_binary  <= write_binary_next;
      write_gray    <= write_gray_next;
      ready         <= ~acq_reset_seen & ~full_next;
    end
  end

  // A reset that is already low when simulation starts gives the ready
  // register no edge before the first clock, so the reset also masks it.
  assign s_axis_tready = ready & smp_rst_n;

  always_ff @(posedge clk_smp) begin
    if (push) begin
      memory[write_binary[2:0]] <= {s_axis_tuser, s_axis_tdata};
    end
  end

  // ---------------------------------------------------------------- read side
  acq_sync #(.RESET_VALUE(1'b1)) u_smp_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~smp_rst_n),
    .q     (smp_reset_active)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_pointer_sync
    acq_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  // The write pointer can reach the synchronizers a cycle ahead of
  // smp_reset_active, so a beat or two may be loaded as the sample reset
  // starts. They are flushed with the head, and acq_control aborts on it.
  assign load             = (read_gray != write_gray_synced) & (~head_valid | head_pop)
                            & ~smp_reset_active;
  assign read_binary_next = smp_reset_active ? 4'd0 : read_binary + {3'd0, load};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      head_valid  <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      head_valid  <= ~smp_reset_active & (load | (head_valid & ~head_pop));
    end
  end

  // Qualified crossing. The entry is written at least two clk_acq edges
  // before the synchronized write pointer lets it be loaded here.
  always_ff @(posedge clk) begin
    if (load) begin
      head_beat <= memory[read_binary[2:0]];
    end
  end

endmodule
