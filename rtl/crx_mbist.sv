module crx_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        capture_empty,
  output logic        busy,
  output logic        done,
  output logic [12:0] fail,
  input  logic [12:0] macro_fail,

  output logic        mem_hold,
  output logic        bist_en,
  output logic        bist_wr_en,
  output logic        bist_rd_en,
  output logic [7:0]  bist_addr,
  output logic        bist_pattern,
  output logic        bist_check,
  output logic        bist_clear,
  output logic        bist_small_wr_en,
  output logic        bist_small_rd_en,
  output logic        bist_small_check
);

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] SMALL_WORDS = 8'd64;

  // the fifo stops in the cycle after the start, its last bins reach the lanes a cycle later, and the
  // o-qpsk lane writes their contexts in the tenth cycle after the start, so capture_empty counts from then
  localparam logic [3:0] LANE_CYCLES = 4'd9;

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_DRAIN,
    RUN_ENTER,
    RUN_SWITCH_IN,
    RUN_MARCH,
    RUN_LEAVE,
    RUN_SWITCH_OUT
  } run_state_t;

  run_state_t run_state;
  logic [3:0] lane_wait;

  // sequencer position, naming the operation of the next cycle
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       flush;
  logic       first;
  logic       small_pending;

  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       expect_value;
  logic       write_value;
  logic       is_read;
  logic       is_write;
  logic       last_address;
  logic       small_word;
  logic [7:0] next_address;
  logic [7:0] start_address;
  logic [2:0] following;
  logic       following_descending;

  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign expect_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign is_read = ~flush & has_read & ~second;
  assign is_write = ~flush & ~is_read & has_write;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign small_word = address < SMALL_WORDS;
  assign next_address = descending ? address - 8'd1 : address + 8'd1;
  assign following = element + 3'd1;
  assign following_descending = (following == 3'd3) | (following == 3'd4);
  assign start_address = following_descending ? 8'd255 : 8'd0;

  // run sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      lane_wait <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      mem_hold <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (run_state)
        RUN_IDLE: begin
          if (start) begin
            run_state <= RUN_DRAIN;
            lane_wait <= LANE_CYCLES;
            busy <= 1'b1;
            done <= 1'b0;
            bist_clear <= 1'b1;
          end
        end
        RUN_DRAIN: begin
          if (lane_wait != 4'd0)
            lane_wait <= lane_wait - 4'd1;
          else if (capture_empty) begin
            run_state <= RUN_ENTER;
            mem_hold <= 1'b1;
          end
        end
        RUN_ENTER: begin
          run_state <= RUN_SWITCH_IN;
          bist_en <= 1'b1;
        end
        RUN_SWITCH_IN: begin
          run_state <= RUN_MARCH;
          mem_hold <= 1'b0;
        end
        RUN_MARCH: begin
          if (flush && element == LAST_ELEMENT) begin
            run_state <= RUN_LEAVE;
            mem_hold <= 1'b1;
          end
        end
        RUN_LEAVE: begin
          run_state <= RUN_SWITCH_OUT;
          bist_en <= 1'b0;
        end
        default: begin
          run_state <= RUN_IDLE;
          mem_hold <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  // fail bits, cleared at the start of a run and taken from the wrappers at its end
  // the gate stays open during reset, so that a simulation that starts with the reset already low
  // still clears the bits that the ring reads
  logic fail_load;
  logic fail_clk;

  assign fail_load = ((run_state == RUN_IDLE) & start) | (run_state == RUN_SWITCH_OUT);

  crx_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (fail_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n)
      fail <= '0;
    else if (run_state == RUN_IDLE)
      fail <= '0;
    else
      fail <= macro_fail;
  end

  // the sequencer moves while its operation is issued
  logic issue;

  assign issue = (run_state == RUN_SWITCH_IN) | (run_state == RUN_MARCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
      flush <= 1'b0;
      first <= 1'b1;
      small_pending <= 1'b0;
    end else if (run_state == RUN_IDLE) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
      flush <= 1'b0;
      first <= 1'b1;
      small_pending <= 1'b0;
    end else if (issue) begin
      if (is_read) begin
        first <= 1'b0;
        small_pending <= small_word;
      end

      if (flush) begin
        element <= following;
        address <= start_address;
        flush <= 1'b0;
        first <= 1'b1;
      end else if (is_read) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address)
          address <= next_address;
        else if (has_read)
          flush <= 1'b1;
        else begin
          element <= following;
          address <= start_address;
        end
      end
    end
  end

  // memory operations, registered; a read is compared while the next read
  // is issued, two cycles later, because the write in between needs the
  // opposite pattern; the last element idles where the others write, so
  // that every comparison sees read data held for two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_wr_en <= 1'b0;
      bist_rd_en <= 1'b0;
      bist_check <= 1'b0;
      bist_small_wr_en <= 1'b0;
      bist_small_rd_en <= 1'b0;
      bist_small_check <= 1'b0;
    end else if (issue) begin
      bist_wr_en <= is_write;
      bist_rd_en <= is_read;
      bist_check <= flush | (is_read & ~first);
      bist_small_wr_en <= is_write & small_word;
      bist_small_rd_en <= is_read & small_word;
      bist_small_check <= (flush | (is_read & ~first)) & small_pending;
    end else begin
      bist_wr_en <= 1'b0;
      bist_rd_en <= 1'b0;
      bist_check <= 1'b0;
      bist_small_wr_en <= 1'b0;
      bist_small_rd_en <= 1'b0;
      bist_small_check <= 1'b0;
    end
  end

  // address and pattern change only with an issued operation
  logic operation_clk;

  crx_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
      bist_pattern <= 1'b0;
    end else begin
      bist_addr <= address;
      bist_pattern <= is_write ? write_value : expect_value;
    end
  end

endmodule
