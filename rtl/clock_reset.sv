// Root clock muxes, clock dividers and reset synchronizers of the block.
module clock_reset (
  input  logic       clk_core,
  input  logic       pclk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       presetn,
  output logic       core_clk,
  output logic       div2_clk,
  output logic       div4_clk,
  output logic       apb_clk,
  output logic       core_rst,
  output logic       apb_rst,
  output logic       div2_next,
  output logic       div4_next,
  output logic [1:0] trig_phase
);

  logic       core_rst_stage_1;
  logic       core_rst_stage_2;
  logic       apb_rst_stage_1;
  logic       apb_rst_stage_2;
  logic [1:0] phase;
  logic       div2_enable;
  logic       div4_enable;
  logic       div2_toggle;
  logic       div4_toggle;

  // ROOT MUXES
  clock_mux u_core_mux (
    .clk_0   (clk_core),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_pclk_mux (
    .clk_0   (pclk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // RESET SYNCHRONIZERS
  always_ff @(posedge core_clk or negedge rst_core_n) begin : u_core_rst_sync
    if (!rst_core_n) begin
      core_rst_stage_1 <= 1'b0;
      core_rst_stage_2 <= 1'b0;
    end else begin
      core_rst_stage_1 <= 1'b1;
      core_rst_stage_2 <= core_rst_stage_1;
    end
  end

  always_ff @(posedge apb_clk or negedge presetn) begin : u_apb_rst_sync
    if (!presetn) begin
      apb_rst_stage_1 <= 1'b0;
      apb_rst_stage_2 <= 1'b0;
    end else begin
      apb_rst_stage_1 <= 1'b1;
      apb_rst_stage_2 <= apb_rst_stage_1;
    end
  end

  assign core_rst = test_mode ? !rst_core_n : !core_rst_stage_2;
  assign apb_rst = test_mode ? !presetn : !apb_rst_stage_2;

  // PHASE COUNTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign div2_next = phase[0];
  assign div4_next = (phase == 2'd3);

  // DIVIDER GATES
  // Both gates stay open during reset so that the divided domains see it.
  assign div2_enable = div2_next | core_rst;
  assign div4_enable = div4_next | core_rst;

  clock_gate u_div2_gate (
    .clk         (core_clk),
    .enable      (div2_enable),
    .test_enable (test_mode),
    .gated_clk   (div2_clk)
  );

  clock_gate u_div4_gate (
    .clk         (core_clk),
    .enable      (div4_enable),
    .test_enable (test_mode),
    .gated_clk   (div4_clk)
  );

  // PHASE OUTPUTS
  always_ff @(posedge div2_clk) begin
    if (core_rst) begin
      div2_toggle <= 1'b0;
    end else begin
      div2_toggle <= !div2_toggle;
    end
  end

  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      div4_toggle <= 1'b0;
    end else begin
      div4_toggle <= !div4_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      trig_phase <= 2'b00;
    end else begin
      trig_phase <= {div4_toggle, div2_toggle};
    end
  end

  // ASSERTIONS
  always @(posedge core_clk) begin
    if (!core_rst) begin
      assert (div2_enable == phase[0])
        else $error("clock_reset: div2 gate enable differs from phase %0d", phase);
      assert (div4_enable == (phase == 2'd3))
        else $error("clock_reset: div4 gate enable differs from phase %0d", phase);
      assert (!div4_enable || div2_enable)
        else $error("clock_reset: div4 edge without a div2 edge");
    end
  end

endmodule
