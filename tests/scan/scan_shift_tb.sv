// Scan shift through every chain of the stitched netlist, checked against the chain file.
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAIN LENGTHS AND PARITIES
  // scan_chains.svh is generated from the chain file: LONGEST_CHAIN, chain_length(k) and
  // chain_parity(k).
  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int CYCLES = 2 * LONGEST_CHAIN + 64;
  localparam real HALF_PERIOD = 5.0;  // scan_clk at 100 MHz

  logic        scan_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [63:0] cap_tdata;
  logic        cap_tvalid;
  logic        cap_tlast;
  logic        cap_tid;
  logic        trig_out;
  logic [1:0]  trig_phase;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // DESIGN
  // Functional clocks held low, resets released, test_mode and scan_en held high.
  frl_decoder dut (
    .clk_core    (1'b0),
    .rst_core_n  (1'b1),
    .frl_data    (64'd0),
    .frl_valid   (4'd0),
    .cap_tdata   (cap_tdata),
    .cap_tvalid  (cap_tvalid),
    .cap_tready  (1'b0),
    .cap_tlast   (cap_tlast),
    .cap_tid     (cap_tid),
    .trig_out    (trig_out),
    .trig_phase  (trig_phase),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial scan_clk = 1'b0;
  always #(HALF_PERIOD) scan_clk = !scan_clk;

  // STIMULUS AND CHECK
  // A new input byte is applied in each low phase. After rising edge n, scan_out[k] shows
  // the bit applied before edge n - length + 1, inverted once for each flop.
  logic [7:0]  applied [1:CYCLES];
  logic [31:0] state;
  int          compared [CHAINS];
  int          errors [CHAINS];
  int          failed;
  logic        expected;

  initial begin
    state = 32'h2545_f491;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      errors[k] = 0;
      if (chain_length(k) < 1) begin
        $display("chain %0d: no length in the chain file", k);
        failed = 1;
      end
    end

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      scan_in = state[7:0];
      applied[cycle] = state[7:0];
      @(posedge scan_clk);
      #(HALF_PERIOD / 2);
      for (int k = 0; k < CHAINS; k++) begin
        if (chain_length(k) >= 1 && cycle >= chain_length(k)) begin
          expected = applied[cycle - chain_length(k) + 1][k] ^ chain_parity(k);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
      end
      @(negedge scan_clk);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits compared, %0d wrong",
               k, chain_length(k), chain_parity(k), compared[k], errors[k]);
      if (errors[k] != 0 || compared[k] <= chain_length(k)) failed = 1;
    end
    $display("%0d cycles of scan_clk", CYCLES);
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
