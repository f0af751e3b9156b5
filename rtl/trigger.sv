// Audio-packet pattern match, trigger sequencer and trigger output.
module trigger #(
  parameter int TRIG_PATTERNS = 8
) (
  input  logic                     core_clk,
  input  logic                     div4_clk,
  input  logic                     core_rst,
  input  logic                     test_mode,
  input  logic                     corrected_valid,
  input  logic [23:0]              corrected_header,
  input  logic [223:0]             corrected_sub,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              corrected_time,   // not matched
  input  logic                     header_corrected, // not matched
  input  logic [3:0]               sub_corrected,    // not matched
  input  logic [11:0]              reg_addr,         // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     header_uncorrectable,
  input  logic [3:0]               sub_uncorrectable,
  input  logic                     reg_write,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,
  output logic [TRIG_PATTERNS-1:0] pattern_enable,
  output logic                     trigger_event,
  output logic                     trig_out,
  input  logic [31:0]              time_count        // TIME minus 4, read by an assertion only
);

  // REGISTER ADDRESSES
  localparam logic [11:0] TRIG_ENABLE_ADDR = 12'h080;
  localparam logic [11:0] SEQ_CTRL_ADDR = 12'h084;
  localparam logic [11:0] SEQ_STATE_ADDR = 12'h088;
  localparam logic [11:0] SEQ_STAGE_ADDR = 12'h090;   // + 4s
  localparam logic [11:0] PATTERN_ADDR = 12'h400;     // + 0x40p + 4w, mask at + 0x20

  // WRITE SAMPLE
  // reg_write ends at a div4 edge, so div4 registers take the access directly.
  logic        write_sampled;
  logic [11:2] write_addr;
  logic [31:0] write_data;

  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      write_sampled <= 1'b0;
    end else begin
      write_sampled <= reg_write;
    end
  end

  // Loads at every edge; write_sampled qualifies it.
  always_ff @(posedge div4_clk) begin
    write_addr <= reg_addr[11:2];
    write_data <= reg_wdata;
  end

  // WRITE DECODE
  logic enable_write;
  logic control_write;
  logic stage_write;
  logic pattern_write;
  logic restart;

  assign enable_write = write_sampled && (write_addr == TRIG_ENABLE_ADDR[11:2]);
  assign control_write = write_sampled && (write_addr == SEQ_CTRL_ADDR[11:2]);
  assign stage_write = write_sampled && (write_addr[11:4] == SEQ_STAGE_ADDR[11:4]);
  assign pattern_write = write_sampled && (write_addr[11:10] == PATTERN_ADDR[11:10]);
  assign restart = enable_write || control_write || stage_write;

  // CONTROL REGISTERS
  logic [1:0]               last_stage;
  logic                     metadata;       // Audio Metadata packets also match
  logic [TRIG_PATTERNS-1:0] stage_select [4];

  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      pattern_enable <= '0;
      last_stage <= 2'd0;
      metadata <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        stage_select[s] <= '0;
      end
    end else begin
      if (enable_write) begin
        pattern_enable <= write_data[TRIG_PATTERNS-1:0];
      end
      if (control_write) begin
        last_stage <= write_data[1:0];
        metadata <= write_data[4];
      end
      if (stage_write) begin
        stage_select[write_addr[3:2]] <= write_data[TRIG_PATTERNS-1:0];
      end
    end
  end

  // MATCH DATA
  logic [247:0] packet_data;
  logic         audio_packet;

  assign packet_data = {corrected_sub, corrected_header};

  always_comb begin
    case (corrected_header[7:0])
      8'h02, 8'h07, 8'h08, 8'h09, 8'h0B, 8'h0C, 8'h0E, 8'h0F: audio_packet = 1'b1;
      8'h0D: audio_packet = metadata;
      default: audio_packet = 1'b0;
    endcase
  end

  // PATTERNS
  logic [247:0]             pattern_value [TRIG_PATTERNS];
  logic [247:0]             pattern_mask [TRIG_PATTERNS];
  logic [TRIG_PATTERNS-1:0] match_now;

  for (genvar p = 0; p < TRIG_PATTERNS; p++) begin : g_pattern
    logic         bank_write;
    logic         bank_clk;
    logic [247:0] value;
    logic [247:0] mask;
    logic [3:0]   masked_sub;

    // A write to an enabled pattern is refused.
    assign bank_write = pattern_write && (write_addr[9:6] == 4'(p)) && !pattern_enable[p];

    clock_gate u_bank_gate (
      .clk         (div4_clk),
      .enable      (bank_write | core_rst),
      .test_enable (test_mode),
      .gated_clk   (bank_clk)
    );

    // Word 7 holds bits 247:224 in its bits 23:0.
    always_ff @(posedge bank_clk) begin
      if (core_rst) begin
        value <= '0;
        mask <= '0;
      end else begin
        for (int w = 0; w < 7; w++) begin
          if (write_addr[5:2] == {1'b0, 3'(w)}) begin
            value[32 * w +: 32] <= write_data;
          end
          if (write_addr[5:2] == {1'b1, 3'(w)}) begin
            mask[32 * w +: 32] <= write_data;
          end
        end
        if (write_addr[5:2] == 4'b0111) begin
          value[247:224] <= write_data[23:0];
        end
        if (write_addr[5:2] == 4'b1111) begin
          mask[247:224] <= write_data[23:0];
        end
      end
    end

    assign pattern_value[p] = value;
    assign pattern_mask[p] = mask;

    // An uncorrectable subpacket blocks the pattern only where its mask
    // selects a bit of that subpacket.
    for (genvar k = 0; k < 4; k++) begin : g_sub
      assign masked_sub[k] = mask[24 + 56 * k +: 56] != 56'd0;
    end

    assign match_now[p] = corrected_valid
      && audio_packet
      && pattern_enable[p]
      && !header_uncorrectable
      && ((sub_uncorrectable & masked_sub) == 4'b0000)
      && (((packet_data ^ value) & mask) == 248'd0);
  end

  // MATCH REGISTER
  // A packet leaves the match stage with its outcome for every sequencer
  // stage, so a packet compared before a register write also steps the
  // sequencer with the settings from before it. The restart that the write
  // asks for is applied after that step.
  logic [3:0] advance_now;
  logic [3:0] complete_now;
  logic [3:0] advance;
  logic [3:0] complete;
  logic       restart_pending;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      advance_now[s] = (match_now & stage_select[s]) != '0;
      complete_now[s] = advance_now[s] && (last_stage == 2'(s));
    end
  end

  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      advance <= 4'd0;
      complete <= 4'd0;
      restart_pending <= 1'b0;
    end else begin
      advance <= advance_now;
      complete <= complete_now;
      restart_pending <= restart;
    end
  end

  // SEQUENCER
  logic [1:0] sequencer_stage;
  logic       event_toggle;

  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      sequencer_stage <= 2'd0;
      event_toggle <= 1'b0;
      trigger_event <= 1'b0;
    end else begin
      trigger_event <= complete[sequencer_stage];
      if (complete[sequencer_stage]) begin
        event_toggle <= !event_toggle;
      end
      if (restart_pending || complete[sequencer_stage]) begin
        sequencer_stage <= 2'd0;
      end else if (advance[sequencer_stage]) begin
        sequencer_stage <= sequencer_stage + 2'd1;
      end
    end
  end

  // CORE RETIMING
  // The pulse rises at the second core edge after the event toggle changes,
  // one core cycle after trig_phase[1].
  logic toggle_sampled;
  logic toggle_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      toggle_sampled <= 1'b0;
      toggle_seen <= 1'b0;
      trig_out <= 1'b0;
    end else begin
      toggle_sampled <= event_toggle;
      toggle_seen <= toggle_sampled;
      trig_out <= toggle_sampled ^ toggle_seen;
    end
  end

  // READ STAGES
  // reg_rdata follows reg_addr after two core cycles. Both stages load while
  // reg_addr selects a trigger register, and hold otherwise. The first stage
  // has no reset because apb_regs takes reg_rdata only after both have loaded.
  logic                     read_selected;
  logic                     read_clk;
  logic                     control_selected;
  logic [TRIG_PATTERNS-1:0] pattern_selected;
  logic [31:0]              control_word_now;
  logic [31:0]              control_word;
  logic [31:0]              pattern_word [TRIG_PATTERNS];
  logic [31:0]              read_now;

  assign read_selected = (reg_addr[11:5] == TRIG_ENABLE_ADDR[11:5]) || (reg_addr[11:10] == PATTERN_ADDR[11:10]);

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_selected | core_rst),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // Stage 1 source select, one-hot for stage 2
  always_ff @(posedge read_clk) begin
    control_selected <= (reg_addr[11:5] == TRIG_ENABLE_ADDR[11:5]);
    for (int p = 0; p < TRIG_PATTERNS; p++) begin
      pattern_selected[p] <= (reg_addr[11:10] == PATTERN_ADDR[11:10]) && (reg_addr[9:6] == 4'(p));
    end
  end

  // Stage 1 control word
  always_comb begin
    control_word_now = 32'd0;
    case (reg_addr[4:2])
      TRIG_ENABLE_ADDR[4:2]: control_word_now[TRIG_PATTERNS-1:0] = pattern_enable;
      SEQ_CTRL_ADDR[4:2]: control_word_now[4:0] = {metadata, 2'd0, last_stage};
      SEQ_STATE_ADDR[4:2]: control_word_now[1:0] = sequencer_stage;
      3'd4, 3'd5, 3'd6, 3'd7: control_word_now[TRIG_PATTERNS-1:0] = stage_select[reg_addr[3:2]];
      default: control_word_now = 32'd0;
    endcase
  end

  always_ff @(posedge read_clk) begin
    control_word <= control_word_now;
  end

  // Stage 1 pattern words, 16:1 from the div4 banks
  for (genvar p = 0; p < TRIG_PATTERNS; p++) begin : g_pattern_read
    logic [255:0] value_words;
    logic [255:0] mask_words;
    logic [31:0]  word_now;

    assign value_words = {8'd0, pattern_value[p]};
    assign mask_words = {8'd0, pattern_mask[p]};
    assign word_now = reg_addr[5] ? mask_words[32 * reg_addr[4:2] +: 32] : value_words[32 * reg_addr[4:2] +: 32];

    always_ff @(posedge read_clk) begin
      pattern_word[p] <= word_now;
    end
  end

  // Stage 2 pattern or control word
  // A pattern index of TRIG_PATTERNS or more reads 0.
  always_comb begin
    read_now = {32{control_selected}} & control_word;
    for (int p = 0; p < TRIG_PATTERNS; p++) begin
      read_now = read_now | ({32{pattern_selected[p]}} & pattern_word[p]);
    end
  end

  always_ff @(posedge read_clk) begin
    if (core_rst) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_now;
    end
  end

  // ASSERTIONS
  always @(posedge div4_clk) begin
    if (!core_rst) begin
      assert (restart_pending || sequencer_stage <= last_stage)
        else $error("trigger: stage %0d beyond the last stage %0d", sequencer_stage, last_stage);
    end
  end

  // Trigger depth, from the div4 edge that registers the corrected packet to the
  // rise of trig_out. Each start time moves with the outcome of its packet, and
  // trig_out is seen one cycle after the edge that raises it.
  logic [31:0] match_start;      // packet in the match stage
  logic [31:0] complete_start;   // outcome in complete
  logic [31:0] event_start;      // packet of the last event

  always @(posedge div4_clk) begin
    match_start <= time_count;
    complete_start <= match_start;
    if (complete[sequencer_stage]) begin
      event_start <= complete_start;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst && trig_out) begin
      assert (32'(time_count - event_start - 32'd1) <= 32'd16)
        else $error("trigger: trig_out %0d cycles after its corrected packet, limit 16", 32'(time_count - event_start - 32'd1));
    end
  end

endmodule
