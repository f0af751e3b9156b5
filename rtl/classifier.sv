// Routing of payload groups to the video and island paths, with island run boundaries.
module classifier (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        locked,
  input  logic        payload_valid,
  input  logic        payload_front,
  input  logic [63:0] payload_data,
  input  logic [1:0]  payload_type,
  input  logic [4:0]  payload_index,
  output logic        video_valid,
  output logic [63:0] video_data,
  output logic        video_flush,
  output logic        island_valid,
  output logic        island_front,
  output logic [63:0] island_data,
  output logic        island_first,
  output logic        island_last,
  output logic        run_break
);

  localparam logic [1:0] TYPE_VIDEO  = 2'd1;
  localparam logic [1:0] TYPE_ISLAND = 2'd2;

  logic        stage_video;
  logic        stage_island;
  logic        stage_front;
  logic        stage_other;
  logic        stage_last;
  logic [63:0] stage_data;
  logic        locked_previous;
  logic        run_open;
  logic [63:0] output_data;

  // TYPE DECODE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_video <= 1'b0;
      stage_island <= 1'b0;
      stage_front <= 1'b0;
      stage_other <= 1'b0;
      locked_previous <= 1'b0;
    end else begin
      stage_video <= payload_valid && (payload_type == TYPE_VIDEO);
      stage_island <= payload_valid && (payload_type == TYPE_ISLAND);
      stage_front <= payload_front && (payload_type == TYPE_ISLAND);
      stage_other <= payload_valid && (payload_type != TYPE_ISLAND);
      locked_previous <= locked;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_data <= payload_data;
    stage_last <= &payload_index;
  end

  // ISLAND RUNS
  // Lock is lost only at a start slot, after payload group 31 has closed every run.
  // A front half opens no run and ends none.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      island_valid <= 1'b0;
      island_front <= 1'b0;
      island_first <= 1'b0;
      island_last <= 1'b0;
      run_break <= 1'b0;
      run_open <= 1'b0;
    end else begin
      island_valid <= stage_island;
      island_front <= stage_front;
      island_first <= (stage_island || stage_front) && !run_open;
      island_last <= stage_island && stage_last;
      run_break <= stage_other && run_open;
      if (stage_island) begin
        run_open <= !stage_last;
      end else if (stage_other) begin
        run_open <= 1'b0;
      end
    end
  end

  // VIDEO
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      video_valid <= 1'b0;
      video_flush <= 1'b0;
    end else begin
      video_valid <= stage_video;
      video_flush <= locked_previous && !locked;
    end
  end

  // OUTPUT DATA
  always_ff @(posedge core_clk) begin
    output_data <= stage_data;
  end

  assign video_data = output_data;
  assign island_data = output_data;

endmodule
