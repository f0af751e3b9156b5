package frl_model_pkg;

  // CHARACTER FORMAT

  localparam bit [15:0] START_CHAR = 16'h5CE3;
  localparam bit [63:0] START_GROUP = {4{START_CHAR}};
  localparam int SUPER_BLOCK_GROUPS = 34;
  localparam int PAYLOAD_GROUPS = 32;
  localparam int PACKET_CHARS = 18;

  localparam bit [1:0] TYPE_GAP = 2'd0;
  localparam bit [1:0] TYPE_VIDEO = 2'd1;
  localparam bit [1:0] TYPE_ISLAND = 2'd2;
  localparam bit [1:0] TYPE_RESERVED = 2'd3;

  localparam int MAX_PATTERNS = 12;

  // RANDOM SOURCE
  // Own xorshift generator, so that stimulus does not change when the simulator reseeds $urandom.

  class frl_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [63:0] next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      value = next64();
      return int'(value[63:32] % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    // Data character that is never the start character
    function bit [15:0] character();
      bit [15:0] value;
      do begin
        bit [63:0] word;
        word = next64();
        value = word[47:32];
      end while (value == START_CHAR);
      return value;
    endfunction

    function bit [63:0] group();
      return {character(), character(), character(), character()};
    endfunction
  endclass

  // BCH CODES
  // Bit i of a code of length n is the coefficient of x^(n-1-i), so bit 0 is the highest power.
  // g(x) = x^8 + x^7 + x^6 + 1.

  localparam bit [8:0] BCH_GENERATOR = 9'h1C1;

  // Remainder of the code polynomial by g(x), bit m the coefficient of x^m
  function automatic bit [7:0] bch_remainder(bit [63:0] code, int n);
    bit [8:0] value;
    value = '0;
    for (int i = 0; i < n; i++) begin
      value = {value[7:0], code[i]};
      if (value[8])
        value = value ^ BCH_GENERATOR;
    end
    return value[7:0];
  endfunction

  // Parity bit n-8+j is the coefficient of x^(7-j) of the remainder of data times x^8.
  function automatic bit [63:0] bch_encode(bit [55:0] data, int n);
    bit [63:0] code;
    bit [7:0] parity;
    code = '0;
    for (int i = 0; i < n - 8; i++)
      code[i] = data[i];
    parity = bch_remainder(code, n);
    for (int j = 0; j < 8; j++)
      code[n - 8 + j] = parity[7 - j];
    return code;
  endfunction

  function automatic bit [31:0] bch32_encode(bit [23:0] data);
    bit [63:0] code;
    code = bch_encode({32'd0, data}, 32);
    return code[31:0];
  endfunction

  function automatic bit [63:0] bch64_encode(bit [55:0] data);
    return bch_encode(data, 64);
  endfunction

  // Syndrome zero: no error. Syndrome of a single error at bit i: bit i inverted, flagged corrected.
  // Any other syndrome: data unchanged, flagged uncorrectable.
  function automatic void bch_decode(input bit [63:0] code, input int n, output bit [55:0] data,
                                     output bit corrected, output bit uncorrectable);
    bit [7:0] syndrome;
    bit [63:0] fixed;
    bit [63:0] single;
    syndrome = bch_remainder(code, n);
    fixed = code;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome != 0) begin
      uncorrectable = 1'b1;
      for (int i = 0; i < n; i++) begin
        single = '0;
        single[i] = 1'b1;
        if (bch_remainder(single, n) == syndrome) begin
          fixed[i] = ~fixed[i];
          corrected = 1'b1;
          uncorrectable = 1'b0;
        end
      end
    end
    data = '0;
    for (int i = 0; i < n - 8; i++)
      data[i] = fixed[i];
  endfunction

  // INTERLEAVE
  // Slot s of nine bits: P[9s] = H[s], P[9s+1+k] = Sk[2s], P[9s+5+k] = Sk[2s+1].

  function automatic bit [287:0] interleave(bit [31:0] header, bit [3:0][63:0] subpacket);
    bit [287:0] packet;
    packet = '0;
    for (int s = 0; s < 32; s++) begin
      packet[9 * s] = header[s];
      for (int k = 0; k < 4; k++) begin
        packet[9 * s + 1 + k] = subpacket[k][2 * s];
        packet[9 * s + 5 + k] = subpacket[k][2 * s + 1];
      end
    end
    return packet;
  endfunction

  function automatic void deinterleave(input bit [287:0] packet, output bit [31:0] header,
                                       output bit [3:0][63:0] subpacket);
    for (int s = 0; s < 32; s++) begin
      header[s] = packet[9 * s];
      for (int k = 0; k < 4; k++) begin
        subpacket[k][2 * s] = packet[9 * s + 1 + k];
        subpacket[k][2 * s + 1] = packet[9 * s + 5 + k];
      end
    end
  endfunction

  // ISLAND PACKET

  class island_packet;
    bit [31:0] header;            // header code as sent
    bit [3:0][63:0] subpacket;    // subpacket codes as sent
    int id;

    function new(bit [31:0] header_code, bit [3:0][63:0] subpacket_codes, int number);
      header = header_code;
      subpacket = subpacket_codes;
      id = number;
    endfunction

    function bit [287:0] bits();
      return interleave(header, subpacket);
    endfunction

    function bit [15:0] character(int index);
      bit [287:0] packet;
      packet = bits();
      return packet[16 * index +: 16];
    endfunction
  endclass

  // Packet of correct codes from header bytes and subpacket bytes
  function automatic island_packet make_packet(bit [23:0] header_data, bit [3:0][55:0] subpacket_data,
                                               int number);
    bit [3:0][63:0] codes;
    for (int k = 0; k < 4; k++)
      codes[k] = bch64_encode(subpacket_data[k]);
    make_packet = new(bch32_encode(header_data), codes, number);
  endfunction

  // DECODED PACKET AND PACKET-BUFFER WORDS

  class decoded_packet;
    bit [23:0] header_data;
    bit header_corrected;
    bit header_uncorrectable;
    bit [3:0][55:0] subpacket_data;
    bit [3:0] subpacket_corrected;
    bit [3:0] subpacket_uncorrectable;

    function new(bit [287:0] packet);
      bit [31:0] header;
      bit [3:0][63:0] subpacket;
      bit [55:0] data;
      deinterleave(packet, header, subpacket);
      bch_decode({32'd0, header}, 32, data, header_corrected, header_uncorrectable);
      header_data = data[23:0];
      for (int k = 0; k < 4; k++) begin
        bch_decode(subpacket[k], 64, data, subpacket_corrected[k], subpacket_uncorrectable[k]);
        subpacket_data[k] = data;
      end
    endfunction

    function bit any_corrected();
      return header_corrected || (subpacket_corrected != 0);
    endfunction

    function bit any_uncorrectable();
      return header_uncorrectable || (subpacket_uncorrectable != 0);
    endfunction

    function bit [7:0] packet_type();
      return header_data[7:0];
    endfunction

    // Word k of the packet buffer, as beat k of the capture stream
    function bit [63:0] word(int k, bit [31:0] timestamp);
      if (k == 0)
        return {4'd0, any_uncorrectable(), any_corrected(), header_uncorrectable, header_corrected,
                timestamp, header_data};
      return {6'd0, subpacket_uncorrectable[k - 1], subpacket_corrected[k - 1], subpacket_data[k - 1]};
    endfunction

    // Data that the trigger patterns compare
    function bit [247:0] trigger_data();
      return {subpacket_data[3], subpacket_data[2], subpacket_data[1], subpacket_data[0], header_data};
    endfunction
  endclass

  // AUDIO FILTER

  function automatic bit is_audio(bit [7:0] packet_type);
    case (packet_type)
      8'h02, 8'h07, 8'h08, 8'h09, 8'h0B, 8'h0C, 8'h0E, 8'h0F: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // TRIGGER PATTERNS AND SEQUENCER

  class trigger_model;
    int patterns;
    bit [247:0] value[MAX_PATTERNS];
    bit [247:0] mask[MAX_PATTERNS];
    bit [MAX_PATTERNS-1:0] enable;
    bit [1:0] last;
    bit [MAX_PATTERNS-1:0] stage_select[4];
    int stage;

    function new(int pattern_count);
      patterns = pattern_count;
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < MAX_PATTERNS; p++) begin
        value[p] = '0;
        mask[p] = '0;
      end
      enable = '0;
      last = '0;
      for (int s = 0; s < 4; s++)
        stage_select[s] = '0;
      stage = 0;
    endfunction

    function bit pattern_matches(int p, decoded_packet packet);
      bit [247:0] data;
      bit [247:0] selected;
      if (!enable[p] || !is_audio(packet.packet_type()) || packet.header_uncorrectable)
        return 1'b0;
      data = packet.trigger_data();
      if (((data ^ value[p]) & mask[p]) != 0)
        return 1'b0;
      selected = mask[p];
      for (int k = 0; k < 4; k++)
        if (packet.subpacket_uncorrectable[k] && (selected[24 + 56 * k +: 56] != 0))
          return 1'b0;
      return 1'b1;
    endfunction

    function bit [MAX_PATTERNS-1:0] matching_patterns(decoded_packet packet);
      bit [MAX_PATTERNS-1:0] result;
      result = '0;
      for (int p = 0; p < patterns; p++)
        result[p] = pattern_matches(p, packet);
      return result;
    endfunction

    // One corrected packet through the sequencer; returns 1 for a trigger event
    function bit step(decoded_packet packet);
      if ((matching_patterns(packet) & stage_select[stage]) == 0)
        return 1'b0;
      if (stage >= int'(last)) begin
        stage = 0;
        return 1'b1;
      end
      stage++;
      return 1'b0;
    endfunction
  endclass

  // SUPER-BLOCK

  class super_block;
    bit [63:0] map;
    bit [63:0] payload[PAYLOAD_GROUPS];
    bit [63:0] start_group;
    int index;

    function new(int number);
      index = number;
      map = '0;
      start_group = START_GROUP;
      foreach (payload[g])
        payload[g] = '0;
    endfunction

    function bit [1:0] payload_type(int g);
      return map[2 * g +: 2];
    endfunction

    function void set_type(int g, bit [1:0] kind);
      map[2 * g +: 2] = kind;
    endfunction

    function bit [63:0] group(int position);
      if (position == 0)
        return start_group;
      if (position == 1)
        return map;
      return payload[position - 2];
    endfunction
  endclass

  // Source of island packets for the super-block builder
  virtual class packet_source;
    pure virtual function island_packet next_packet();
  endclass

  // Fills a super-block from its map: video and gap groups random, island runs with packets
  // back to back, two padding characters after an odd packet, and a cut packet when a run
  // leaves more than two characters.
  function automatic void fill_super_block(super_block block, frl_random random, packet_source source);
    int g;
    g = 0;
    while (g < PAYLOAD_GROUPS) begin
      if (block.payload_type(g) != TYPE_ISLAND) begin
        block.payload[g] = random.group();
        g++;
      end
      else begin
        int length;
        bit [15:0] chars[$];
        length = 0;
        while (g + length < PAYLOAD_GROUPS && block.payload_type(g + length) == TYPE_ISLAND)
          length++;
        while (chars.size() + PACKET_CHARS <= 4 * length) begin
          island_packet packet;
          packet = source.next_packet();
          for (int c = 0; c < PACKET_CHARS; c++)
            chars.push_back(packet.character(c));
        end
        if (4 * length - chars.size() > 2) begin
          island_packet packet;
          packet = source.next_packet();
          for (int c = 0; chars.size() < 4 * length; c++)
            chars.push_back(packet.character(c));
        end
        while (chars.size() < 4 * length)
          chars.push_back(random.character());
        for (int r = 0; r < length; r++)
          block.payload[g + r] = {chars[4 * r + 3], chars[4 * r + 2], chars[4 * r + 1], chars[4 * r]};
        g += length;
      end
    end
  endfunction

  // RECEIVER
  // The block as seen at its ports, one deskewed group at a time: framing and lock, payload
  // types, video packing, island runs, correction, counters and the trigger.

  class expected_packet;
    decoded_packet packet;
    longint first_group;
    int first_lane;
    longint last_group;
    int last_lane;
    int number;                   // order among all corrected packets
    bit captured;                 // written with PACKET_EN set
    bit trigger;                  // gave a trigger event

    function bit [63:0] word(int k);
      return packet.word(k, 32'd0);
    endfunction
  endclass

  class expected_video;
    bit [127:0] word;
    longint last_group;
  endclass

  typedef enum int {HUNT, CHECK_FIRST, CHECK_SECOND, LOCKED} framer_state_t;

  class frl_receiver;
    framer_state_t state;
    int position;                 // group within the super-block, 0 the start group
    int misses;
    bit deliver;
    bit [63:0] map;
    bit locked_seen;

    bit half_valid;
    bit [63:0] half;

    bit [15:0] run_chars[$];
    longint run_groups[$];
    int run_lanes[$];

    bit video_enable;
    bit packet_enable;
    trigger_model trigger;

    expected_video videos[$];
    expected_packet packets[$];
    expected_packet triggers[$];
    longint first_delivered;      // group index of the first delivered start group, -1 before

    // Counters in the order of the register map
    int unsigned lock_loss;
    int unsigned reserved_groups;
    int unsigned island_trunc;
    int unsigned video_words;
    int unsigned packet_count;
    int unsigned corrected;
    int unsigned uncorrectable;
    int unsigned trigger_events;
    int unsigned padding;
    int unsigned delivered_blocks;
    int unsigned dropped_blocks;

    function new(int pattern_count);
      state = HUNT;
      position = 0;
      misses = 0;
      deliver = 1'b0;
      locked_seen = 1'b0;
      half_valid = 1'b0;
      video_enable = 1'b1;
      packet_enable = 1'b1;
      trigger = new(pattern_count);
      first_delivered = -1;
      clear_counters();
      padding = 0;
      delivered_blocks = 0;
      dropped_blocks = 0;
    endfunction

    function void clear_counters();
      lock_loss = 0;
      reserved_groups = 0;
      island_trunc = 0;
      video_words = 0;
      packet_count = 0;
      corrected = 0;
      uncorrectable = 0;
      trigger_events = 0;
    endfunction

    function bit locked();
      return state == LOCKED;
    endfunction

    // Next group treated as a start group where expected in the second check
    function void force_lock_next();
      state = CHECK_SECOND;
      position = SUPER_BLOCK_GROUPS;
    endfunction

    function void end_run();
      if (run_chars.size() > 2)
        island_trunc++;
      else if (run_chars.size() == 2)
        padding++;
      run_chars.delete();
      run_groups.delete();
      run_lanes.delete();
    endfunction

    function void lose_lock();
      state = HUNT;
      deliver = 1'b0;
      half_valid = 1'b0;
      lock_loss++;
    endfunction

    function void complete_packet();
      expected_packet item;
      bit [287:0] bits;
      for (int c = 0; c < PACKET_CHARS; c++)
        bits[16 * c +: 16] = run_chars[c];
      item = new();
      item.packet = new(bits);
      item.first_group = run_groups[0];
      item.first_lane = run_lanes[0];
      item.last_group = run_groups[PACKET_CHARS - 1];
      item.last_lane = run_lanes[PACKET_CHARS - 1];
      item.number = packet_count;
      item.captured = packet_enable;
      packet_count++;
      if (item.packet.any_corrected())
        corrected++;
      if (item.packet.any_uncorrectable())
        uncorrectable++;
      item.trigger = trigger.step(item.packet);
      if (item.trigger) begin
        trigger_events++;
        triggers.push_back(item);
      end
      packets.push_back(item);
      run_chars.delete();
      run_groups.delete();
      run_lanes.delete();
    endfunction

    function void payload_group(bit [63:0] group, longint index, int g);
      bit [1:0] kind;
      kind = map[2 * g +: 2];
      if (kind != TYPE_ISLAND)
        end_run();
      case (kind)
        TYPE_VIDEO: begin
          if (half_valid) begin
            expected_video item;
            half_valid = 1'b0;
            if (video_enable) begin
              item = new();
              item.word = {group, half};
              item.last_group = index;
              videos.push_back(item);
              video_words++;
            end
          end
          else begin
            half = group;
            half_valid = 1'b1;
          end
        end
        TYPE_ISLAND: begin
          for (int lane = 0; lane < 4; lane++) begin
            run_chars.push_back(group[16 * lane +: 16]);
            run_groups.push_back(index);
            run_lanes.push_back(lane);
            if (run_chars.size() == PACKET_CHARS)
              complete_packet();
          end
        end
        TYPE_RESERVED: reserved_groups++;
        default: ;
      endcase
      if (g == PAYLOAD_GROUPS - 1)
        end_run();
    endfunction

    function void feed(bit [63:0] group, longint index);
      if (state == HUNT) begin
        if (group == START_GROUP) begin
          state = CHECK_FIRST;
          position = 1;
        end
        return;
      end

      if (position == SUPER_BLOCK_GROUPS) begin
        bit start;
        start = (group == START_GROUP);
        position = 1;
        end_run();
        case (state)
          CHECK_FIRST: begin
            if (start)
              state = CHECK_SECOND;
            else
              state = HUNT;
          end
          CHECK_SECOND: begin
            if (start) begin
              state = LOCKED;
              misses = 0;
              deliver = 1'b1;
              locked_seen = 1'b1;
            end
            else
              state = HUNT;
          end
          default: begin
            if (start) begin
              misses = 0;
              deliver = 1'b1;
            end
            else begin
              misses++;
              deliver = 1'b0;
              if (misses == 2)
                lose_lock();
            end
          end
        endcase
        if (deliver) begin
          delivered_blocks++;
          if (first_delivered < 0)
            first_delivered = index;
        end
        else if (state == LOCKED)
          dropped_blocks++;
        return;
      end

      if (position == 1) begin
        if (deliver)
          map = group;
      end
      else if (deliver)
        payload_group(group, index, position - 2);
      position++;
    endfunction
  endclass

endpackage
