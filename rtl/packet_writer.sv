// Packet-buffer write of corrected packets, with write pointer and drops.
module packet_writer (
  input  logic         div4_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         corrected_valid,
  input  logic [23:0]  corrected_header,
  input  logic [223:0] corrected_sub,
  input  logic [31:0]  corrected_time,
  input  logic         header_corrected,
  input  logic         header_uncorrectable,
  input  logic [3:0]   sub_corrected,
  input  logic [3:0]   sub_uncorrectable,
  input  logic         packet_en,
  input  logic [6:0]   packet_rptr,
  output logic         packet_wclk,
  output logic         packet_wen,
  output logic [5:0]   packet_waddr,
  output logic [63:0]  packet_wdata_0,
  output logic [63:0]  packet_wdata_1,
  output logic [63:0]  packet_wdata_2,
  output logic [63:0]  packet_wdata_3,
  output logic [63:0]  packet_wdata_4,
  output logic [6:0]   packet_wptr,
  output logic         packet_dropped,
  input  logic [31:0]  time_count       // TIME minus 4, read by an assertion only
);

  // CORE SAMPLES
  logic       capture_enable;  // PACKET_EN
  logic [6:0] read_pointer;    // drain's read pointer

  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      capture_enable <= 1'b0;
      read_pointer <= 7'd0;
    end else begin
      capture_enable <= packet_en;
      read_pointer <= packet_rptr;
    end
  end

  // FULL CHECK
  logic buffer_full;

  assign buffer_full = (packet_wptr[5:0] == read_pointer[5:0]) && (packet_wptr[6] != read_pointer[6]);

  // WRITE ENABLE
  // The enable is decoded from div4 registers rather than registered again,
  // so the macros sample a packet at the first div4 edge after bch_correct
  // registers it and the island latency stays within its budget.
  assign packet_wen = corrected_valid && capture_enable && !buffer_full;
  assign packet_dropped = corrected_valid && capture_enable && buffer_full;
  assign packet_waddr = packet_wptr[5:0];

  // WRITE POINTER
  // Advances at the edge at which the macros sample packet_wen.
  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      packet_wptr <= 7'd0;
    end else if (packet_wen) begin
      packet_wptr <= packet_wptr + 7'd1;
    end
  end

  // WRITE CLOCK
  clock_gate u_write_gate (
    .clk         (div4_clk),
    .enable      (packet_wen),
    .test_enable (test_mode),
    .gated_clk   (packet_wclk)
  );

  // WORDS
  logic any_corrected;
  logic any_uncorrectable;

  assign any_corrected = header_corrected || (sub_corrected != 4'b0000);
  assign any_uncorrectable = header_uncorrectable || (sub_uncorrectable != 4'b0000);

  assign packet_wdata_0 = {4'd0, any_uncorrectable, any_corrected, header_uncorrectable, header_corrected, corrected_time, corrected_header};
  assign packet_wdata_1 = {6'd0, sub_uncorrectable[0], sub_corrected[0], corrected_sub[55:0]};
  assign packet_wdata_2 = {6'd0, sub_uncorrectable[1], sub_corrected[1], corrected_sub[111:56]};
  assign packet_wdata_3 = {6'd0, sub_uncorrectable[2], sub_corrected[2], corrected_sub[167:112]};
  assign packet_wdata_4 = {6'd0, sub_uncorrectable[3], sub_corrected[3], corrected_sub[223:168]};

  // ASSERTIONS
  // A written slot is free by the drain's live read pointer, so its last
  // read was sampled at least one core cycle before this write edge.
  always @(posedge div4_clk) begin
    if (!core_rst && packet_wen) begin
      assert (7'(packet_wptr - packet_rptr) < 7'd64)
        else $error("packet_writer: write of slot %0d before its last read", packet_waddr);
    end
  end

  // Island latency at the write edge, from the packet's own last-arriving character.
  // Sampled here, time_count is TIME minus 4 of the cycle that the write edge ends,
  // and the timestamp is TIME two cycles after that character is at frl_data, so the
  // latency is their difference plus 4, 2 and the edge's own cycle. The timestamp
  // comes three cycles after the character when it is in the group before the
  // packet's last group, so the bound here is 23 and the limit of 24 holds in both cases.
  always @(posedge div4_clk) begin
    if (!core_rst && packet_wen) begin
      assert (32'(time_count - packet_wdata_0[55:24] + 32'd7) <= 32'd23)
        else $error("packet_writer: slot %0d written %0d cycles after its last character arrived, limit 23 (24 less the cycle by which the timestamp can follow that character)", packet_waddr, 32'(time_count - packet_wdata_0[55:24] + 32'd7));
    end
  end

endmodule
