// Super-block lock state machine, map capture and payload typing.
module framer (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        group_valid,
  input  logic        group_front,
  input  logic [63:0] group_data,
  output logic        realign,
  output logic        locked,
  output logic        payload_valid,
  output logic        payload_front,
  output logic [63:0] payload_data,
  output logic [1:0]  payload_type,
  output logic [4:0]  payload_index,
  output logic        lock_loss,
  output logic        reserved_group
);

  localparam logic [63:0] START_GROUP = {4{16'h5CE3}};

  // Payload slots are 0 to 31, so the payload index is the low five bits of the slot.
  localparam logic [5:0] SLOT_START = 6'd62;
  localparam logic [5:0] SLOT_MAP   = 6'd63;
  localparam logic [5:0] SLOT_LAST  = 6'd31;

  localparam logic [1:0] STATE_HUNT         = 2'd0;
  localparam logic [1:0] STATE_CHECK_FIRST  = 2'd1;
  localparam logic [1:0] STATE_CHECK_SECOND = 2'd2;
  localparam logic [1:0] STATE_LOCKED       = 2'd3;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        missed;
  logic [5:0]  slot;
  logic [5:0]  slot_next;
  logic        take;
  logic        at_start;
  logic        start_found;
  logic        reject;
  logic        lost;
  logic        deliver;
  logic        deliver_front;
  logic        map_load;
  logic        map_clk;
  logic [63:0] map;
  logic [1:0]  group_type;

  // GROUP CHECK
  // The group that arrives with realign high left the lanes before they saw it, so it is ignored.
  assign take = group_valid && !realign;
  assign start_found = (group_data == START_GROUP);

  // LOCK STATE
  assign at_start = (slot == SLOT_START);

  always_comb begin
    state_next = state;
    reject = 1'b0;
    lost = 1'b0;
    if (take) begin
      case (state)
        STATE_HUNT: begin
          if (start_found) begin
            state_next = STATE_CHECK_FIRST;
          end
        end
        STATE_CHECK_FIRST: begin
          if (at_start) begin
            state_next = start_found ? STATE_CHECK_SECOND : STATE_HUNT;
            reject = !start_found;
          end
        end
        STATE_CHECK_SECOND: begin
          if (at_start) begin
            state_next = start_found ? STATE_LOCKED : STATE_HUNT;
            reject = !start_found;
          end
        end
        STATE_LOCKED: begin
          if (at_start && !start_found && missed) begin
            state_next = STATE_HUNT;
            lost = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= STATE_HUNT;
    end else begin
      state <= state_next;
    end
  end

  assign locked = (state == STATE_LOCKED);

  // A super-block whose start group is missing is dropped whole.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      missed <= 1'b0;
    end else if (!locked) begin
      missed <= 1'b0;
    end else if (take && at_start) begin
      missed <= !start_found;
    end
  end

  // GROUP SLOT
  always_comb begin
    if (state == STATE_HUNT) begin
      slot_next = SLOT_MAP;
    end else if (slot == SLOT_LAST) begin
      slot_next = SLOT_START;
    end else begin
      slot_next = slot + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot <= SLOT_START;
    end else if (take) begin
      slot <= slot_next;
    end
  end

  // EVENTS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      realign <= 1'b0;
      lock_loss <= 1'b0;
    end else begin
      realign <= reject || lost;
      lock_loss <= lost;
    end
  end

  // MAP
  assign map_load = take && (slot == SLOT_MAP);

  clock_gate u_map_gate (
    .clk         (core_clk),
    .enable      (map_load || core_rst),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map <= group_data;
  end

  // PAYLOAD
  // A front half belongs to the group in the current slot and moves no state.
  assign deliver = take && locked && !missed && !slot[5];
  assign deliver_front = group_front && !realign && locked && !missed && !slot[5];
  assign group_type = map[{slot[4:0], 1'b0} +: 2];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      payload_valid <= 1'b0;
      payload_front <= 1'b0;
      reserved_group <= 1'b0;
    end else begin
      payload_valid <= deliver;
      payload_front <= deliver_front;
      reserved_group <= deliver && (group_type == 2'd3);
    end
  end

  always_ff @(posedge core_clk) begin
    payload_data <= group_data;
    payload_type <= group_type;
    payload_index <= slot[4:0];
  end

endmodule
