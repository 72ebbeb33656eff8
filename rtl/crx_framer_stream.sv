module crx_framer_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  write_pointer,
  output logic        entry_sent,

  output logic        buf_rd_en,
  output logic [7:0]  buf_rd_addr,
  input  logic [63:0] buf_rd_data,

  output logic [31:0] cap_data,
  output logic        cap_valid,
  output logic        cap_last,
  input  logic        cap_ready
);

  // a read is issued while fewer than two entries are read and not yet sent, so the place of an entry
  // whose last word is taken is read out of the buffer within two cycles
  logic [8:0] read_pointer;
  logic [1:0] staged;
  logic       read_issued;
  logic       capture;
  logic       held_valid;
  logic       move;

  assign read_issued = (staged != 2'd2) & (write_pointer != read_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      buf_rd_en <= 1'b0;
      buf_rd_addr <= '0;
      staged <= '0;
    end else begin
      buf_rd_en <= 1'b0;
      if (read_issued) begin
        buf_rd_en <= 1'b1;
        buf_rd_addr <= read_pointer[7:0];
        read_pointer <= read_pointer + 9'd1;
      end
      staged <= staged + {1'b0, read_issued} - {1'b0, entry_sent};
    end
  end

  // read data taken at the pins
  logic [63:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      held_valid <= 1'b0;
      held <= '0;
    end else begin
      capture <= buf_rd_en;
      if (capture) begin
        held <= buf_rd_data;
        held_valid <= 1'b1;
      end else if (move) begin
        held_valid <= 1'b0;
      end
    end
  end

  // an entry moves into the stream registers at least four cycles after the one before, which keeps the
  // stream at two words every four cycles although the next entry may already be held
  logic [1:0] move_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      move_wait <= '0;
    else if (move)
      move_wait <= 2'd3;
    else if (move_wait != 2'd0)
      move_wait <= move_wait - 2'd1;
  end

  // two words per entry, upper half first
  logic        word_taken;
  logic [31:0] low_word;

  assign word_taken = cap_valid & cap_ready;
  assign entry_sent = word_taken & cap_last;
  assign move = held_valid & (move_wait == 2'd0) & (~cap_valid | entry_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_data <= '0;
      cap_valid <= 1'b0;
      cap_last <= 1'b0;
      low_word <= '0;
    end else if (move) begin
      cap_data <= held[63:32];
      low_word <= held[31:0];
      cap_valid <= 1'b1;
      cap_last <= 1'b0;
    end else if (word_taken && !cap_last) begin
      cap_data <= low_word;
      cap_last <= 1'b1;
    end else if (word_taken) begin
      cap_valid <= 1'b0;
      cap_last <= 1'b0;
    end
  end

  // the read data must never meet an entry still waiting in the holding register
  held_free: assert property (@(posedge clk) disable iff (!rst_n) capture |-> !held_valid || move);

endmodule
