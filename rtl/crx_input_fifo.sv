module crx_input_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_en,
  input  logic [5:0]  adc_i,
  input  logic [5:0]  adc_q,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_hold,
  output logic        sample_valid,
  output logic [11:0] sample_data,
  input  logic        sample_pop,
  output logic        fifo_in_reset,
  output logic        fifo_gap
);

  logic [11:0] memory [16];

  logic        read_grant;
  logic        read_active;
  logic        write_grant;
  logic        write_idle;
  logic        write_taken;
  logic [11:0] write_sample;
  logic [4:0]  write_count;
  logic [4:0]  write_next;
  logic [4:0]  write_gray;

  // grant into the adc domain
  crx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_grant_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (read_grant),
    .sync_out (write_grant)
  );

  // write side
  // the side is idle while the grant is low, and a sample counts only if it was taken in a cycle that was not idle
  assign write_next = write_count + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_sample <= '0;
      write_idle <= 1'b1;
      write_taken <= 1'b0;
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_sample <= {adc_i, adc_q};
      write_idle <= ~write_grant;
      write_taken <= write_grant & ~write_idle;
      if (!write_grant) begin
        write_count <= '0;
        write_gray <= '0;
      end else if (write_taken) begin
        write_count <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
    end
  end

  // words, each on its own clock gate
  // only the read side looks at the words, so they take its reset: an adc reset must not change a word the core may still be taking
  for (genvar word = 0; word < 16; word++) begin : g_word
    logic word_clk;

    crx_clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (write_grant & write_taken & (write_count[3:0] == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rd_rst_n) begin
      if (!rd_rst_n)
        memory[word] <= '0;
      else
        memory[word] <= write_sample;
    end
  end

  // write side state into the core domain
  // the pointer passes two stages more than the idle flag, so an adc reset stops the read side before the pointer's asynchronous clear arrives
  logic       idle_sync;
  logic [4:0] write_gray_sync;

  crx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_idle_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (write_idle),
    .sync_out (idle_sync)
  );

  crx_sync #(
    .WIDTH  (5),
    .STAGES (4)
  ) u_pointer_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  // reset handshake
  // the grant drops, the write side confirms that it is idle, the grant rises, and the read side starts once the write side runs
  logic grant_next;
  logic active_next;

  always_comb begin
    grant_next = read_grant;
    active_next = read_active;
    if (!read_grant) begin
      grant_next = idle_sync & ~rd_hold;
    end else if (!read_active) begin
      if (!idle_sync) begin
        grant_next = ~rd_hold;
        active_next = ~rd_hold;
      end
    end else if (idle_sync | rd_hold) begin
      grant_next = 1'b0;
      active_next = 1'b0;
    end
  end

  // read side
  logic [4:0] read_count;
  logic [4:0] read_next;
  logic [4:0] read_next_gray;
  logic       available;

  assign read_next = read_count + {4'd0, sample_pop};
  assign read_next_gray = read_next ^ (read_next >> 1);
  assign available = active_next & (read_next_gray != write_gray_sync);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_grant <= 1'b0;
      read_active <= 1'b0;
      read_count <= '0;
      sample_valid <= 1'b0;
      sample_data <= '0;
      fifo_gap <= 1'b0;
    end else begin
      read_grant <= grant_next;
      read_active <= active_next;
      fifo_gap <= active_next & ~read_active;
      sample_valid <= available;
      if (active_next)
        read_count <= read_next;
      else
        read_count <= '0;
      if (available)
        sample_data <= memory[read_next[3:0]];
    end
  end

  assign fifo_in_reset = ~read_active;

endmodule
