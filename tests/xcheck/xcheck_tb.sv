`timescale 1ns/100fs

module xcheck_tb;

  localparam real CORE_HALF = 0.4706;
  localparam real PCLK_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_PCLK_CYCLES = 300;
  localparam int PRINT_LIMIT = 40;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [63:0] frl_data = 64'b0;
  logic [3:0]  frl_valid = 4'b0;
  logic [63:0] cap_tdata;
  logic        cap_tvalid;
  logic        cap_tready = 1'b1;
  logic        cap_tlast;
  logic        cap_tid;
  logic        trig_out;
  logic [1:0]  trig_phase;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'b0;
  logic [31:0] apb_pwdata = 32'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'b0;
  logic [7:0]  scan_out;

  frl_decoder u_dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .frl_data    (frl_data),
    .frl_valid   (frl_valid),
    .cap_tdata   (cap_tdata),
    .cap_tvalid  (cap_tvalid),
    .cap_tready  (cap_tready),
    .cap_tlast   (cap_tlast),
    .cap_tid     (cap_tid),
    .trig_out    (trig_out),
    .trig_phase  (trig_phase),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF) clk_core = !clk_core;
  always #(PCLK_HALF) pclk = !pclk;

  // RESETS
  // Each reset is released between edges of its clock.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
  end

  // CHECK
  localparam int CONTROLS = 8;
  localparam int DATA = 2;

  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;
  int   samples = 0;
  int   failures = 0;
  int   printed = 0;
  int   control_unknown [CONTROLS];
  int   data_unknown [DATA];
  real  data_first [DATA];
  logic [7:0]  control_value [CONTROLS];
  logic [63:0] data_value [DATA];

  function automatic string control_name(input int index);
    case (index)
      0: return "cap_tvalid";
      1: return "cap_tlast";
      2: return "cap_tid";
      3: return "trig_out";
      4: return "trig_phase";
      5: return "apb_pready";
      6: return "apb_pslverr";
      default: return "scan_out";
    endcase
  endfunction

  function automatic int control_width(input int index);
    case (index)
      4: return 2;
      7: return 8;
      default: return 1;
    endcase
  endfunction

  function automatic string bit_text(input logic [7:0] value, input int width);
    string text = "";
    for (int b = width - 1; b >= 0; b--) begin
      case (value[b])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  function automatic string data_name(input int index);
    return (index == 0) ? "cap_tdata" : "apb_prdata";
  endfunction

  // Core outputs are checked from the first clk_core edge after rst_core_n
  // releases, APB outputs from the first pclk edge after presetn releases.
  function automatic logic control_checked(input int index);
    return (index == 5 || index == 6) ? apb_checking : core_checking;
  endfunction

  function automatic logic data_checked(input int index);
    return (index == 0) ? core_checking : apb_checking;
  endfunction

  task automatic check_outputs();
    control_value[0] = {7'b0, cap_tvalid};
    control_value[1] = {7'b0, cap_tlast};
    control_value[2] = {7'b0, cap_tid};
    control_value[3] = {7'b0, trig_out};
    control_value[4] = {6'b0, trig_phase};
    control_value[5] = {7'b0, apb_pready};
    control_value[6] = {7'b0, apb_pslverr};
    control_value[7] = scan_out;
    data_value[0] = cap_tdata;
    data_value[1] = {32'b0, apb_prdata};
    samples++;

    for (int i = 0; i < CONTROLS; i++) begin
      if (control_checked(i) && $isunknown(control_value[i])) begin
        failures++;
        control_unknown[i]++;
        if (printed < PRINT_LIMIT) begin
          $display("XCHECK unknown %s = %s at %0.3f ns", control_name(i),
                   bit_text(control_value[i], control_width(i)), $realtime);
          printed++;
        end
      end
    end

    for (int i = 0; i < DATA; i++) begin
      if (data_checked(i) && $isunknown(data_value[i])) begin
        if (data_unknown[i] == 0) begin
          data_first[i] = $realtime;
        end
        data_unknown[i]++;
      end
    end
  endtask

  always @(clk_core or pclk) begin
    if (core_checking || apb_checking) begin
      check_outputs();
    end
  end

  initial begin
    wait (rst_core_n);
    @(posedge clk_core);
    core_checking = 1'b1;
    $display("XCHECK core outputs checked from %0.3f ns", $realtime);
  end

  initial begin
    wait (presetn);
    @(posedge pclk);
    apb_checking = 1'b1;
    $display("XCHECK APB outputs checked from %0.3f ns", $realtime);
  end

  // SEQUENCE
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      control_unknown[i] = 0;
    end

    for (int i = 0; i < DATA; i++) begin
      data_unknown[i] = 0;
    end

    wait (core_checking && apb_checking);
    repeat (CHECK_PCLK_CYCLES) @(posedge pclk);
    core_checking = 1'b0;
    apb_checking = 1'b0;

    for (int i = 0; i < CONTROLS; i++) begin
      if (control_unknown[i] != 0) begin
        $display("XCHECK %s unknown at %0d of %0d samples", control_name(i), control_unknown[i], samples);
      end
    end

    for (int i = 0; i < DATA; i++) begin
      if (data_unknown[i] != 0) begin
        $display("XCHECK info: data output %s unknown at %0d of %0d samples, first at %0.3f ns",
                 data_name(i), data_unknown[i], samples, data_first[i]);
      end else begin
        $display("XCHECK info: data output %s known at every sample", data_name(i));
      end
    end

    $display("XCHECK %0d samples to %0.3f ns, %0d unknown control values", samples, $realtime, failures);

    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish(0);
    end

    $display("XCHECK FAIL");
    $fatal(1);
  end

  // TIME-OUT
  initial begin
    #(20000.0);
    $display("XCHECK time-out at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule
