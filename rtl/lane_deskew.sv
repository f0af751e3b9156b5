// Input registers, lane FIFOs and start-character alignment of the four lanes.
module lane_deskew (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic [63:0] frl_data,
  input  logic [3:0]  frl_valid,
  input  logic        realign,
  input  logic        lock_loss,      // with realign: lock lost
  output logic        group_valid,
  output logic        group_front,    // lanes 0 and 1 of the next group alone
  output logic [63:0] group_data,
  output logic [2:0]  overflow_count
);

  localparam logic [15:0] START_CHARACTER = 16'h5CE3;
  localparam int          SKEW            = 16;

  logic [63:0] input_data;
  logic [3:0]  input_valid;
  logic [3:0]  lane_write;
  logic [3:0]  lane_drop;
  logic [3:0]  lane_filled;    // lane FIFO holds a character
  logic [3:0]  lane_room;      // lane FIFO can step back by two
  logic [3:0]  lane_pop;
  logic [3:0]  head_start;
  logic [63:0] head_data;
  logic [5:0]  lane_fill [4];
  logic [3:0]  lane_behind;    // head behind another lane's head
  logic [3:0]  lane_gap;       // a dropped character may lie between head and tail
  logic [3:0]  lane_back;      // head on its character of a lost lock's last start group
  logic [4:0]  lane_passed [4];  // characters discarded since that step back, to SKEW + 1
  logic [3:0]  lane_stale;     // another lane has passed that group
  logic        aligned;
  logic        all_filled;
  logic        all_start;
  logic        group_pop;
  logic        front_ready;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      input_valid <= 4'b0;
    end else begin
      input_valid <= frl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_data <= frl_data;
  end

  // LANE FIFOS
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [15:0] character;
    logic [16:0] storage [32];   // start flag and character
    logic [16:0] head;
    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic [31:0] read_select;    // one-hot copy of the read address
    logic        rewind;
    logic        full;
    logic        fifo_clk;

    assign character = input_data[16*lane +: 16];
    assign full = (write_pointer[4:0] == read_pointer[4:0]) && (write_pointer[5] != read_pointer[5]);
    assign lane_fill[lane] = write_pointer - read_pointer;
    assign lane_write[lane] = input_valid[lane] && !full;
    assign lane_drop[lane] = input_valid[lane] && full;

    // Storage
    clock_gate u_fifo_gate (
      .clk         (core_clk),
      .enable      (lane_write[lane] || core_rst),
      .test_enable (test_mode),
      .gated_clk   (fifo_clk)
    );

    // The gate passes only write edges, so the addressed entry loads at each of them.
    always_ff @(posedge fifo_clk) begin
      storage[write_pointer[4:0]] <= {character == START_CHARACTER, character};
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        write_pointer <= 6'd0;
      end else if (lane_write[lane]) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end

    // Head
    // The head is read through the one-hot copy of the read address, to keep the
    // read, the alignment and the pop within one cycle.
    always_comb begin
      head = 17'd0;
      for (int entry = 0; entry < 32; entry++) begin
        head = head | (storage[entry] & {17{read_select[entry]}});
      end
    end

    assign head_data[16*lane +: 16] = head[15:0];

    // A start character waits for the other lanes unless another lane's head has
    // already passed it (lane_behind, and after a lock loss lane_stale), or unless
    // the lane has dropped a character that its fill does not count (lane_gap).
    assign head_start[lane] = lane_filled[lane] && head[16] && !lane_behind[lane] && !lane_stale[lane]
                              && !lane_drop[lane] && !lane_gap[lane];

    assign lane_pop[lane] = group_pop || (lane_filled[lane] && !aligned && !realign && !head_start[lane]);

    // Realign
    // The rejected group left the lanes in the cycle before realign, and one more
    // group when group_valid is high. Each lane steps back to its character of the
    // rejected group and hunts again from there, so the start characters of the
    // lanes that were right are found again. A lane too full to step back hunts on.
    assign rewind = realign && lane_room[lane];

    // Step back after a lock loss
    // The lanes were aligned, so after the step back their heads stand on one group
    // (the second missing start group), and a lane that slipped finds its start
    // character within SKEW characters. A lane that has discarded more than SKEW
    // characters since the step back has passed that group on its own lane, so the
    // others give up their start characters of it (lane_stale).
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        lane_back[lane] <= 1'b0;
      end else if (realign) begin
        lane_back[lane] <= lock_loss && rewind;
      end else if (lane_pop[lane]) begin
        lane_back[lane] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst || realign) begin
        lane_passed[lane] <= 5'd0;
      end else if (lane_pop[lane] && !aligned && (lane_passed[lane] <= 5'(SKEW))) begin
        lane_passed[lane] <= lane_passed[lane] + 5'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        read_pointer <= 6'd0;
        read_select <= 32'd1;
      end else if (rewind && group_valid) begin
        read_pointer <= read_pointer - 6'd2;
        read_select <= {read_select[1:0], read_select[31:2]};
      end else if (rewind) begin
        read_pointer <= read_pointer - 6'd1;
        read_select <= {read_select[0], read_select[31:1]};
      end else if (lane_pop[lane]) begin
        read_pointer <= read_pointer + 6'd1;
        read_select <= {read_select[30:0], read_select[31]};
      end
    end

    // Registered fill flags, to keep the pointer compare off the pop path. Room
    // for a step back of two still holds after one more write.
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        lane_room[lane] <= 1'b1;
      end else begin
        lane_room[lane] <= (lane_fill[lane] <= 6'd28);
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        lane_filled[lane] <= 1'b0;
      end else begin
        lane_filled[lane] <= lane_write[lane] || rewind || (lane_filled[lane] && !(lane_pop[lane] && (lane_fill[lane] == 6'd1)));
      end
    end

    // Set by a dropped character and cleared once the FIFO is empty while the lanes
    // hunt, so that no dropped character lies between the head and the newest
    // character of a lane that waits. Not cleared while aligned, since a rejected
    // check steps the lanes back over characters that they have already passed.
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        lane_gap[lane] <= 1'b0;
      end else if (lane_drop[lane]) begin
        lane_gap[lane] <= 1'b1;
      end else if (!lane_filled[lane] && !aligned) begin
        lane_gap[lane] <= 1'b0;
      end
    end

    always @(posedge core_clk) begin
      if (!core_rst) begin
        assert (read_select == (32'd1 << read_pointer[4:0]))
          else $error("lane_deskew: lane %0d read select differs from read pointer %0d", lane, read_pointer[4:0]);
        assert (lane_filled[lane] == (write_pointer != read_pointer))
          else $error("lane_deskew: lane %0d fill flag differs from its pointers", lane);
      end
    end
  end

  // HEAD ORDER
  // Lanes differ by at most SKEW characters at their inputs. Two heads on the start
  // characters of one group therefore differ in fill by at most SKEW, and two heads
  // on start characters one super-block (34 groups) apart by at least 34 - SKEW = 18,
  // the later head's lane holding fewer. A lane that holds more than SKEW characters
  // beyond another lane's fill has its head behind that lane's head, so its start
  // character can never be aligned with that lane's. The order is taken from the
  // fills of the present cycle, so it holds in the cycle in which the leading lane's
  // next start character reaches its head, however empty that lane was before. An
  // empty lane gives no order, so lanes wait on a silent lane. A dropped character
  // leaves a lane's fill short of its head's distance from the newest character, so
  // a lane that drops one does not wait on a start character until its FIFO has been
  // empty while the lanes hunt.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_behind[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (lane_filled[other] && ({1'b0, lane_fill[lane]} > {1'b0, lane_fill[other]} + 7'(SKEW))) begin
          lane_behind[lane] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_stale[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (lane_back[lane] && (lane_passed[other] > 5'(SKEW))) begin
          lane_stale[lane] = 1'b1;
        end
      end
    end
  end

  // ALIGNMENT
  assign all_filled = &lane_filled;
  assign all_start = &head_start;
  assign group_pop = !realign && all_filled && (aligned || all_start);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      aligned <= 1'b0;
    end else if (realign) begin
      aligned <= 1'b0;
    end else if (all_start) begin
      aligned <= 1'b1;
    end
  end

  // FRONT HALF
  // A packet that ends on lane 1 needs nothing from lanes 2 and 3 of its last
  // group, which may come up to 16 characters later. Lanes 0 and 1 of the next
  // group are shown on their own while lanes 2 and 3 are still empty, without a
  // pop, so the packet can complete now. The group leaves whole later.
  assign front_ready = aligned && !realign && lane_filled[0] && lane_filled[1] && !all_filled;

  // GROUP OUTPUT
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      group_valid <= 1'b0;
      group_front <= 1'b0;
    end else begin
      group_valid <= group_pop;
      group_front <= front_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    group_data <= head_data;
  end

  // OVERFLOW COUNT
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      overflow_count <= 3'd0;
    end else begin
      overflow_count <= {2'b0, lane_drop[0]} + {2'b0, lane_drop[1]} + {2'b0, lane_drop[2]} + {2'b0, lane_drop[3]};
    end
  end

endmodule
