module crx_ring_node #(
  parameter logic [31:0] IDENTITY = 32'h4352_5804
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_index,
  output logic [31:0] req_data,
  input  logic        ack,
  input  logic        ack_refused,
  input  logic [31:0] ack_data,
  input  logic        core_up
);

  localparam int STAGES = 15;
  localparam logic [2:0] ANSWER_LIMIT = 3'd6;

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_CORE = 3'd3;
  localparam logic [2:0] STATUS_REFUSED = 3'd4;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_BIST_FAIL = 4'd3;
  localparam logic [3:0] INDEX_SAMPLE_COUNT = 4'd12;
  localparam logic [3:0] INDEX_CHANNEL_MASK1 = 4'd14;

  // revision value from tie cells
  logic [31:0] revision;

  crx_revision_tie #(
    .VALUE (IDENTITY)
  ) u_revision (
    .value (revision)
  );

  // synchronizers
  logic ack_seen;
  logic core_seen;

  crx_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ack, core_up}),
    .sync_out ({ack_seen, core_seen})
  );

  // input gate
  logic idle_seen;
  logic take;

  assign take = ring_in_valid & idle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_seen <= 1'b0;
    else if (!ring_in_valid)
      idle_seen <= 1'b1;
  end

  // delay line
  logic [7:0]        pipe_byte [STAGES];
  logic [STAGES-1:0] pipe_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++)
        pipe_byte[i] <= '0;
      pipe_valid <= '0;
    end else begin
      pipe_byte[0] <= take ? ring_in : 8'd0;
      for (int i = 1; i < STAGES; i++)
        pipe_byte[i] <= pipe_byte[i-1];
      pipe_valid <= {pipe_valid[STAGES-2:0], take};
    end
  end

  // input byte position
  logic [2:0] in_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_position <= '0;
    else if (take)
      in_position <= pipe_valid[0] ? in_position + 3'd1 : 3'd0;
  end

  // input frame decode
  logic [7:0] in_byte;
  logic       in_header;
  logic       in_header_exec;
  logic       in_exec;
  logic       in_write;
  logic       in_slot;
  logic       in_pointer;
  logic [7:0] in_address_high;
  logic [3:0] in_index;
  logic       in_mapped;
  logic       in_writable;
  logic       in_core;
  logic       cut;

  assign in_byte = pipe_byte[0];
  assign in_header = pipe_valid[0] & (in_position == 3'd0);
  assign in_header_exec = in_header & ~in_byte[7] & (in_byte[5:0] == 6'd0);

  // a frame for this node that ends before its last data byte gives its slot back at once, so a
  // slot is held only by a frame of at least seven bytes and two slots cover any spacing
  assign cut = in_exec & pipe_valid[1] & ~pipe_valid[0] & (in_position <= 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_exec <= 1'b0;
      in_write <= 1'b0;
      in_slot <= 1'b0;
      in_pointer <= 1'b0;
      in_address_high <= '0;
      in_core <= 1'b0;
    end else begin
      if (pipe_valid[0]) begin
        if (in_header) begin
          in_exec <= in_header_exec;
          in_write <= in_byte[6];
          in_core <= 1'b0;
          if (in_header_exec) begin
            in_slot <= in_pointer;
            in_pointer <= ~in_pointer;
          end
        end
        if (in_position == 3'd1)
          in_address_high <= in_byte;
        if (in_position == 3'd2)
          in_core <= in_mapped & (in_index != INDEX_ID) & (in_writable | ~in_write);
      end
      if (cut)
        in_pointer <= in_slot;
    end
  end

  // address decode, byte addresses of 32-bit registers up to 0x38
  assign in_index = in_byte[5:2];
  assign in_mapped = (in_address_high == 8'd0) & (in_byte[7:6] == 2'd0) & (in_byte[1:0] == 2'd0) & (in_index <= INDEX_CHANNEL_MASK1);
  assign in_writable = (in_index != INDEX_ID) & (in_index != INDEX_BIST_FAIL) & (in_index != INDEX_SAMPLE_COUNT);

  // input events on the frame's slot
  logic        create;
  logic        decode;
  logic        decode_local_read;
  logic        decode_error;
  logic        decode_core_read;
  logic        data_byte;
  logic        data_last;

  assign create = pipe_valid[0] & in_header_exec;
  assign decode = pipe_valid[0] & in_exec & (in_position == 3'd2);
  assign decode_local_read = decode & in_mapped & (in_index == INDEX_ID) & ~in_write;
  assign decode_error = decode & ~(in_mapped & (in_writable | ~in_write));
  assign decode_core_read = decode & in_mapped & (in_index != INDEX_ID) & ~in_write;
  assign data_byte = pipe_valid[0] & in_exec & in_write & (in_position >= 3'd3) & (in_position <= 3'd6);
  assign data_last = data_byte & in_core & (in_position == 3'd6);

  // output byte position
  logic [2:0] out_position;
  logic [2:0] stage_position;
  logic [7:0] stage_byte;
  logic       stage_valid;
  logic       out_header;
  logic       out_header_exec;
  logic       out_owned;
  logic       out_pointer;
  logic       out_exec;
  logic       out_write;
  logic [2:0] response_status;
  logic [31:0] response_data;

  assign stage_byte = pipe_byte[STAGES-1];
  assign stage_valid = pipe_valid[STAGES-1];
  assign stage_position = ring_out_valid ? out_position + 3'd1 : 3'd0;
  assign out_header = stage_valid & (stage_position == 3'd0);
  assign out_header_exec = out_header & ~stage_byte[7] & (stage_byte[5:0] == 6'd0);

  // bytes 1 to 6 behind the leaving header tell whether its frame kept a slot
  assign out_owned = &pipe_valid[STAGES-2:STAGES-7];

  // engine events
  logic        consume;
  logic        launch;
  logic        launch_slot;
  logic        refuse_launch;
  logic        complete;
  logic        busy_slot;
  logic        busy_live;
  logic [2:0]  complete_status;

  assign consume = out_header_exec & out_owned;

  // slots, one per frame in flight
  logic        slot_ready [2];
  logic        slot_done [2];
  logic        slot_write [2];
  logic [3:0]  slot_index [2];
  logic [2:0]  slot_status [2];
  logic [31:0] slot_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        slot_ready[s] <= 1'b0;
        slot_done[s] <= 1'b0;
        slot_write[s] <= 1'b0;
        slot_index[s] <= '0;
        slot_status[s] <= '0;
        slot_data[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (create && in_pointer == 1'(s)) begin
          slot_ready[s] <= 1'b0;
          slot_done[s] <= 1'b0;
          slot_write[s] <= in_byte[6];
          slot_status[s] <= '0;
          slot_data[s] <= '0;
        end

        if (decode && in_slot == 1'(s)) begin
          slot_index[s] <= in_index;
          if (decode_local_read) begin
            slot_done[s] <= 1'b1;
            slot_status[s] <= STATUS_DONE;
            slot_data[s] <= revision;
          end
          if (decode_error) begin
            slot_done[s] <= 1'b1;
            slot_status[s] <= STATUS_ADDRESS;
          end
          if (decode_core_read)
            slot_ready[s] <= 1'b1;
        end

        if (data_byte && in_slot == 1'(s))
          slot_data[s] <= {slot_data[s][23:0], in_byte};

        if (data_last && in_slot == 1'(s))
          slot_ready[s] <= 1'b1;

        if (launch && launch_slot == 1'(s))
          slot_ready[s] <= 1'b0;

        if (refuse_launch && launch_slot == 1'(s)) begin
          slot_ready[s] <= 1'b0;
          slot_done[s] <= 1'b1;
          slot_status[s] <= STATUS_CORE;
        end

        if (complete && busy_live && busy_slot == 1'(s)) begin
          slot_done[s] <= 1'b1;
          slot_status[s] <= complete_status;
          if (!slot_write[s])
            slot_data[s] <= ack_data;
        end

        // a frame that leaves or is cut short takes its slot with it
        if ((consume && out_pointer == 1'(s)) || (cut && in_slot == 1'(s))) begin
          slot_ready[s] <= 1'b0;
          slot_done[s] <= 1'b0;
        end
      end
    end
  end

  // crossing engine, four-phase handshake
  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_RELEASE
  } engine_state_t;

  engine_state_t engine_state;
  logic          candidate;
  logic [2:0]    wait_cycles;

  // the slot the input pointer selects is the older one when both wait
  assign launch_slot = slot_ready[in_pointer] ? in_pointer : ~in_pointer;
  assign candidate = slot_ready[launch_slot] & ~(cut & (in_slot == launch_slot))
                   & ~(consume & (out_pointer == launch_slot)) & (engine_state == ENGINE_IDLE) & ~ack_seen;
  assign launch = candidate & core_seen;
  assign refuse_launch = candidate & ~core_seen;
  assign complete = (engine_state == ENGINE_WAIT) & ack_seen;
  assign complete_status = ack_refused ? STATUS_REFUSED : STATUS_DONE;

  // a request is withdrawn only after six cycles without ack, which a running core always answers
  // sooner, so a withdrawn access had no effect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      busy_slot <= 1'b0;
      busy_live <= 1'b0;
      wait_cycles <= '0;
      req <= 1'b0;
      req_write <= 1'b0;
      req_index <= '0;
      req_data <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (launch) begin
            engine_state <= ENGINE_WAIT;
            busy_slot <= launch_slot;
            busy_live <= 1'b1;
            wait_cycles <= 3'd1;
            req <= 1'b1;
            req_write <= slot_write[launch_slot];
            req_index <= slot_index[launch_slot];
            req_data <= slot_data[launch_slot];
          end
        end
        ENGINE_WAIT: begin
          wait_cycles <= wait_cycles + 3'd1;

          // a request whose slot is released meanwhile runs to its end and its result is dropped
          if ((cut && in_slot == busy_slot) || (consume && out_pointer == busy_slot))
            busy_live <= 1'b0;

          if (ack_seen || wait_cycles == ANSWER_LIMIT) begin
            engine_state <= ENGINE_RELEASE;
            req <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen)
            engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // output frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= '0;
      out_pointer <= 1'b0;
      out_exec <= 1'b0;
      out_write <= 1'b0;
      response_status <= '0;
      response_data <= '0;
    end else if (stage_valid) begin
      out_position <= stage_position;
      if (out_header) begin
        out_exec <= out_header_exec;
        out_write <= stage_byte[6];
      end
      if (consume)
        out_pointer <= ~out_pointer;
      if (out_header_exec) begin
        response_status <= (consume && slot_done[out_pointer]) ? slot_status[out_pointer] : STATUS_CORE;
        response_data <= (consume && slot_done[out_pointer] && slot_status[out_pointer] == STATUS_DONE) ? slot_data[out_pointer] : 32'd0;
      end
    end
  end

  // output byte
  logic [7:0] out_byte;

  always_comb begin
    out_byte = stage_byte;
    if (out_header) begin
      if (stage_byte[7])
        out_byte = stage_byte;
      else if (stage_byte[5:0] != 6'd0)
        out_byte = stage_byte - 8'd1;
      else
        out_byte = stage_byte | 8'h80;
    end else if (out_exec) begin
      case (stage_position)
        3'd3: out_byte = out_write ? stage_byte : response_data[31:24];
        3'd4: out_byte = out_write ? stage_byte : response_data[23:16];
        3'd5: out_byte = out_write ? stage_byte : response_data[15:8];
        3'd6: out_byte = out_write ? stage_byte : response_data[7:0];
        3'd7: out_byte = {5'd0, response_status};
        default: out_byte = stage_byte;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= stage_valid ? out_byte : 8'd0;
      ring_out_valid <= stage_valid;
    end
  end

endmodule
