// APB bridge to clk_core, control and status registers, and event counters.
module apb_regs #(
  parameter int TRIG_PATTERNS = 8
) (
  input  logic                     apb_clk,
  input  logic                     apb_rst,
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     div2_clk,
  input  logic                     div4_clk,
  input  logic                     div2_next,
  input  logic                     div4_next,
  input  logic                     test_mode,

  // APB
  input  logic                     apb_psel,
  input  logic                     apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     apb_penable,      // not needed
  input  logic [11:0]              apb_paddr,        // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // STATUS AND EVENTS
  input  logic                     locked,
  input  logic                     lock_loss,
  input  logic                     reserved_group,
  input  logic                     island_trunc,
  input  logic [2:0]               overflow_count,
  input  logic                     video_word_written,
  input  logic                     video_word_dropped,
  input  logic                     packet_seen,
  input  logic                     packet_dropped,
  input  logic                     packet_corrected_any,
  input  logic                     packet_uncorrectable_any,
  input  logic                     trigger_event,

  // TRIGGER REGISTER PORT
  input  logic [31:0]              reg_rdata,
  input  logic [TRIG_PATTERNS-1:0] pattern_enable,
  output logic                     video_en,
  output logic                     packet_en,
  output logic                     reg_write,
  output logic [11:0]              reg_addr,
  output logic [31:0]              reg_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h4652_4C44;
  localparam int COUNTERS = 11;

  // Bridge states
  localparam logic [1:0] BRIDGE_IDLE    = 2'd0;
  localparam logic [1:0] BRIDGE_REQUEST = 2'd1;
  localparam logic [1:0] BRIDGE_RESPOND = 2'd2;

  // Engine states
  localparam logic [2:0] ENGINE_IDLE    = 3'd0;
  localparam logic [2:0] ENGINE_DECODE  = 3'd1;
  localparam logic [2:0] ENGINE_EXECUTE = 3'd2;
  localparam logic [2:0] ENGINE_WAIT    = 3'd3;
  localparam logic [2:0] ENGINE_ACK     = 3'd4;
  localparam logic [2:0] ENGINE_READ    = 3'd5;

  // APB SIDE
  logic [1:0]  bridge_state;
  logic        req;
  logic        reset_seen;
  logic        ack_apb;
  logic        core_in_reset_apb;
  logic        bridge_start;
  logic        bridge_load;
  logic        bridge_done;
  logic        hold_clk;
  logic        prdata_clk;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;

  // CORE SIDE
  logic [2:0]  engine_state;
  logic        request_core;
  logic        reset_seen_core;
  logic        core_in_reset;
  logic        ack;
  logic        accept;
  logic        access_clk;
  logic        access_write;
  logic        response_clk;
  logic        response_load;
  logic [31:0] response_data;
  logic        response_error;

  // DECODE
  logic [9:0]  word;
  logic [3:0]  pattern;
  logic [15:0] pattern_enable_wide;
  logic        is_id;
  logic        is_params;
  logic        is_ctrl;
  logic        is_status;
  logic        is_snapshot;
  logic        is_counter;
  logic        is_trigger_rw;
  logic        is_seq_state;
  logic        is_pattern;
  logic        mapped;
  logic        read_only;
  logic        refused;
  logic        error;
  logic        decode_error;
  logic        decode_trigger_write;
  logic        decode_trigger_read;
  logic        decode_ctrl_write;
  logic        decode_snapshot_write;
  logic [15:0] decode_select;                // ID, PARAMS, CTRL, STATUS, counters, trigger
  logic [31:0] read_value;

  // STROBES
  logic        phase_zero;
  logic        div4_ahead;
  logic [1:0]  snapshot_request;             // {clear, take}
  logic [1:0]  core_strobe;
  logic [1:0]  div2_strobe;
  logic [1:0]  div4_strobe;
  logic [1:0]  div2_pending;
  logic [1:0]  div4_pending;
  logic [1:0]  div2_want;
  logic [1:0]  div4_want;

  // COUNTERS
  logic [31:0] count [COUNTERS];
  logic [31:0] snapshot [COUNTERS];
  logic [2:0]  amount [COUNTERS];
  logic [COUNTERS-1:0] count_clk;
  logic        core_snapshot_clk;
  logic        div2_snapshot_clk;
  logic        div4_snapshot_clk;

  // APB BRIDGE

  sync_2ff u_sync_ack (
    .clk   (apb_clk),
    .reset (apb_rst),
    .d     (ack),
    .q     (ack_apb)
  );

  sync_2ff u_sync_core_in_reset (
    .clk   (apb_clk),
    .reset (apb_rst),
    .d     (core_in_reset),
    .q     (core_in_reset_apb)
  );

  // A new access starts on apb_psel alone, so that a setup phase missed during
  // the release of presetn is still served. Every answer is registered at or
  // after the end of the setup phase, so apb_penable is not needed.
  assign bridge_start = (bridge_state == BRIDGE_IDLE) && apb_psel;
  assign bridge_load = bridge_start && !core_in_reset_apb && !ack_apb;
  assign bridge_done = (bridge_start && core_in_reset_apb)
                    || ((bridge_state == BRIDGE_REQUEST) && (core_in_reset_apb || ack_apb));

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      bridge_state <= BRIDGE_IDLE;
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= bridge_done;
      apb_pslverr <= bridge_done && (core_in_reset_apb || response_error);
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (bridge_done) begin
            bridge_state <= BRIDGE_RESPOND;
          end else if (bridge_load) begin
            bridge_state <= BRIDGE_REQUEST;
            req <= 1'b1;
          end
        end
        BRIDGE_REQUEST: begin
          if (bridge_done) begin
            bridge_state <= BRIDGE_RESPOND;
            req <= 1'b0;
          end
        end
        default: begin
          bridge_state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // Raised one cycle after req is low while the core reports a reset.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= core_in_reset_apb && !req;
    end
  end

  // HOLDING REGISTERS
  clock_gate u_hold_gate (
    .clk         (apb_clk),
    .enable      (bridge_load | apb_rst),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (apb_rst) begin
      hold_addr <= 10'd0;
      hold_wdata <= 32'd0;
      hold_write <= 1'b0;
    end else begin
      hold_addr <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // READ DATA
  clock_gate u_prdata_gate (
    .clk         (apb_clk),
    .enable      (bridge_done | apb_rst),
    .test_enable (test_mode),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (apb_rst || core_in_reset_apb || response_error) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= response_data;
    end
  end

  // CORE ACCESS ENGINE

  sync_2ff u_sync_req (
    .clk   (core_clk),
    .reset (core_rst),
    .d     (req),
    .q     (request_core)
  );

  sync_2ff u_sync_reset_seen (
    .clk   (core_clk),
    .reset (core_rst),
    .d     (reset_seen),
    .q     (reset_seen_core)
  );

  // RESET FLAG
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_in_reset <= 1'b1;
    end else if (reset_seen_core) begin
      core_in_reset <= 1'b0;
    end
  end

  assign accept = (engine_state == ENGINE_IDLE) && request_core && !core_in_reset && !reset_seen_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      engine_state <= ENGINE_IDLE;
      ack <= 1'b0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (accept) begin
            engine_state <= ENGINE_DECODE;
          end
        end
        ENGINE_DECODE: begin
          engine_state <= ENGINE_EXECUTE;
        end
        ENGINE_EXECUTE: begin
          if (decode_trigger_write) begin
            engine_state <= ENGINE_WAIT;
          end else if (decode_trigger_read) begin
            engine_state <= ENGINE_READ;
          end else begin
            engine_state <= ENGINE_ACK;
            ack <= 1'b1;
          end
        end
        ENGINE_WAIT: begin
          if (div4_ahead) begin
            engine_state <= ENGINE_ACK;
            ack <= 1'b1;
          end
        end
        ENGINE_READ: begin
          engine_state <= ENGINE_ACK;
          ack <= 1'b1;
        end
        default: begin
          if (!request_core) begin
            engine_state <= ENGINE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ACCESS REGISTERS
  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (accept | core_rst),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_rst) begin
      reg_addr <= 12'd0;
      reg_wdata <= 32'd0;
      access_write <= 1'b0;
    end else begin
      reg_addr <= {hold_addr, 2'b00};
      reg_wdata <= hold_wdata;
      access_write <= hold_write;
    end
  end

  // ADDRESS DECODE
  assign word = reg_addr[11:2];
  assign pattern = word[7:4];
  assign pattern_enable_wide = 16'(pattern_enable);

  assign is_id = (word == 10'h000);
  assign is_params = (word == 10'h001);
  assign is_ctrl = (word == 10'h002);
  assign is_status = (word == 10'h003);
  assign is_snapshot = (word == 10'h004);
  assign is_counter = (word >= 10'h008) && (word < 10'(8 + COUNTERS));
  assign is_trigger_rw = (word == 10'h020) || (word == 10'h021) || (word[9:2] == 8'h09);
  assign is_seq_state = (word == 10'h022);
  assign is_pattern = (word[9:8] == 2'b01) && (pattern < 4'(TRIG_PATTERNS));

  assign mapped = is_id || is_params || is_ctrl || is_status || is_snapshot || is_counter
               || is_trigger_rw || is_seq_state || is_pattern;
  assign read_only = is_id || is_params || is_status || is_counter || is_seq_state;
  assign refused = is_pattern && pattern_enable_wide[pattern];
  assign error = !mapped || (access_write && (read_only || refused));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      decode_error <= 1'b0;
      decode_trigger_write <= 1'b0;
      decode_trigger_read <= 1'b0;
      decode_ctrl_write <= 1'b0;
      decode_snapshot_write <= 1'b0;
      decode_select <= 16'd0;
    end else if (engine_state == ENGINE_DECODE) begin
      decode_error <= error;
      decode_trigger_write <= access_write && !error && (is_trigger_rw || is_pattern);
      decode_trigger_read <= !access_write && (is_trigger_rw || is_seq_state || is_pattern);
      decode_ctrl_write <= access_write && !error && is_ctrl;
      decode_snapshot_write <= access_write && !error && is_snapshot;
      decode_select[0] <= is_id;
      decode_select[1] <= is_params;
      decode_select[2] <= is_ctrl;
      decode_select[3] <= is_status;
      for (int k = 0; k < COUNTERS; k++) begin
        decode_select[4 + k] <= (word == 10'(8 + k));
      end
      decode_select[15] <= is_trigger_rw || is_seq_state || is_pattern;
    end
  end

  // READ MUX
  always_comb begin
    read_value = ({32{decode_select[0]}} & ID_VALUE)
               | ({32{decode_select[1]}} & 32'(TRIG_PATTERNS))
               | ({32{decode_select[2]}} & {30'd0, packet_en, video_en})
               | ({32{decode_select[3]}} & {31'd0, locked})
               | ({32{decode_select[15]}} & reg_rdata);
    for (int k = 0; k < COUNTERS; k++) begin
      read_value = read_value | ({32{decode_select[4 + k]}} & snapshot[k]);
    end
  end

  // RESPONSE
  // The trigger registers its read data in two stages after reg_addr, so a
  // trigger read takes its response one cycle later, in ENGINE_READ.
  assign response_load = ((engine_state == ENGINE_EXECUTE) && !decode_trigger_read) || (engine_state == ENGINE_READ);

  // The response registers have no core reset. They load before every ack and
  // hold until the bridge has sampled them, so a core reset between the core's
  // answer and the bridge's sample leaves the answer that the bridge then returns.
  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_load),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (decode_error) begin
      response_data <= 32'd0;
    end else begin
      response_data <= read_value;
    end
  end

  always_ff @(posedge response_clk) begin
    response_error <= decode_error;
  end

  // CONTROL REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      video_en <= 1'b0;
      packet_en <= 1'b0;
    end else if (response_load && decode_ctrl_write) begin
      video_en <= reg_wdata[0];
      packet_en <= reg_wdata[1];
    end
  end

  // STROBES TO THE DIVIDED DOMAINS

  // A strobe registered now ends at a divided edge when the coming cycle is
  // the last before that edge: div2 when the phase is now even, div4 when the
  // phase is now 2. The phase is 0 in the cycle after div4_next.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase_zero <= 1'b1;
    end else begin
      phase_zero <= div4_next;
    end
  end

  assign div4_ahead = !div2_next && !phase_zero;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= (engine_state == ENGINE_WAIT) && div4_ahead;
    end
  end

  assign snapshot_request = (response_load && decode_snapshot_write) ? reg_wdata[1:0] : 2'b00;
  assign div2_want = div2_pending | snapshot_request;
  assign div4_want = div4_pending | snapshot_request;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_strobe <= 2'b00;
      div2_strobe <= 2'b00;
      div4_strobe <= 2'b00;
      div2_pending <= 2'b00;
      div4_pending <= 2'b00;
    end else begin
      core_strobe <= snapshot_request;
      div2_strobe <= div2_next ? 2'b00 : div2_want;
      div2_pending <= div2_next ? div2_want : 2'b00;
      div4_strobe <= div4_ahead ? div4_want : 2'b00;
      div4_pending <= div4_ahead ? 2'b00 : div4_want;
    end
  end

  // COUNTERS AND SNAPSHOTS

  // Counter order follows the register map from LOCK_LOSS to TRIGGERS.
  assign amount[0] = {2'b00, lock_loss};
  assign amount[1] = {2'b00, reserved_group};
  assign amount[2] = {2'b00, island_trunc};
  assign amount[3] = overflow_count;
  assign amount[4] = {2'b00, video_word_written};
  assign amount[5] = {2'b00, video_word_dropped};
  assign amount[6] = {2'b00, packet_seen};
  assign amount[7] = {2'b00, packet_dropped};
  assign amount[8] = {2'b00, packet_corrected_any};
  assign amount[9] = {2'b00, packet_uncorrectable_any};
  assign amount[10] = {2'b00, trigger_event};

  // CORE COUNTERS
  for (genvar k = 0; k < 4; k++) begin : g_core_counter
    logic [31:0] value;

    clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      ((|amount[k]) | core_strobe[1] | core_rst),
      .test_enable (test_mode),
      .gated_clk   (count_clk[k])
    );

    always_ff @(posedge count_clk[k]) begin
      if (core_rst) begin
        value <= 32'd0;
      end else if (core_strobe[1]) begin
        value <= 32'(amount[k]);
      end else begin
        value <= value + 32'(amount[k]);
      end
    end

    assign count[k] = value;
  end

  // DIV2 COUNTERS
  for (genvar k = 4; k < 6; k++) begin : g_div2_counter
    logic [31:0] value;

    clock_gate u_count_gate (
      .clk         (div2_clk),
      .enable      ((|amount[k]) | div2_strobe[1] | core_rst),
      .test_enable (test_mode),
      .gated_clk   (count_clk[k])
    );

    always_ff @(posedge count_clk[k]) begin
      if (core_rst) begin
        value <= 32'd0;
      end else if (div2_strobe[1]) begin
        value <= 32'(amount[k]);
      end else begin
        value <= value + 32'(amount[k]);
      end
    end

    assign count[k] = value;
  end

  // DIV4 COUNTERS
  for (genvar k = 6; k < COUNTERS; k++) begin : g_div4_counter
    logic [31:0] value;

    clock_gate u_count_gate (
      .clk         (div4_clk),
      .enable      ((|amount[k]) | div4_strobe[1] | core_rst),
      .test_enable (test_mode),
      .gated_clk   (count_clk[k])
    );

    always_ff @(posedge count_clk[k]) begin
      if (core_rst) begin
        value <= 32'd0;
      end else if (div4_strobe[1]) begin
        value <= 32'(amount[k]);
      end else begin
        value <= value + 32'(amount[k]);
      end
    end

    assign count[k] = value;
  end

  // SNAPSHOTS
  clock_gate u_core_snapshot_gate (
    .clk         (core_clk),
    .enable      (core_strobe[0] | core_rst),
    .test_enable (test_mode),
    .gated_clk   (core_snapshot_clk)
  );

  clock_gate u_div2_snapshot_gate (
    .clk         (div2_clk),
    .enable      (div2_strobe[0] | core_rst),
    .test_enable (test_mode),
    .gated_clk   (div2_snapshot_clk)
  );

  clock_gate u_div4_snapshot_gate (
    .clk         (div4_clk),
    .enable      (div4_strobe[0] | core_rst),
    .test_enable (test_mode),
    .gated_clk   (div4_snapshot_clk)
  );

  for (genvar k = 0; k < COUNTERS; k++) begin : g_snapshot
    logic [31:0] value;
    logic        snapshot_clk;

    if (k < 4) begin : g_core
      assign snapshot_clk = core_snapshot_clk;
    end else if (k < 6) begin : g_div2
      assign snapshot_clk = div2_snapshot_clk;
    end else begin : g_div4
      assign snapshot_clk = div4_snapshot_clk;
    end

    always_ff @(posedge snapshot_clk) begin
      if (core_rst) begin
        value <= 32'd0;
      end else begin
        value <= count[k];
      end
    end

    assign snapshot[k] = value;
  end

  // ASSERTIONS
  always @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!reg_write || div4_next)
        else $error("apb_regs: reg_write does not end at a div4 edge");
      assert (!(|div2_strobe) || div2_next)
        else $error("apb_regs: div2 strobe does not end at a div2 edge");
      assert (!(|div4_strobe) || div4_next)
        else $error("apb_regs: div4 strobe does not end at a div4 edge");
    end
  end

endmodule
