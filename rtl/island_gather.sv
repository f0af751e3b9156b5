// Island packet assembly with timestamp into a two-entry hand-off to the correction.
module island_gather (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         island_valid,
  input  logic         island_front,   // lanes 0 and 1 of the next group alone
  input  logic [63:0]  island_data,
  input  logic         island_first,
  input  logic         island_last,
  input  logic         run_break,
  output logic [287:0] handoff_packet_0,
  output logic [287:0] handoff_packet_1,
  output logic [31:0]  handoff_time_0,
  output logic [31:0]  handoff_time_1,
  output logic [1:0]   handoff_toggle,
  output logic         island_trunc,
  output logic [31:0]  time_count       // TIME minus 4
);

  logic         time_carry;      // lower half wraps at the next edge
  logic         select;          // entry of the packet in assembly
  logic         shift;           // packet starts at character 2 of a group
  logic [2:0]   group_count;     // next group of the packet
  logic         current_shift;
  logic [2:0]   current_count;
  logic         complete;
  logic         complete_front;  // packet ends on lane 1 of a front half
  logic         finish;
  logic         remainder;       // lanes 2 and 3 after a front half completed
  logic         truncated;
  logic [63:0]  rotated_data;

  // TIME
  // The hand-off write comes four cycles after the packet's last characters leave the lane FIFOs,
  // so the counter starts at minus four and the stored value is TIME of that cycle.
  // The upper half counts on a registered carry, to keep the increment short.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      time_count <= 32'hFFFF_FFFC;
      time_carry <= 1'b0;
    end else begin
      time_count[15:0] <= time_count[15:0] + 16'd1;
      time_count[31:16] <= time_count[31:16] + {15'd0, time_carry};
      time_carry <= (time_count[15:0] == 16'hFFFE);
    end
  end

  // PACKET POSITION
  // Packets of 18 characters stand back to back, so the next packet starts at
  // character 2 of the group that completes a packet at character 0, and the reverse.
  assign current_shift = island_first ? 1'b0 : shift;
  assign current_count = island_first ? 3'd0 : group_count;
  assign complete = island_valid && (current_count == 3'd4);
  assign finish = complete || complete_front;

  // EARLY COMPLETION
  // A packet at offset 0 ends on lane 1, so a front half of its last group
  // completes it. The group itself follows as the first group of the next
  // packet at offset 2, of which it carries characters 0 and 1, so the count
  // restarts at 0 with the shift set. Later front halves of the same group then
  // find a count of 0 and do nothing.
  assign complete_front = island_front && (current_count == 3'd4) && !current_shift;
  assign remainder = current_shift && (current_count == 3'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      select <= 1'b0;
      shift <= 1'b0;
      group_count <= 3'd0;
    end else if (complete_front) begin
      select <= !select;
      shift <= 1'b1;
      group_count <= 3'd0;
    end else if (complete) begin
      select <= !select;
      shift <= !current_shift;
      group_count <= {2'b0, !current_shift};
    end else if (island_valid) begin
      shift <= current_shift;
      group_count <= current_count + 3'd1;
    end
  end

  // RUN END
  // Two characters left at the end of a run are padding, more make a truncated packet.
  // The remainder of a group whose front half completed a packet is such padding.
  assign truncated = (island_valid && island_last && !complete && !remainder)
                  || (run_break && (shift ? (group_count >= 3'd2) : (group_count != 3'd0)));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      island_trunc <= 1'b0;
    end else begin
      island_trunc <= truncated;
    end
  end

  // ENTRIES
  // A packet is assembled in its entry. The entry written before it is taken at
  // the first clk_div4 edge after its toggle inverts, within four cycles, and is
  // written again no earlier than five groups after that.
  assign rotated_data = {island_data[31:0], island_data[63:32]};

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic         own;
    logic         spill;
    logic         entry_shift;
    logic [2:0]   entry_count;
    logic [63:0]  entry_group;
    logic [17:0]  character_load;
    logic         entry_clk;
    logic [287:0] packet;
    logic [31:0]  packet_time;

    // The group that completes a packet at character 0 also brings the first two
    // characters of the next packet, into the other entry.
    assign own = (island_valid || complete_front) && (select == 1'(entry));
    assign spill = complete && !current_shift && (select != 1'(entry));
    assign entry_shift = own ? current_shift : 1'b1;
    assign entry_count = own ? current_count : 3'd0;
    assign entry_group = entry_shift ? rotated_data : island_data;

    for (genvar character = 0; character < 18; character++) begin : gen_character
      assign character_load[character] = entry_shift ? (entry_count == 3'((character + 2) / 4))
                                                     : (entry_count == 3'(character / 4));
    end

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (own || spill || core_rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int character = 0; character < 18; character++) begin
        if (character_load[character]) begin
          packet[16*character +: 16] <= entry_group[16*(character % 4) +: 16];
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      if (finish && (select == 1'(entry))) begin
        packet_time <= time_count;
      end
    end

    // HAND-OFF TOGGLE
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        handoff_toggle[entry] <= 1'b0;
      end else if (finish && (select == 1'(entry))) begin
        handoff_toggle[entry] <= !handoff_toggle[entry];
      end
    end
  end

  assign handoff_packet_0 = gen_entry[0].packet;
  assign handoff_packet_1 = gen_entry[1].packet;
  assign handoff_time_0 = gen_entry[0].packet_time;
  assign handoff_time_1 = gen_entry[1].packet_time;

endmodule
