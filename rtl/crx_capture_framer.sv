module crx_capture_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  input  logic        gfsk_entry_valid,
  input  logic [63:0] gfsk_entry,
  input  logic        oqpsk_entry_valid,
  input  logic [63:0] oqpsk_entry,
  input  logic        fifo_gap,
  input  logic [55:0] channel_mask,
  input  logic        capture_stop,

  output logic        buf_wr_en,
  output logic [7:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,
  output logic        buf_rd_en,
  output logic [7:0]  buf_rd_addr,
  input  logic [63:0] buf_rd_data,

  output logic [31:0] cap_data,
  output logic        cap_valid,
  output logic        cap_last,
  input  logic        cap_ready,

  output logic        capture_loss,
  output logic        capture_empty
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [8:0] CAPACITY = 9'd258;

  // clock gate, the framer idles between packets
  logic gated_clk;
  logic enable;

  assign enable = gfsk_entry_valid | oqpsk_entry_valid | fifo_gap | capture_loss | ~capture_empty;

  crx_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // lane entries
  logic        in_valid [2];
  logic [63:0] in_entry [2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        in_valid[lane] <= 1'b0;
        in_entry[lane] <= '0;
      end
    end else begin
      in_valid[0] <= gfsk_entry_valid;
      in_valid[1] <= oqpsk_entry_valid;
      in_entry[0] <= gfsk_entry;
      in_entry[1] <= oqpsk_entry;
    end
  end

  // entries in the queue, the buffer and the stream stage
  // an entry whose last word was taken in the cycle before (just_sent) still counts for the decision;
  // just_sent can stay set while the gate is closed, but the edge that takes the next entry clears it
  logic [1:0] queue_count;
  logic [8:0] occupancy;
  logic [8:0] limit;
  logic [8:0] write_pointer;
  logic       entry_sent;
  logic       just_sent;

  assign limit = CAPACITY - {8'd0, just_sent};

  // keep or drop, lane 0 first
  logic [63:0] dropping;
  logic [55:0] muted;
  logic [63:0] enabled_channels;
  logic [63:0] muted_channels;
  logic        skip [2];
  logic        packet_dropped [2];
  logic        room [2];
  logic        keep [2];
  logic        drop [2];
  logic [1:0]  kind [2];
  logic [5:0]  channel [2];

  // a START is judged by the mask and the capture stop it meets here, and a discarded packet goes without a
  // loss mark
  assign enabled_channels = {8'hFF, channel_mask};
  assign muted_channels = {8'h00, muted};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      kind[lane] = in_entry[lane][63:62];
      channel[lane] = in_entry[lane][61:56];
      if (kind[lane] == KIND_START)
        skip[lane] = in_valid[lane] & (~enabled_channels[channel[lane]] | capture_stop);
      else
        skip[lane] = in_valid[lane] & muted_channels[channel[lane]];
      packet_dropped[lane] = dropping[channel[lane]] & (kind[lane] != KIND_START);
    end

    room[0] = ~hold & (occupancy < limit) & (queue_count < 2'd2);
    keep[0] = in_valid[0] & ~skip[0] & room[0] & ~packet_dropped[0];
    drop[0] = in_valid[0] & ~skip[0] & ~keep[0];

    if (keep[0])
      room[1] = ~hold & (occupancy < limit - 9'd1) & (queue_count == 2'd0);
    else
      room[1] = room[0];
    keep[1] = in_valid[1] & ~skip[1] & room[1] & ~packet_dropped[1];
    drop[1] = in_valid[1] & ~skip[1] & ~keep[1];
  end

  // packet drop state per channel
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++)
        if (in_valid[lane])
          dropping[channel[lane]] <= drop[lane] & (kind[lane] != KIND_END);
    end
  end

  // masked packet state per channel, set by its START and cleared by its END
  logic [55:0] muted_next;

  always_comb begin
    muted_next = muted;
    for (int lane = 0; lane < 2; lane++)
      for (int c = 0; c < 56; c++)
        if (in_valid[lane] && channel[lane] == 6'(c))
          muted_next[c] = skip[lane] & (kind[lane] != KIND_END);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      muted <= '0;
    else
      muted <= muted_next;
  end

  // gap and loss marks go on the next entry kept
  logic        gap_pending;
  logic        loss_pending;
  logic [63:0] marked [2];
  logic        gap_left;
  logic        loss_left;

  always_comb begin
    gap_left = gap_pending;
    loss_left = loss_pending;
    for (int lane = 0; lane < 2; lane++) begin
      marked[lane] = in_entry[lane];
      if (keep[lane]) begin
        marked[lane][55] = gap_left;
        marked[lane][54] = loss_left;
        gap_left = 1'b0;
        loss_left = 1'b0;
      end
      if (drop[lane])
        loss_left = 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_pending <= 1'b0;
      loss_pending <= 1'b0;
      capture_loss <= 1'b0;
    end else begin
      gap_pending <= gap_left | fifo_gap;
      loss_pending <= loss_left;
      capture_loss <= drop[0] | drop[1];
    end
  end

  // two-entry queue, so both lanes can deliver in one cycle
  logic [63:0] queue [2];
  logic        queue_write;
  logic        queue_read;
  logic        second_slot;
  logic [1:0]  queue_added;
  logic        queue_taken;

  assign second_slot = keep[0] ? ~queue_write : queue_write;
  assign queue_added = {1'b0, keep[0]} + {1'b0, keep[1]};
  assign queue_taken = queue_count != 2'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
      occupancy <= '0;
      just_sent <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (keep[0] && queue_write == 1'(i))
          queue[i] <= marked[0];
        if (keep[1] && second_slot == 1'(i))
          queue[i] <= marked[1];
      end
      queue_write <= queue_write ^ queue_added[0];
      if (queue_taken)
        queue_read <= ~queue_read;
      queue_count <= queue_count + queue_added - {1'b0, queue_taken};
      occupancy <= occupancy + {7'd0, queue_added} - {8'd0, entry_sent};
      just_sent <= entry_sent;
    end
  end

  // buffer write, one entry per cycle from the queue head
  assign buf_wr_en = queue_taken;
  assign buf_wr_addr = write_pointer[7:0];
  assign buf_wr_data = queue[queue_read];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (queue_taken)
      write_pointer <= write_pointer + 9'd1;
  end

  // buffer drain and stream
  crx_framer_stream u_stream (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_pointer (write_pointer),
    .entry_sent    (entry_sent),
    .buf_rd_en     (buf_rd_en),
    .buf_rd_addr   (buf_rd_addr),
    .buf_rd_data   (buf_rd_data),
    .cap_data      (cap_data),
    .cap_valid     (cap_valid),
    .cap_last      (cap_last),
    .cap_ready     (cap_ready)
  );

  assign capture_empty = ~in_valid[0] & ~in_valid[1] & (occupancy == 9'd0);

endmodule
