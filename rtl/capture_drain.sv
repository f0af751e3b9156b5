// Capture drain: reads both buffers and sends their items on the AXI4-Stream port.
module capture_drain (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        cap_tready,
  input  logic [8:0]  stream_wptr,
  input  logic [6:0]  packet_wptr,
  input  logic [63:0] stream_rdata_0,
  input  logic [63:0] stream_rdata_1,
  input  logic [63:0] stream_rdata_2,
  input  logic [63:0] stream_rdata_3,
  input  logic [63:0] packet_rdata_0,
  input  logic [63:0] packet_rdata_1,
  input  logic [63:0] packet_rdata_2,
  input  logic [63:0] packet_rdata_3,
  input  logic [63:0] packet_rdata_4,
  output logic [63:0] cap_tdata,
  output logic        cap_tvalid,
  output logic        cap_tlast,
  output logic        cap_tid,
  output logic [3:0]  stream_rclk,
  output logic [3:0]  stream_ren,
  output logic [6:0]  stream_raddr,
  output logic [8:0]  stream_rptr,
  output logic [4:0]  packet_rclk,
  output logic [4:0]  packet_ren,
  output logic [5:0]  packet_raddr,
  output logic [6:0]  packet_rptr
);

  // Beats issued and not yet taken by the consumer. The output register and
  // the three queue entries hold every one of them, so the read pipeline
  // never has to stall.
  localparam int CREDITS = 4;

  // ISSUE STATE
  logic [8:0]  stream_next;                  // next video word to read
  logic [6:0]  packet_next;                  // next packet to read
  logic        item_busy;
  logic        item_packet;
  logic [2:0]  beat;
  logic        prefer_packet;
  logic [2:0]  outstanding;

  // ISSUE DECISION
  logic        video_ready;
  logic        packet_ready;
  logic        credit;
  logic        start_video;
  logic        start_packet;
  logic        issue_video;
  logic        issue_packet;
  logic        issue;
  logic        issue_last;
  logic [8:0]  read_select;                  // {packet macros 4..0, stream macros 3..0}

  // READ PIPELINE
  logic        read_valid;
  logic [8:0]  read_macro;
  logic        read_last;
  logic        read_packet;
  logic        beat_valid;
  logic [8:0]  beat_macro;
  logic        beat_last;
  logic        beat_packet;
  logic [63:0] beat_data;
  logic [63:0] captured [9];
  logic [63:0] read_data [9];
  logic [8:0]  capture_clk;

  // OUTPUT QUEUE
  logic [63:0] queue_data [3];
  logic [2:0]  queue_last;
  logic [2:0]  queue_packet;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic        queue_empty;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_packet;
  logic        accept;
  logic        output_free;
  logic        take;

  // ITEM SELECTION
  assign video_ready = (stream_next != stream_wptr);
  assign packet_ready = (packet_next != packet_wptr);
  assign credit = !core_rst && (outstanding != 3'(CREDITS));

  always_comb begin
    start_video = 1'b0;
    start_packet = 1'b0;
    if (!item_busy && credit) begin
      if (video_ready && packet_ready) begin
        start_packet = prefer_packet;
        start_video = !prefer_packet;
      end else begin
        start_packet = packet_ready;
        start_video = video_ready;
      end
    end
  end

  assign issue_video = start_video || (item_busy && credit && !item_packet);
  assign issue_packet = start_packet || (item_busy && credit && item_packet);
  assign issue = issue_video || issue_packet;
  assign issue_last = issue_video ? beat[0] : (beat == 3'd4);

  // MACRO READ PORTS
  // Beat 0 of a video word reads the even macro of its pair, beat 1 the odd one.
  always_comb begin
    stream_ren = 4'b0000;
    stream_ren[{stream_next[7], beat[0]}] = issue_video;
    packet_ren = 5'b00000;
    packet_ren[beat] = issue_packet;
  end

  assign stream_raddr = stream_next[6:0];
  assign packet_raddr = packet_next[5:0];
  assign read_select = {packet_ren, stream_ren};

  for (genvar i = 0; i < 4; i++) begin : g_stream_read_gate
    clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (stream_ren[i] | core_rst),
      .test_enable (test_mode),
      .gated_clk   (stream_rclk[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_packet_read_gate
    clock_gate u_read_gate (
      .clk         (core_clk),
      .enable      (packet_ren[i] | core_rst),
      .test_enable (test_mode),
      .gated_clk   (packet_rclk[i])
    );
  end

  // ISSUE STATE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stream_next <= 9'd0;
      packet_next <= 7'd0;
      item_busy <= 1'b0;
      item_packet <= 1'b0;
      beat <= 3'd0;
      prefer_packet <= 1'b0;
    end else if (issue) begin
      if (issue_last) begin
        item_busy <= 1'b0;
        beat <= 3'd0;
        prefer_packet <= issue_video;
      end else begin
        item_busy <= 1'b1;
        beat <= beat + 3'd1;
      end
      item_packet <= issue_packet;
      if (issue_last && issue_video) begin
        stream_next <= stream_next + 9'd1;
      end
      if (issue_last && issue_packet) begin
        packet_next <= packet_next + 7'd1;
      end
    end
  end

  // READ POINTERS
  // A slot is released on the edge after the macro sampled its last read.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stream_rptr <= 9'd0;
      packet_rptr <= 7'd0;
    end else begin
      stream_rptr <= stream_next;
      packet_rptr <= packet_next;
    end
  end

  // CREDITS
  assign accept = cap_tvalid && cap_tready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(issue) - 3'(accept);
    end
  end

  // READ PIPELINE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      read_macro <= 9'd0;
      read_last <= 1'b0;
      read_packet <= 1'b0;
      beat_valid <= 1'b0;
      beat_macro <= 9'd0;
      beat_last <= 1'b0;
      beat_packet <= 1'b0;
    end else begin
      read_valid <= issue;
      read_macro <= read_select;
      read_last <= issue_last;
      read_packet <= issue_packet;
      beat_valid <= read_valid;
      beat_macro <= read_macro;
      beat_last <= read_last;
      beat_packet <= read_packet;
    end
  end

  // READ DATA CAPTURE
  // The macro output is registered at its own macro before any selection,
  // because it arrives late in the cycle after the read edge.
  assign read_data[0] = stream_rdata_0;
  assign read_data[1] = stream_rdata_1;
  assign read_data[2] = stream_rdata_2;
  assign read_data[3] = stream_rdata_3;
  assign read_data[4] = packet_rdata_0;
  assign read_data[5] = packet_rdata_1;
  assign read_data[6] = packet_rdata_2;
  assign read_data[7] = packet_rdata_3;
  assign read_data[8] = packet_rdata_4;

  for (genvar i = 0; i < 9; i++) begin : g_capture
    clock_gate u_capture_gate (
      .clk         (core_clk),
      .enable      (read_macro[i] | core_rst),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[i])
    );

    logic [63:0] data;

    always_ff @(posedge capture_clk[i]) begin
      data <= read_data[i];
    end

    assign captured[i] = data;
  end

  always_comb begin
    beat_data = 64'd0;
    for (int i = 0; i < 9; i++) begin
      beat_data = beat_data | (captured[i] & {64{beat_macro[i]}});
    end
  end

  // OUTPUT QUEUE
  // Every arriving beat is written at the write pointer, also when it goes
  // straight to the output register, so cap_tready steers only the output
  // register and the read side of the queue.
  always_ff @(posedge core_clk) begin
    if (beat_valid) begin
      queue_data[queue_write] <= beat_data;
      queue_last[queue_write] <= beat_last;
      queue_packet[queue_write] <= beat_packet;
    end
  end

  assign queue_empty = (queue_count == 2'd0);
  assign head_valid = !queue_empty || beat_valid;
  assign head_data = queue_empty ? beat_data : queue_data[queue_read];
  assign head_last = queue_empty ? beat_last : queue_last[queue_read];
  assign head_packet = queue_empty ? beat_packet : queue_packet[queue_read];

  assign output_free = !cap_tvalid || cap_tready;
  assign take = output_free && head_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (beat_valid) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (take) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + 2'(beat_valid) - 2'(take);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cap_tvalid <= 1'b0;
      cap_tlast <= 1'b0;
      cap_tid <= 1'b0;
    end else if (output_free) begin
      cap_tvalid <= head_valid;
      cap_tlast <= head_last;
      cap_tid <= head_packet;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free) begin
      cap_tdata <= head_data;
    end
  end

  // ASSERTIONS
  // A slot is read only when it lies below the write pointer seen before this
  // edge, so its write edge was at least one cycle earlier.
  always @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!issue_video || (9'(stream_wptr - stream_next) - 9'd1) < 9'd256)
        else $error("capture_drain: stream slot %0d read before its write", stream_next);
      assert (!issue_packet || (7'(packet_wptr - packet_next) - 7'd1) < 7'd64)
        else $error("capture_drain: packet slot %0d read before its write", packet_next);
      assert (!(beat_valid && !take && queue_count == 2'd3))
        else $error("capture_drain: output queue overflow");
      assert (outstanding <= 3'(CREDITS))
        else $error("capture_drain: more beats outstanding than credits");
    end
  end

endmodule
