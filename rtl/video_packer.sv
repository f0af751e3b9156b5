// Video word assembly and stream-buffer write at clk_div2.
module video_packer (
  input  logic         core_clk,
  input  logic         div2_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         video_valid,
  input  logic [63:0]  video_data,
  input  logic         video_flush,
  input  logic         video_en,
  input  logic [8:0]   stream_rptr,
  output logic [1:0]   stream_wclk,
  output logic [1:0]   stream_wen,
  output logic [6:0]   stream_waddr,
  output logic [127:0] stream_wdata,
  output logic [8:0]   stream_wptr,
  output logic         video_word_written,
  output logic         video_word_dropped
);

  logic         half_full;
  logic         half_load;
  logic         half_clk;
  logic [63:0]  half_data;
  logic         word_complete;
  logic         hold_clk;
  logic [127:0] hold_data;
  logic         hold_toggle;
  logic         taken_toggle;
  logic         take;
  logic         enable_sampled;
  logic [8:0]   read_pointer;
  logic [8:0]   issue_pointer;
  logic         full;
  logic         accept;
  logic         word_clk;

  // WORD ASSEMBLY
  assign half_load = video_valid && !half_full;
  assign word_complete = video_valid && half_full;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      half_full <= 1'b0;
    end else if (video_flush) begin
      half_full <= 1'b0;
    end else if (video_valid) begin
      half_full <= !half_full;
    end
  end

  clock_gate u_half_gate (
    .clk         (core_clk),
    .enable      (half_load || core_rst),
    .test_enable (test_mode),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= video_data;
  end

  // HOLDING REGISTER
  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (word_complete || core_rst),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= {video_data, half_data};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_toggle <= 1'b0;
    end else if (word_complete) begin
      hold_toggle <= !hold_toggle;
    end
  end

  // WORD TAKE
  // Words complete at most every second clk_core cycle, so the next clk_div2 edge
  // takes the held word before it is replaced.
  assign take = (hold_toggle != taken_toggle);

  always_ff @(posedge div2_clk) begin
    if (core_rst) begin
      taken_toggle <= 1'b0;
      enable_sampled <= 1'b0;
      read_pointer <= 9'd0;
    end else begin
      taken_toggle <= hold_toggle;
      enable_sampled <= video_en;
      read_pointer <= stream_rptr;
    end
  end

  // FULL CHECK
  // The read pointer is a clk_div2 cycle old, so the check never sees a slot free early.
  assign full = (issue_pointer[7:0] == read_pointer[7:0]) && (issue_pointer[8] != read_pointer[8]);
  assign accept = take && enable_sampled && !full;

  always_ff @(posedge div2_clk) begin
    if (core_rst) begin
      issue_pointer <= 9'd0;
    end else if (accept) begin
      issue_pointer <= issue_pointer + 9'd1;
    end
  end

  // WORD REGISTER
  clock_gate u_word_gate (
    .clk         (div2_clk),
    .enable      (accept || core_rst),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    stream_wdata <= hold_data;
  end

  // STREAM BUFFER WRITE
  // Address bit 7 selects the macro pair. The write pointer advances at the edge
  // at which the macros sample the write, and addresses it until then.
  always_ff @(posedge div2_clk) begin
    if (core_rst) begin
      stream_wen <= 2'b00;
    end else begin
      stream_wen[0] <= accept && !issue_pointer[7];
      stream_wen[1] <= accept && issue_pointer[7];
    end
  end

  always_ff @(posedge div2_clk) begin
    if (core_rst) begin
      stream_wptr <= 9'd0;
    end else if (|stream_wen) begin
      stream_wptr <= stream_wptr + 9'd1;
    end
  end

  assign stream_waddr = stream_wptr[6:0];

  // Each pair's clock passes only the edges at which it writes. The macros hold
  // no reset state, so these gates stay closed during reset.
  clock_gate u_write_gate_0 (
    .clk         (div2_clk),
    .enable      (stream_wen[0]),
    .test_enable (test_mode),
    .gated_clk   (stream_wclk[0])
  );

  clock_gate u_write_gate_1 (
    .clk         (div2_clk),
    .enable      (stream_wen[1]),
    .test_enable (test_mode),
    .gated_clk   (stream_wclk[1])
  );

  // EVENTS
  assign video_word_written = |stream_wen;

  always_ff @(posedge div2_clk) begin
    if (core_rst) begin
      video_word_dropped <= 1'b0;
    end else begin
      video_word_dropped <= take && enable_sampled && full;
    end
  end

  // ASSERTIONS
  // A word loaded into the holding register is taken within two clk_core cycles.
  always @(posedge core_clk) begin : hold_check
    logic [2:0] complete_history;
    logic [1:0] toggle_history;
    if (!core_rst) begin
      assert (!complete_history[2] || (taken_toggle == toggle_history[1]))
        else $error("video_packer: held word not taken by clk_div2");
      complete_history = {complete_history[1:0], word_complete};
    end else begin
      complete_history = 3'b000;
    end
    toggle_history = {toggle_history[0], hold_toggle};
  end

  // A slot is written only while the drain's read pointer shows it free.
  always @(posedge div2_clk) begin
    if (!core_rst && (|stream_wen)) begin
      assert (!((stream_wptr[7:0] == stream_rptr[7:0]) && (stream_wptr[8] != stream_rptr[8])))
        else $error("video_packer: write of stream slot %0d before its last read", stream_wptr[7:0]);
    end
  end

endmodule
