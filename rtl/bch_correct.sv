// Single-error correction of the five BCH codes of an island packet.
module bch_correct (
  input  logic         div4_clk,
  input  logic         core_rst,
  input  logic [287:0] handoff_packet_0,
  input  logic [287:0] handoff_packet_1,
  input  logic [31:0]  handoff_time_0,
  input  logic [31:0]  handoff_time_1,
  input  logic [1:0]   handoff_toggle,
  output logic         corrected_valid,
  output logic [23:0]  corrected_header,
  output logic [223:0] corrected_sub,
  output logic [31:0]  corrected_time,
  output logic         header_corrected,
  output logic         header_uncorrectable,
  output logic [3:0]   sub_corrected,
  output logic [3:0]   sub_uncorrectable,
  output logic         packet_seen,
  output logic         packet_corrected_any,
  output logic         packet_uncorrectable_any
);

  // CODE TABLES
  // g(x) = x^8 + x^7 + x^6 + 1; a remainder bit b is the coefficient of x^b.
  localparam logic [7:0] GENERATOR_LOW = 8'hC1; // g(x) without x^8

  // Bits 8j+7:8j hold x^j mod g(x).
  function automatic logic [511:0] power_remainders();
    logic [511:0] remainders;
    logic [7:0]   remainder;
    remainder = 8'h01;
    for (int power = 0; power < 64; power++) begin
      remainders[8 * power +: 8] = remainder;
      remainder = {remainder[6:0], 1'b0} ^ (remainder[7] ? GENERATOR_LOW : 8'h00);
    end
    return remainders;
  endfunction

  localparam logic [511:0] POWER = power_remainders();

  // Bit i of a code of this length is the coefficient of x^(length-1-i), so
  // syndrome bit b is the parity of the code bits i (bit 64b+i here) whose
  // remainder x^(length-1-i) mod g(x) has bit b set.
  function automatic logic [511:0] check_rows(input int length);
    logic [511:0] rows;
    rows = '0;
    for (int i = 0; i < length; i++) begin
      for (int b = 0; b < 8; b++) begin
        rows[64 * b + i] = POWER[8 * (length - 1 - i) + b];
      end
    end
    return rows;
  endfunction

  localparam logic [511:0] HEADER_ROWS = check_rows(32);
  localparam logic [511:0] SUB_ROWS = check_rows(64);

  // HAND-OFF TAKE
  logic [1:0]   taken;         // taken toggle of each entry
  logic         read_entry;    // oldest untaken entry
  logic         entry_ready;
  logic         input_valid;
  logic [287:0] input_packet;
  logic [31:0]  input_time;

  // Entries are written and taken alternately, 0 first.
  assign read_entry = taken[0] ^ taken[1];
  assign entry_ready = handoff_toggle[read_entry] != taken[read_entry];

  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      taken <= 2'b00;
      input_valid <= 1'b0;
    end else begin
      input_valid <= entry_ready;
      if (entry_ready) begin
        taken[read_entry] <= !taken[read_entry];
      end
    end
  end

  // Loads at every edge; input_valid qualifies it.
  always_ff @(posedge div4_clk) begin
    input_packet <= read_entry ? handoff_packet_1 : handoff_packet_0;
    input_time <= read_entry ? handoff_time_1 : handoff_time_0;
  end

  // HEADER CODE
  logic [31:0] header_code;
  logic [7:0]  header_syndrome;
  logic [31:0] header_error;
  logic [23:0] header_fixed;
  logic        header_hit;
  logic        header_bad;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      header_code[s] = input_packet[9 * s];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      header_syndrome[b] = ^(header_code & HEADER_ROWS[64 * b +: 32]);
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      header_error[i] = header_syndrome == POWER[8 * (31 - i) +: 8];
    end
  end

  assign header_fixed = header_code[23:0] ^ header_error[23:0];
  assign header_hit = header_error != 32'd0;
  assign header_bad = (header_syndrome != 8'h00) && !header_hit;

  // SUBPACKET CODES
  logic [3:0]   sub_hit;
  logic [3:0]   sub_bad;
  logic [223:0] sub_data;

  for (genvar k = 0; k < 4; k++) begin : g_sub
    logic [63:0] code;
    logic [7:0]  syndrome;
    logic [63:0] error;

    always_comb begin
      for (int s = 0; s < 32; s++) begin
        code[2 * s] = input_packet[9 * s + 1 + k];
        code[2 * s + 1] = input_packet[9 * s + 5 + k];
      end
    end

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        syndrome[b] = ^(code & SUB_ROWS[64 * b +: 64]);
      end
    end

    always_comb begin
      for (int i = 0; i < 64; i++) begin
        error[i] = syndrome == POWER[8 * (63 - i) +: 8];
      end
    end

    assign sub_data[56 * k +: 56] = code[55:0] ^ error[55:0];
    assign sub_hit[k] = error != 64'd0;
    assign sub_bad[k] = (syndrome != 8'h00) && !sub_hit[k];
  end

  // RESULT REGISTER
  always_ff @(posedge div4_clk) begin
    if (core_rst) begin
      corrected_valid <= 1'b0;
      packet_corrected_any <= 1'b0;
      packet_uncorrectable_any <= 1'b0;
    end else begin
      corrected_valid <= input_valid;
      packet_corrected_any <= input_valid && (header_hit || (sub_hit != 4'b0000));
      packet_uncorrectable_any <= input_valid && (header_bad || (sub_bad != 4'b0000));
    end
  end

  // Data and flags are qualified by corrected_valid.
  always_ff @(posedge div4_clk) begin
    corrected_header <= header_fixed;
    corrected_sub <= sub_data;
    corrected_time <= input_time;
    header_corrected <= header_hit;
    header_uncorrectable <= header_bad;
    sub_corrected <= sub_hit;
    sub_uncorrectable <= sub_bad;
  end

  assign packet_seen = corrected_valid;

  // ASSERTIONS
  // The entry after the oldest is never ready alone: entries stay in order.
  always @(posedge div4_clk) begin
    if (!core_rst) begin
      assert (entry_ready || handoff_toggle[!read_entry] == taken[!read_entry])
        else $error("bch_correct: entry %0d ready before entry %0d", !read_entry, read_entry);
    end
  end

endmodule
