`timescale 1ns/1ps

module lock_rate_tb;

  // PORTS

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [63:0] frl_data = '0;
  logic [3:0]  frl_valid = '0;
  logic [63:0] cap_tdata;
  logic        cap_tvalid;
  logic        cap_tready = 1'b1;
  logic        cap_tlast;
  logic        cap_tid;
  logic        trig_out;
  logic [1:0]  trig_phase;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  frl_decoder dut (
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

  // FORMAT AND CASES

  localparam bit [15:0] START_CHAR = 16'h5CE3;
  localparam bit [63:0] START_GROUP = {4{START_CHAR}};
  localparam int BLOCK_GROUPS = 34;
  localparam int PAYLOAD_GROUPS = 32;
  int payload_groups = PAYLOAD_GROUPS;   // loop bound the simulator does not unroll

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_SNAPSHOT = 12'h010;
  localparam bit [11:0] ADDR_LANE_OVERFLOW = 12'h02C;
  localparam bit [31:0] ID_VALUE = 32'h4652_4C44;

  localparam int KIND_FILLER = 0;
  localparam int KIND_START = 1;
  localparam int KIND_MAP = 2;
  localparam int KIND_GAP = 3;
  localparam int KIND_VIDEO = 4;
  localparam int KIND_ISLAND = 5;

  localparam int CASE_CLEAN = 0;     // clean super-blocks only
  localparam int CASE_STRAY = 1;     // a start character on one lane in the filler before them
  localparam int CASE_PAYLOAD = 2;   // a start group in payload before them, start characters in payload after lock
  localparam int CASE_DAMAGED = 3;   // one wrong character in the first start group
  localparam int CASE_LOSS = 4;      // locked, then two start groups missing, the second on the leading lane alone
  localparam int CASE_DROPOUT = 5;   // locked, then one lane silent until the others drop characters

  localparam int PHASES_EQUAL = 0;
  localparam int PHASES_SHARED = 1;
  localparam int PHASES_INDEPENDENT = 2;

  string case_names[6] = '{"clean", "stray", "payload", "damaged", "loss", "dropout"};
  string phase_names[3] = '{"equal", "shared", "independent"};

  // Super-blocks counted from the first clean start group, and the specification's lock:
  // the aligned start group, two checks, so the third clean super-block is the first delivered.
  localparam int CLEAN_BLOCKS = 10;
  localparam int LOCK_BLOCKS = 2;
  localparam int LOCK_RATE_LIMIT = 75;
  localparam int LOSS_BLOCK = 4;     // first missing start group of the loss case

  // Dropout case
  // The silent lane loses 60 characters of its source. The other lanes receive 44 to 76 in that
  // time, 16 either way, so each fills its 32 entries and drops. 60 is no multiple of 34, so the
  // silent lane never shows a start character where the framer expects one. The silence starts
  // at payload group 10 to 19, so the other lanes still hold the rest of that super-block and the
  // next start group.
  localparam int DROPOUT_BLOCK = 4;
  localparam int DROPOUT_CHARS = 60;
  localparam int DROPOUT_AFTER = 16;  // clean super-blocks after the one hit
  localparam int FIFO_DEPTH = 32;

  // RUN SETTINGS

  real period_ns = 0.9412;
  int rate = 63;
  int phase_mode = PHASES_EQUAL;
  int test_case = CASE_CLEAN;
  int leading = 0;
  int skew = 16;
  longint unsigned seed = 1;
  int count = 1;
  bit verbose = 1'b0;

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #1.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // RANDOM SOURCE
  // Own xorshift generator, so that a seed gives the same stimulus in every simulator build.

  bit [63:0] random_state;

  function automatic bit [63:0] next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(int limit);
    bit [63:0] value;
    value = next_random();
    return int'(value[63:32] % 32'(limit));
  endfunction

  function automatic bit [15:0] junk_char();
    bit [15:0] value;
    bit [63:0] word;
    do begin
      word = next_random();
      value = word[47:32];
    end while (value == START_CHAR);
    return value;
  endfunction

  // BCH CODES AND INTERLEAVE
  // Bit i of a code of length n is the coefficient of x^(n-1-i); g(x) = x^8 + x^7 + x^6 + 1.
  // The loop bounds are variables, so that the simulator does not unroll the loops into every
  // call of the run.

  int slots = 32;
  int codes = 4;
  int parity_bits = 8;
  int header_slots = 24;          // slots of header data
  int data_slots = 28;            // slots of subpacket data
  int packet_chars = 18;
  int data_chars = 13;            // characters 0 to 12 hold data alone

  function automatic bit [63:0] bch_encode(bit [55:0] data, int n);
    bit [63:0] code;
    bit [8:0] remainder;
    code = '0;
    for (int i = 0; i < n - parity_bits; i++)
      code[i] = data[i];
    remainder = '0;
    for (int i = 0; i < n; i++) begin
      remainder = {remainder[7:0], code[i]};
      if (remainder[8])
        remainder = remainder ^ 9'h1C1;
    end
    for (int j = 0; j < parity_bits; j++)
      code[n - 8 + j] = remainder[7 - j];
    return code;
  endfunction

  function automatic bit [287:0] interleave(bit [31:0] header, bit [3:0][63:0] subpacket);
    bit [287:0] packet;
    for (int s = 0; s < slots; s++) begin
      packet[9 * s] = header[s];
      for (int k = 0; k < codes; k++) begin
        packet[9 * s + 1 + k] = subpacket[k][2 * s];
        packet[9 * s + 5 + k] = subpacket[k][2 * s + 1];
      end
    end
    return packet;
  endfunction

  function automatic bit [287:0] encode_packet(bit [23:0] header, bit [3:0][55:0] subpacket);
    bit [63:0] header_code;
    bit [3:0][63:0] code_words;
    header_code = bch_encode({32'd0, header}, 32);
    for (int k = 0; k < codes; k++)
      code_words[k] = bch_encode(subpacket[k], 64);
    return interleave(header_code[31:0], code_words);
  endfunction

  // Code words whose data bits are those of the raw packet; characters 0 to 12 hold data alone.
  function automatic bit [287:0] make_code_words(bit [287:0] raw);
    bit [23:0] header;
    bit [3:0][55:0] subpacket;
    for (int s = 0; s < header_slots; s++)
      header[s] = raw[9 * s];
    for (int s = 0; s < data_slots; s++)
      for (int k = 0; k < codes; k++) begin
        subpacket[k][2 * s] = raw[9 * s + 1 + k];
        subpacket[k][2 * s + 1] = raw[9 * s + 5 + k];
      end
    return encode_packet(header, subpacket);
  endfunction

  // STREAM
  // Every payload character is a tag of its group and lane, so a captured group is looked up by
  // any of its tags and compared whole with the group as sent.

  bit [63:0] groups[$];
  int        kinds[$];
  int        first_start;         // start group of super-block 0
  int        block_count;
  int        first_clean;         // super-block of the first clean start group
  int        video_list[$];       // video groups in order
  int        packet_list[$];      // packets in order, as 4 x first group + offset
  bit        packet_known[int];

  function automatic bit [15:0] tag(int group, int lane);
    return {2'(lane), 14'(group)};
  endfunction

  function automatic bit [63:0] tag_group(int group);
    return {tag(group, 3), tag(group, 2), tag(group, 1), tag(group, 0)};
  endfunction

  function automatic void add_group(bit [63:0] content, int kind);
    groups.push_back(content);
    kinds.push_back(kind);
  endfunction

  function automatic int block_of(int group);
    if (group < first_start)
      return -1;
    return (group - first_start) / BLOCK_GROUPS;
  endfunction

  // Payload types of one super-block: video and gap runs and island runs of whole packets with
  // padding (5, 9 or 14 groups), never two island runs in a row, at least one of each.
  function automatic void plan_payload(output int types[PAYLOAD_GROUPS]);
    int position;
    int length;
    int islands;
    int videos;
    bit after_island;
    do begin
      position = 0;
      islands = 0;
      videos = 0;
      after_island = 1'b0;
      while (position < payload_groups) begin
        int pick;
        pick = below(10);
        if (!after_island && pick < 4 && PAYLOAD_GROUPS - position >= 5) begin
          do
            length = (below(3) == 0) ? 5 : (below(2) == 0 ? 9 : 14);
          while (length > PAYLOAD_GROUPS - position);
          for (int g = 0; g < length; g++)
            types[position + g] = KIND_ISLAND;
          islands++;
          after_island = 1'b1;
        end
        else begin
          length = (pick < 8) ? 1 + below(4) : 1 + below(2);
          if (length > PAYLOAD_GROUPS - position)
            length = PAYLOAD_GROUPS - position;
          for (int g = 0; g < length; g++)
            types[position + g] = (pick < 8) ? KIND_VIDEO : KIND_GAP;
          if (pick < 8)
            videos += length;
          after_island = 1'b0;
        end
        position += length;
      end
    end while (islands == 0 || videos < 2);
  endfunction

  // One super-block. damaged: lanes whose start character is wrong; marks: start characters put
  // on one lane of two video groups.
  function automatic void add_block(bit [3:0] damaged, bit marks);
    int types[PAYLOAD_GROUPS];
    bit [63:0] content[BLOCK_GROUPS];
    bit [63:0] map;
    int base;
    int position;

    base = groups.size();
    plan_payload(types);
    for (int n = 0; n < 4; n++)
      content[0][16 * n +: 16] = damaged[n] ? junk_char() : START_CHAR;
    map = '0;
    for (int p = 0; p < payload_groups; p++) begin
      map[2 * p +: 2] = (types[p] == KIND_VIDEO) ? 2'd1 : (types[p] == KIND_ISLAND ? 2'd2 : 2'd0);
      content[2 + p] = tag_group(base + 2 + p);
    end
    content[1] = map;

    // Island runs
    position = 0;
    while (position < payload_groups) begin
      int length;
      if (types[position] != KIND_ISLAND) begin
        position++;
        continue;
      end
      length = 0;
      while (position + length < PAYLOAD_GROUPS && types[position + length] == KIND_ISLAND)
        length++;
      for (int k = 0; k < (4 * length) / 18; k++) begin
        bit [287:0] packet;
        int first;
        for (int c = 0; c < packet_chars; c++) begin
          first = 4 * position + 18 * k + c;
          packet[16 * c +: 16] = content[2 + first / 4][16 * (first % 4) +: 16];
        end
        packet = make_code_words(packet);
        for (int c = 0; c < packet_chars; c++) begin
          first = 4 * position + 18 * k + c;
          content[2 + first / 4][16 * (first % 4) +: 16] = packet[16 * c +: 16];
        end
        first = 4 * position + 18 * k;
        packet_list.push_back(4 * (base + 2 + first / 4) + first % 4);
        packet_known[4 * (base + 2 + first / 4) + first % 4] = 1'b1;
      end
      position += length;
    end

    // Start characters in video payload
    if (marks)
      for (int m = 0; m < 2; m++) begin
        int p;
        p = below(PAYLOAD_GROUPS);
        while (types[p] != KIND_VIDEO)
          p = (p + 1) % PAYLOAD_GROUPS;
        content[2 + p][16 * below(4) +: 16] = START_CHAR;
      end

    add_group(content[0], KIND_START);
    add_group(content[1], KIND_MAP);
    for (int p = 0; p < payload_groups; p++) begin
      add_group(content[2 + p], types[p]);
      if (types[p] == KIND_VIDEO)
        video_list.push_back(base + 2 + p);
    end
    block_count++;
  endfunction

  // Filler groups, then for the payload case the tail of a super-block's payload with a start
  // group in a gap group, then the super-blocks of the case.
  bit [3:0] damage[$];
  bit        marks[$];
  int        dropout_lane;
  int        dropout_group;       // group of the silent lane's first lost character
  int        dropout_end;         // start group after it

  function automatic void build_stream();
    int filler;
    int tail;
    int damaged_lane;

    groups.delete();
    kinds.delete();
    video_list.delete();
    packet_list.delete();
    packet_known.delete();
    block_count = 0;
    first_clean = 0;

    filler = 2 + below(7);
    for (int g = 0; g < filler; g++)
      add_group({junk_char(), junk_char(), junk_char(), junk_char()}, KIND_FILLER);
    if (test_case == CASE_STRAY) begin
      int g;
      int n;
      g = below(filler);
      n = below(4);
      groups[g][16 * n +: 16] = START_CHAR;
    end
    if (test_case == CASE_PAYLOAD) begin
      int start_at;
      tail = 8 + below(20);
      start_at = below(tail);
      for (int p = 0; p < tail; p++) begin
        int g;
        g = groups.size();
        if (p == start_at)
          add_group(START_GROUP, KIND_GAP);
        else
          add_group(tag_group(g), (below(2) == 0) ? KIND_VIDEO : KIND_GAP);
      end
    end

    // Damaged start lanes and payload start characters of each super-block
    first_start = groups.size();
    damage.delete();
    marks.delete();
    case (test_case)
      CASE_DAMAGED: begin
        damaged_lane = below(2) == 0 ? leading : (leading + 1 + below(3)) % 4;
        damage.push_back(4'(1 << damaged_lane));
        first_clean = 1;
      end
      CASE_LOSS: begin
        for (int b = 0; b < LOSS_BLOCK; b++)
          damage.push_back(4'b0000);
        damage.push_back(4'b1111);
        damage.push_back(4'(1 << leading));
      end
      CASE_DROPOUT: begin
        dropout_lane = below(2) == 0 ? leading : (leading + 1 + below(3)) % 4;
        dropout_group = first_start + BLOCK_GROUPS * DROPOUT_BLOCK + 12 + below(10);
        dropout_end = first_start + BLOCK_GROUPS * (DROPOUT_BLOCK + 1);
        for (int b = 0; b < DROPOUT_BLOCK + 1 + DROPOUT_AFTER - CLEAN_BLOCKS; b++)
          damage.push_back(4'b0000);
      end
      default: ;
    endcase
    for (int b = 0; b < CLEAN_BLOCKS; b++)
      damage.push_back(4'b0000);
    foreach (damage[b])
      marks.push_back(test_case == CASE_PAYLOAD && b > LOCK_BLOCKS);
    foreach (damage[b])
      add_block(damage[b], marks[b]);
  endfunction

  // LANES
  // Each lane but the leading one starts with skew junk characters. A lane sends in its valid
  // cycles, evenly spaced at the rate with its phase, unless that would put it more than skew
  // characters ahead of another lane in the stream.

  bit [15:0] lane_queue[4][$];
  int        lane_junk[4];
  int        lane_sent[4];
  longint    arrival[4][$];       // cycle in which each stream character is at frl_data
  int        phase[4];
  longint    cycle = 0;
  longint    stream_start;
  bit        start_request = 1'b0;
  bit        stream_on = 1'b0;
  bit        stream_done = 1'b0;

  function automatic void load_lanes();
    for (int n = 0; n < 4; n++) begin
      lane_queue[n].delete();
      arrival[n].delete();
      lane_sent[n] = 0;
      lane_junk[n] = (n == leading) ? 0 : skew;
      for (int c = 0; c < lane_junk[n]; c++)
        lane_queue[n].push_back(junk_char());
      foreach (groups[g])
        lane_queue[n].push_back(groups[g][16 * n +: 16]);
    end
    for (int n = 0; n < 4; n++)
      case (phase_mode)
        PHASES_EQUAL: phase[n] = 0;
        PHASES_SHARED: phase[n] = (n == 0) ? below(100) : phase[0];
        default: phase[n] = below(100);
      endcase
  endfunction

  function automatic bit valid_slot(int lane);
    longint position;
    position = cycle - stream_start + phase[lane];
    return ((position + 1) * rate) / 100 != (position * rate) / 100;
  endfunction

  // The silent lane's source goes on: its characters of the silence are lost, not delayed.
  function automatic bit silent(int lane, int position);
    return test_case == CASE_DROPOUT && lane == dropout_lane && position >= dropout_group
           && position < dropout_group + DROPOUT_CHARS;
  endfunction

  function automatic void drive_lanes();
    bit [63:0] data;
    bit [3:0] send;
    bit [3:0] valid;
    int position[4];
    int lowest;
    bit [63:0] noise;

    noise = next_random();
    data = noise;
    send = '0;
    for (int n = 0; n < 4; n++) begin
      position[n] = lane_sent[n] - lane_junk[n];
      send[n] = stream_on && lane_queue[n].size() > 0 && valid_slot(n);
    end
    lowest = position[0] + int'(send[0]);
    for (int n = 1; n < 4; n++)
      if (position[n] + int'(send[n]) < lowest)
        lowest = position[n] + int'(send[n]);
    for (int n = 0; n < 4; n++)
      if (send[n] && position[n] + 1 - lowest > skew)
        send[n] = 1'b0;
    valid = send;
    for (int n = 0; n < 4; n++)
      if (send[n] && silent(n, position[n])) begin
        void'(lane_queue[n].pop_front());
        lane_sent[n]++;
        arrival[n].push_back(-1);
        valid[n] = 1'b0;
      end
      else if (send[n]) begin
        data[16 * n +: 16] = lane_queue[n].pop_front();
        lane_sent[n]++;
        if (lane_sent[n] > lane_junk[n])
          arrival[n].push_back(cycle + 1);
      end
    frl_data <= data;
    frl_valid <= valid;
    if (stream_on && lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && lane_queue[2].size() == 0
        && lane_queue[3].size() == 0) begin
      stream_on = 1'b0;
      stream_done = 1'b1;
    end
  endfunction

  // CAPTURE
  // cap_tready stays high. Items are kept as captured; the run checks them at its end.

  bit [127:0] videos[$];
  bit [4:0][63:0] packets[$];
  bit [4:0][63:0] beats;
  int beat_count = 0;
  bit item_tid;
  int capture_errors = 0;

  function automatic void sample_capture();
    if (!rst_core_n) begin
      beat_count = 0;
      return;
    end
    if (!(cap_tvalid && cap_tready))
      return;
    if (beat_count == 0)
      item_tid = cap_tid;
    else if (cap_tid != item_tid)
      capture_errors++;
    if (beat_count < 5)
      beats[beat_count] = cap_tdata;
    beat_count++;
    if (cap_tlast) begin
      if (!item_tid && beat_count == 2)
        videos.push_back({beats[1], beats[0]});
      else if (item_tid && beat_count == 5)
        packets.push_back(beats);
      else
        capture_errors++;
      beat_count = 0;
    end
    else if (beat_count >= 5) begin
      capture_errors++;
      beat_count = 0;
    end
  endfunction

  // CLOCK EDGE
  // Outputs are sampled before the edge updates them; inputs change after it.

  always @(posedge clk_core) begin
    cycle++;
    sample_capture();
    if (start_request) begin
      start_request = 1'b0;
      stream_start = cycle + 1;
      stream_on = 1'b1;
    end
    drive_lanes();
  end

  // APB

  int apb_errors = 0;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    read_data = '0;
    error = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 40) begin
        apb_errors++;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // The bridge answers with PSLVERR until it has seen the core leave reset.
  task automatic wait_core_ready();
    bit [31:0] data;
    bit error;
    for (int attempt = 0; attempt < 30; attempt++) begin
      apb_access(1'b0, ADDR_ID, 32'd0, data, error);
      if (!error) begin
        if (data != ID_VALUE)
          apb_errors++;
        return;
      end
    end
    apb_errors++;
  endtask

  task automatic core_reset();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
  endtask

  // CHECKS
  // A captured group is one sent group of the expected kind, found by its first tag.

  function automatic int group_of(bit [63:0] content, int kind);
    bit [15:0] character;
    int group;
    for (int n = 0; n < 4; n++) begin
      character = content[16 * n +: 16];
      if (character == START_CHAR || character[15:14] != 2'(n))
        continue;
      group = int'(character[13:0]);
      if (group < groups.size() && kinds[group] == kind && groups[group] == content)
        return group;
      return -1;
    end
    return -1;
  endfunction

  // A captured packet, with its parity made again from the corrected data, holds at each of its
  // group positions the characters of one sent island group. Returns 4 x first group + offset.
  function automatic int packet_of(bit [4:0][63:0] words);
    bit [23:0] header;
    bit [3:0][55:0] subpacket;
    bit [287:0] packet;
    bit [15:0] character;
    int first;
    int offset;
    if (words[0][59:56] != 0 || words[0][63:60] != 0)
      return -1;
    header = words[0][23:0];
    for (int k = 0; k < codes; k++) begin
      if (words[k + 1][63:56] != 0)
        return -1;
      subpacket[k] = words[k + 1][55:0];
    end
    packet = encode_packet(header, subpacket);
    character = packet[15:0];
    offset = int'(character[15:14]);
    first = int'(character[13:0]);
    if (offset != 0 && offset != 2)
      return -1;
    if (!packet_known.exists(4 * first + offset))
      return -1;
    for (int c = 0; c < packet_chars; c++) begin
      int group;
      int lane;
      group = first + (offset + c) / 4;
      lane = (offset + c) % 4;
      if (group >= groups.size() || kinds[group] != KIND_ISLAND || groups[group][16 * lane +: 16] != packet[16 * c +: 16])
        return -1;
    end
    return 4 * first + offset;
  endfunction

  // Latest arrival of a super-block's start group over the four lanes
  function automatic longint start_arrival(int block);
    longint latest;
    int group;
    group = first_start + BLOCK_GROUPS * block;
    latest = -1;
    for (int n = 0; n < 4; n++)
      if (group < arrival[n].size() && arrival[n][group] > latest)
        latest = arrival[n][group];
    return latest;
  endfunction

  // DROPOUT WINDOW
  // While locked the lane offsets stay frozen, so after the silence the framer goes on with the
  // super-block hit. The other lanes give their own characters of its groups from the silent
  // lane's first lost one on, which their full FIFOs still hold, and the silent lane gives
  // characters 60 groups later. An item of those groups whose characters all come from the other
  // lanes is delivered whole and is expected. Every other item of them is mixed by that rule, so
  // it is neither expected nor a false lock. The next start group is then missing, so its
  // super-block is dropped whole, and the second missing one loses lock.

  function automatic bit kept(int group, int lane);
    return test_case != CASE_DROPOUT || group < dropout_group || (lane != dropout_lane && group < dropout_end);
  endfunction

  function automatic bit packet_kept(int key);
    for (int c = 0; c < packet_chars; c++)
      if (!kept(key / 4 + (key % 4 + c) / 4, (key % 4 + c) % 4))
        return 1'b0;
    return 1'b1;
  endfunction

  // The other lanes' characters of one sent group of the window, the silent lane's anything
  function automatic bit window_group(bit [63:0] content, int kind);
    bit [15:0] character;
    int group;
    if (test_case != CASE_DROPOUT)
      return 1'b0;
    group = -1;
    for (int n = 0; n < 4; n++) begin
      if (n == dropout_lane)
        continue;
      character = content[16 * n +: 16];
      if (character[15:14] != 2'(n) || (group >= 0 && int'(character[13:0]) != group))
        return 1'b0;
      group = int'(character[13:0]);
    end
    return group >= dropout_group && group < dropout_end && kinds[group] == kind;
  endfunction

  // A mixed packet whose data characters of the other lanes place it on a sent packet of the
  // window. Correction of a mixed packet can change some of them.
  function automatic bit window_packet(bit [4:0][63:0] words);
    bit [3:0][55:0] subpacket;
    bit [287:0] packet;
    bit [15:0] character;
    int group;
    int lane;
    int key;
    if (test_case != CASE_DROPOUT)
      return 1'b0;
    for (int k = 0; k < codes; k++)
      subpacket[k] = words[k + 1][55:0];
    packet = encode_packet(words[0][23:0], subpacket);
    for (int c = 0; c < data_chars; c++) begin
      character = packet[16 * c +: 16];
      group = int'(character[13:0]);
      lane = int'(character[15:14]);
      if (lane == dropout_lane || group >= groups.size() || groups[group][16 * lane +: 16] != character)
        continue;
      key = 4 * group + lane - c;
      if (packet_known.exists(key) && key / 4 < dropout_end && !packet_kept(key))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // RUN

  int runs_failed = 0;
  int runs_done = 0;

  task automatic run_one(longint unsigned run_seed);
    bit [31:0] data;
    bit error;
    longint first_locked_cycle;
    bit status_locked;
    int status_reads;
    longint watchdog;
    int video_groups[$];
    int packet_keys[$];
    int expected_videos[$];
    int expected_packets[$];
    int mixed;
    int window;
    int order_errors;
    int after;
    int loss_group;
    int early_block;
    int drain;
    int reference_block;
    int relock_bound;
    longint overflow;
    int lock_block;
    int relock_block;
    int first_delivered;
    int lock_blocks;
    int relock_blocks;
    int bound;
    bit early;
    bit late;
    bit failed;
    string reasons;
    string verdict;

    random_state = run_seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 64'd1;
    build_stream();
    load_lanes();

    // Reset, capture on, stream
    core_reset();
    videos.delete();
    packets.delete();
    capture_errors = 0;
    apb_errors = 0;
    wait_core_ready();
    apb_access(1'b1, ADDR_CTRL, 32'd3, data, error);
    if (error)
      apb_errors++;
    stream_done = 1'b0;
    start_request = 1'b1;
    while (!stream_on && !stream_done)
      @(posedge clk_core);

    // STATUS is read over and over while the stream runs and drains.
    first_locked_cycle = -1;
    status_locked = 1'b0;
    status_reads = 0;
    watchdog = cycle + 8 * (lane_queue[0].size() + skew) * 100 / rate + 4000;
    while (!stream_done && cycle < watchdog) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, error);
      if (error)
        apb_errors++;
      status_reads++;
      status_locked = data[0];
      if (data[0] && first_locked_cycle < 0)
        first_locked_cycle = cycle;
    end
    repeat (6) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, error);
      if (error)
        apb_errors++;
      status_locked = data[0];
      if (data[0] && first_locked_cycle < 0)
        first_locked_cycle = cycle;
    end

    // Characters dropped at full FIFOs
    apb_access(1'b1, ADDR_SNAPSHOT, 32'd1, data, error);
    if (error)
      apb_errors++;
    apb_access(1'b0, ADDR_LANE_OVERFLOW, 32'd0, data, error);
    if (error)
      apb_errors++;
    overflow = longint'(data);

    // Every captured item whole, or a false lock, but for the mixed items of the dropout window
    mixed = 0;
    window = 0;
    foreach (videos[i]) begin
      int first;
      int second;
      first = group_of(videos[i][63:0], KIND_VIDEO);
      second = group_of(videos[i][127:64], KIND_VIDEO);
      if ((first < 0 || second < 0) && (first >= 0 || window_group(videos[i][63:0], KIND_VIDEO))
          && (second >= 0 || window_group(videos[i][127:64], KIND_VIDEO)))
        window++;
      else if (first < 0 || second < 0) begin
        if (verbose && mixed < 4)
          $display("mixed video word %0d: %016x %016x", i, videos[i][127:64], videos[i][63:0]);
        mixed++;
      end
      else begin
        video_groups.push_back(first);
        video_groups.push_back(second);
      end
    end
    foreach (packets[i]) begin
      int key;
      key = packet_of(packets[i]);
      if (key < 0 && window_packet(packets[i]))
        window++;
      else if (key < 0) begin
        if (verbose && mixed < 4)
          $display("mixed packet %0d: %080x", i, packets[i]);
        mixed++;
      end
      else
        packet_keys.push_back(key);
    end

    // Lock and relock from the first super-block delivered
    lock_block = -1;
    relock_block = -1;
    if (video_groups.size() > 0)
      lock_block = block_of(video_groups[0]);
    if (packet_keys.size() > 0 && (lock_block < 0 || block_of(packet_keys[0] / 4) < lock_block))
      lock_block = block_of(packet_keys[0] / 4);
    after = (test_case == CASE_LOSS) ? LOSS_BLOCK : DROPOUT_BLOCK + 1;
    if (test_case == CASE_LOSS || test_case == CASE_DROPOUT) begin
      foreach (video_groups[i])
        if (block_of(video_groups[i]) >= after && (relock_block < 0 || block_of(video_groups[i]) < relock_block))
          relock_block = block_of(video_groups[i]);
      foreach (packet_keys[i])
        if (block_of(packet_keys[i] / 4) >= after && (relock_block < 0 || block_of(packet_keys[i] / 4) < relock_block))
          relock_block = block_of(packet_keys[i] / 4);
      if (lock_block >= after)
        lock_block = -1;
    end

    // Expected items: every video word and packet of the super-blocks from each lock on. A loss
    // of lock discards a half-filled word. Of the super-block hit by the dropout, only the items
    // whose characters all reach the framer as sent.
    for (int range = 0; range < 2; range++) begin
      int from;
      int to;
      int pending;
      from = (range == 0) ? lock_block : relock_block;
      to = (range == 0 && (test_case == CASE_LOSS || test_case == CASE_DROPOUT)) ? after - 1 : block_count - 1;
      if (from < 0)
        continue;
      pending = -1;
      foreach (video_list[i]) begin
        int block;
        block = block_of(video_list[i]);
        if (range == 0 && !kept(video_list[i], dropout_lane))
          break;
        if (block < from || block > to)
          continue;
        if (pending < 0)
          pending = video_list[i];
        else begin
          expected_videos.push_back(pending);
          expected_videos.push_back(video_list[i]);
          pending = -1;
        end
      end
      foreach (packet_list[i]) begin
        int block;
        block = block_of(packet_list[i] / 4);
        if (block >= from && block <= to && (range == 1 || packet_kept(packet_list[i])))
          expected_packets.push_back(packet_list[i]);
      end
    end
    order_errors = 0;
    if (video_groups.size() != expected_videos.size())
      order_errors++;
    else
      foreach (video_groups[i])
        if (video_groups[i] != expected_videos[i])
          order_errors++;
    if (packet_keys.size() != expected_packets.size())
      order_errors++;
    else
      foreach (packet_keys[i])
        if (packet_keys[i] != expected_packets[i])
          order_errors++;

    // No delivery sooner than two checks after a clean start group, and no STATUS.LOCKED before
    // the start group of the first super-block delivered has arrived
    first_delivered = (lock_block >= 0) ? lock_block : relock_block;
    early = 1'b0;
    if (first_locked_cycle >= 0 && first_delivered >= 0 && first_locked_cycle < start_arrival(first_delivered))
      early = 1'b1;
    if (lock_block >= 0 && lock_block - first_clean < LOCK_BLOCKS)
      early = 1'b1;
    if (test_case == CASE_LOSS && relock_block >= 0 && relock_block - (LOSS_BLOCK + 2) < LOCK_BLOCKS)
      early = 1'b1;

    // Relock after the dropout
    // Lock is lost where the framer expects the second start group after the silence, and each
    // lane hunts on from its character of that group: on the silent lane, the sent group 60 later.
    // No aligned start group comes before that character, so relock counts from the first start
    // group after it. The lanes that dropped characters wait on no start character until their
    // FIFOs are empty: up to 32 characters, drained at 100 - rate percent a cycle while the source
    // sends rate percent. The silent lane waits on its start character meanwhile, so above 50% it
    // can fill up and drop before they are empty, and then drain in turn. The bound adds to the
    // two checks the super-blocks up to the first start group after both drains, with the run's
    // skew between the lanes. At 100% valid the FIFOs never drain, so the bound reaches past the
    // stream.
    loss_group = dropout_end + BLOCK_GROUPS + DROPOUT_CHARS;
    early_block = (loss_group - first_start + BLOCK_GROUPS - 1) / BLOCK_GROUPS;
    drain = (rate < 100) ? (FIFO_DEPTH * rate + 99 - rate) / (100 - rate) : groups.size();
    reference_block = (loss_group + 2 * drain + skew - first_start + BLOCK_GROUPS - 1) / BLOCK_GROUPS;
    if (test_case == CASE_DROPOUT && relock_block >= 0 && relock_block - early_block < LOCK_BLOCKS)
      early = 1'b1;

    // Super-blocks to lock, against the specification's bound
    bound = LOCK_BLOCKS + ((test_case == CASE_STRAY || test_case == CASE_PAYLOAD) ? 1 : 0);
    relock_bound = (test_case == CASE_DROPOUT) ? LOCK_BLOCKS + reference_block - early_block : bound;
    lock_blocks = (lock_block >= 0) ? lock_block - first_clean : -1;
    relock_blocks = -1;
    if (relock_block >= 0)
      relock_blocks = relock_block - ((test_case == CASE_DROPOUT) ? early_block : LOSS_BLOCK + 2);
    if (test_case == CASE_LOSS || test_case == CASE_DROPOUT)
      late = lock_block < 0 || relock_block < 0 || lock_blocks > bound || relock_blocks > relock_bound;
    else
      late = lock_block < 0 || lock_blocks > bound;

    // Verdict
    reasons = "";
    if (mixed > 0)
      reasons = {reasons, ",mixed"};
    if (early)
      reasons = {reasons, ",early"};
    if (order_errors > 0)
      reasons = {reasons, ",order"};
    if (((test_case == CASE_LOSS || test_case == CASE_DROPOUT) ? relock_block >= 0 : lock_block >= 0) != status_locked)
      reasons = {reasons, ",status"};
    if (test_case == CASE_DROPOUT && overflow == 0)
      reasons = {reasons, ",nodrop"};
    if (capture_errors > 0)
      reasons = {reasons, ",capture"};
    if (apb_errors > 0)
      reasons = {reasons, ",apb"};
    if (!stream_done)
      reasons = {reasons, ",watchdog"};
    if (late && rate <= LOCK_RATE_LIMIT)
      reasons = {reasons, status_locked ? ",late" : ",unlocked"};
    failed = reasons != "";
    verdict = failed ? "fail" : (late ? "miss" : "pass");
    if (failed)
      runs_failed++;
    runs_done++;
    $display("LOCKRATE run rate=%0d phases=%s case=%s leading=%0d skew=%0d seed=%0d locked=%0d lock=%0d relock=%0d bound=%0d relock_bound=%0d videos=%0d packets=%0d mixed=%0d window=%0d order=%0d early=%0d overflow=%0d status_reads=%0d verdict=%s reasons=%s",
             rate, phase_names[phase_mode], case_names[test_case], leading, skew, run_seed, status_locked, lock_blocks,
             relock_blocks, bound, relock_bound, videos.size(), packets.size(), mixed, window, order_errors, early,
             overflow, status_reads, verdict, failed ? reasons.substr(1, reasons.len() - 1) : "none");

    // Quiet lanes before the next run's reset
    stream_on = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  // MAIN

  initial begin
    string text;
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("leading=%d", leading));
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", count));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("phases=%s", text)) begin
      phase_mode = -1;
      foreach (phase_names[i])
        if (phase_names[i] == text)
          phase_mode = i;
    end
    if ($value$plusargs("case=%s", text)) begin
      test_case = -1;
      foreach (case_names[i])
        if (case_names[i] == text)
          test_case = i;
    end
    if (phase_mode < 0 || test_case < 0 || rate < 1 || rate > 100 || leading < 0 || leading > 3 || skew < 0 || skew > 16 || count < 1) begin
      $display("LOCKRATE error: bad settings");
      $finish;
    end

    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    for (int r = 0; r < count; r++)
      run_one(seed + longint'(r));
    $display("LOCKRATE end runs=%0d failed=%0d", runs_done, runs_failed);
    $finish;
  end

endmodule
