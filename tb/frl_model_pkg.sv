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
    bit [8:0] power;
    syndrome = bch_remainder(code, n);
    fixed = code;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome != 0) begin
      uncorrectable = 1'b1;

      // x^(n-1-i) mod g(x), from bit n-1 (x^0) towards bit 0
      power = 9'd1;
      for (int i = n - 1; i >= 0; i--) begin
        if (power[7:0] == syndrome) begin
          fixed[i] = ~fixed[i];
          corrected = 1'b1;
          uncorrectable = 1'b0;
        end
        power = power << 1;
        if (power[8])
          power = power ^ BCH_GENERATOR;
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
    island_packet packet;
    bit [31:0] header;
    bit [3:0][63:0] codes;
    header = bch32_encode(header_data);
    for (int k = 0; k < 4; k++)
      codes[k] = bch64_encode(subpacket_data[k]);
    packet = new(header, codes, number);
    return packet;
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

  localparam bit [7:0] AUDIO_METADATA = 8'h0D;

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
    bit metadata;                 // SEQ_CTRL.METADATA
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
      metadata = 1'b0;
      for (int s = 0; s < 4; s++)
        stage_select[s] = '0;
      stage = 0;
    endfunction

    function bit audio_packet(bit [7:0] packet_type);
      return is_audio(packet_type) || (metadata && packet_type == AUDIO_METADATA);
    endfunction

    function bit pattern_matches(int p, decoded_packet packet);
      bit [247:0] data;
      bit [247:0] selected;
      if (!enable[p] || !audio_packet(packet.packet_type()) || packet.header_uncorrectable)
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

  // Preset packets first, then random packets of the chosen mix
  class mixed_packet_source extends packet_source;
    frl_random random;
    island_packet preset[$];
    int number;
    int audio_percent;
    int single_error_percent;     // per code
    int double_error_percent;     // per code
    bit [7:0] audio_type;         // 0: any audio type

    function new(frl_random generator);
      random = generator;
      number = 0;
      audio_percent = 50;
      single_error_percent = 0;
      double_error_percent = 0;
      audio_type = 8'h00;
    endfunction

    function bit [7:0] random_type(bit audio);
      bit [7:0] kinds[8] = '{8'h02, 8'h07, 8'h08, 8'h09, 8'h0B, 8'h0C, 8'h0E, 8'h0F};
      bit [7:0] kind;
      if (audio)
        return (audio_type != 0) ? audio_type : kinds[random.below(8)];
      do begin
        bit [63:0] word;
        word = random.next64();
        kind = word[15:8];
      end while (is_audio(kind));
      return kind;
    endfunction

    function bit [63:0] add_errors(bit [63:0] code, int n);
      int first;
      int second;
      if (random.chance(single_error_percent)) begin
        code[random.below(n)] ^= 1'b1;
      end
      else if (random.chance(double_error_percent)) begin
        first = random.below(n);
        do
          second = random.below(n);
        while (second == first);
        code[first] ^= 1'b1;
        code[second] ^= 1'b1;
      end
      return code;
    endfunction

    virtual function island_packet next_packet();
      island_packet packet;
      bit [23:0] header_data;
      bit [3:0][55:0] subpacket_data;
      bit [63:0] word;
      if (preset.size() > 0)
        return preset.pop_front();
      word = random.next64();
      header_data = {word[47:32], random_type(random.chance(audio_percent))};
      for (int k = 0; k < 4; k++) begin
        word = random.next64();
        subpacket_data[k] = word[55:0];
      end
      packet = make_packet(header_data, subpacket_data, number);
      number++;
      packet.header = 32'(add_errors({32'd0, packet.header}, 32));
      for (int k = 0; k < 4; k++)
        packet.subpacket[k] = add_errors(packet.subpacket[k], 64);
      return packet;
    endfunction
  endclass

  // Map of runs of random types and lengths; weights in percent
  function automatic bit [63:0] random_map(frl_random random, int video_weight, int island_weight,
                                           int reserved_weight, int longest_run);
    bit [63:0] map;
    int g;
    map = '0;
    g = 0;
    while (g < PAYLOAD_GROUPS) begin
      int pick;
      bit [1:0] kind;
      int length;
      pick = random.below(100);
      if (pick < video_weight)
        kind = TYPE_VIDEO;
      else if (pick < video_weight + island_weight)
        kind = TYPE_ISLAND;
      else if (pick < video_weight + island_weight + reserved_weight)
        kind = TYPE_RESERVED;
      else
        kind = TYPE_GAP;
      length = 1 + random.below(longest_run);
      for (int r = 0; r < length && g < PAYLOAD_GROUPS; r++) begin
        map[2 * g +: 2] = kind;
        g++;
      end
    end
    return map;
  endfunction

  // Island runs of whole packets with padding (5, 9, 14, 18 or 23 groups), video runs of 2 to 8
  // groups and gaps of 1 to 3; the last run may be cut at payload group 31
  function automatic bit [63:0] workload_map(frl_random random);
    bit [63:0] map;
    int island_lengths[5] = '{5, 9, 14, 18, 23};
    int g;
    map = '0;
    g = 0;
    while (g < PAYLOAD_GROUPS) begin
      int pick;
      bit [1:0] kind;
      int length;
      pick = random.below(100);
      if (pick < 45) begin
        kind = TYPE_ISLAND;
        length = island_lengths[random.below(5)];
      end
      else if (pick < 85) begin
        kind = TYPE_VIDEO;
        length = 2 + random.below(7);
      end
      else begin
        kind = TYPE_GAP;
        length = 1 + random.below(3);
      end
      for (int r = 0; r < length && g < PAYLOAD_GROUPS; r++) begin
        map[2 * g +: 2] = kind;
        g++;
      end
    end
    return map;
  endfunction

  function automatic bit [63:0] uniform_map(bit [1:0] kind);
    bit [63:0] map;
    for (int g = 0; g < PAYLOAD_GROUPS; g++)
      map[2 * g +: 2] = kind;
    return map;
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

  // Item as seen on the capture stream
  class captured_item;
    bit tid;
    bit [63:0] word[5];
    longint cycle;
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

    // Counter values in register order, with what only the bench knows
    function bit [10:0][31:0] counter_values(int unsigned overflow, int unsigned video_drop, int unsigned packet_drop);
      bit [10:0][31:0] value;
      value[0] = lock_loss;
      value[1] = reserved_groups;
      value[2] = island_trunc;
      value[3] = overflow;
      value[4] = video_words - video_drop;
      value[5] = video_drop;
      value[6] = packet_count;
      value[7] = packet_drop;
      value[8] = corrected;
      value[9] = uncorrectable;
      value[10] = trigger_events;
      return value;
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

  // BENCH LOG

  class bench_log;
    static int unsigned errors = 0;

    static function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR %0.3f ns: %s", $realtime, message);
    endfunction
  endclass

  // PACKETS OF CHOSEN CONTENT

  class packet_maker;
    frl_random random;
    int number;

    function new(frl_random generator);
      random = generator;
      number = 500000;
    endfunction

    function bit [247:0] random_data();
      bit [255:0] data;
      for (int w = 0; w < 4; w++)
        data[64 * w +: 64] = random.next64();
      return data[247:0];
    endfunction

    // One to three whole bytes of the trigger data
    function bit [247:0] random_mask();
      bit [247:0] mask;
      int fields;
      mask = '0;
      fields = 1 + random.below(3);
      for (int f = 0; f < fields; f++)
        mask[8 * random.below(31) +: 8] = 8'hFF;
      return mask;
    endfunction

    static function bit [7:0] audio_type(int index);
      bit [7:0] kinds[8] = '{8'h02, 8'h07, 8'h08, 8'h09, 8'h0B, 8'h0C, 8'h0E, 8'h0F};
      return kinds[index % 8];
    endfunction

    static function bit [247:0] with_type(bit [247:0] data, bit [7:0] kind);
      data[7:0] = kind;
      return data;
    endfunction

    // Data that a pattern of this value and mask matches, of an audio type unless the mask fixes it
    function bit [247:0] aligned_to(bit [247:0] value, bit [247:0] mask);
      bit [247:0] data;
      data = random_data();
      data = (data & ~mask) | (value & mask);
      if (mask[7:0] == 8'h00)
        data[7:0] = audio_type(random.below(8));
      return data;
    endfunction

    function bit [247:0] with_masked_bit_flipped(bit [247:0] data, bit [247:0] mask);
      int index;
      do
        index = random.below(248);
      while (!mask[index]);
      data[index] = ~data[index];
      return data;
    endfunction

    function bit [247:0] with_other_type(bit [247:0] data);
      do
        data[7:0] = 8'(random.below(256));
      while (is_audio(data[7:0]));
      return data;
    endfunction

    // Half of one data, half of the other, split at bit 128 (first: low half from the first)
    static function bit [247:0] mixture(bit [247:0] low_from, bit [247:0] high_from);
      return {high_from[247:128], low_from[127:0]};
    endfunction

    // Errors: 0 none, 1 single, 2 double, in the chosen code (0 the header, 1 to 4 a subpacket)
    function island_packet from_data(bit [247:0] data, int error_kind = 0, int error_code = 0);
      island_packet packet;
      bit [3:0][55:0] subpacket_data;
      int n;
      int first;
      int second;
      for (int k = 0; k < 4; k++)
        subpacket_data[k] = data[24 + 56 * k +: 56];
      packet = make_packet(data[23:0], subpacket_data, number);
      number++;
      if (error_kind == 0)
        return packet;
      n = (error_code == 0) ? 32 : 64;
      first = random.below(n);
      do
        second = random.below(n);
      while (second == first);
      if (error_code == 0) begin
        packet.header[first] ^= 1'b1;
        if (error_kind == 2)
          packet.header[second] ^= 1'b1;
      end
      else begin
        packet.subpacket[error_code - 1][first] ^= 1'b1;
        if (error_kind == 2)
          packet.subpacket[error_code - 1][second] ^= 1'b1;
      end
      return packet;
    endfunction

    // Subpacket codes whose bits a mask selects
    static function bit [3:0] selected_codes(bit [247:0] mask);
      bit [3:0] selected;
      for (int k = 0; k < 4; k++)
        selected[k] = mask[24 + 56 * k +: 56] != 0;
      return selected;
    endfunction

    // Packet whose characters 2 and 11 are start characters; its codes are whatever that gives
    function island_packet with_start_characters();
      bit [287:0] bits;
      bit [31:0] header;
      bit [3:0][63:0] subpacket;
      island_packet packet;
      for (int w = 0; w < 5; w++)
        bits[64 * w +: 64] = random.next64();
      bits[32 +: 16] = START_CHAR;
      bits[176 +: 16] = START_CHAR;
      deinterleave(bits, header, subpacket);
      packet = new(header, subpacket, number);
      number++;
      return packet;
    endfunction

    // Start characters on single lanes and as whole groups in video, gap and reserved groups
    function void add_start_characters(super_block block);
      bit whole_video;
      bit whole_other;
      whole_video = 1'b0;
      whole_other = 1'b0;
      for (int g = 0; g < PAYLOAD_GROUPS; g++) begin
        bit [1:0] kind;
        kind = block.payload_type(g);
        if (kind == TYPE_VIDEO && !whole_video) begin
          block.payload[g] = START_GROUP;
          whole_video = 1'b1;
        end
        else if (kind != TYPE_VIDEO && kind != TYPE_ISLAND && !whole_other) begin
          block.payload[g] = START_GROUP;
          whole_other = 1'b1;
        end
        else if (kind != TYPE_ISLAND && random.chance(50))
          block.payload[g][16 * random.below(4) +: 16] = START_CHAR;
      end
    endfunction
  endclass

  // LANE RECORD
  // Every character given to each lane, and the cycle in which it was at frl_data (-1: never sent).

  class lane_record;
    bit [15:0] history[4][$];
    longint sent[4][$];

    function longint arrival(int lane, int index);
      if (index < 0 || index >= sent[lane].size())
        return -1;
      return sent[lane][index];
    endfunction

    function bit [15:0] character(int lane, int index, output bit present);
      present = index >= 0 && index < history[lane].size();
      return present ? history[lane][index] : 16'h0000;
    endfunction
  endclass

  // CAPTURE CHECKER
  // Captured items against the model, in order per TID, with timestamps and trigger pulses.

  class capture_checker;
    frl_receiver receiver;
    lane_record lanes;
    int lane_base[4];             // lane position of group 0
    longint segment_split;        // last group of the first lane alignment
    int segment_base[4];          // lane positions of the second alignment
    captured_item videos[$];
    captured_item packets[$];
    longint trig_edges[$];        // cycle in which trig_out was first high
    int first_video_skip;
    int first_packet_skip;
    longint time_zero;            // cycle in which TIME was 0
    int trigger_bound;
    int latency_min;
    int latency_max;
    int latency_count;

    function new(lane_record record, int bound);
      lanes = record;
      trigger_bound = bound;
      latency_min = 1000;
      latency_max = 0;
      latency_count = 0;
      time_zero = 0;
      segment_split = 64'h7FFF_FFFF_FFFF;
    endfunction

    function void clear_latency();
      latency_min = 1000;
      latency_max = 0;
      latency_count = 0;
    endfunction

    function void start(frl_receiver model, int base[4]);
      receiver = model;
      lane_base = base;
      segment_base = base;
      segment_split = 64'h7FFF_FFFF_FFFF;
      videos.delete();
      packets.delete();
      trig_edges.delete();
    endfunction

    function longint char_arrival(int lane, longint group);
      int base;
      base = (group > segment_split) ? segment_base[lane] : lane_base[lane];
      return lanes.arrival(lane, base + int'(group));
    endfunction

    // Cycle in which the last character of a group arrived
    function longint group_arrival(longint group);
      longint latest;
      latest = -1;
      for (int n = 0; n < 4; n++)
        if (char_arrival(n, group) > latest)
          latest = char_arrival(n, group);
      return latest;
    endfunction

    // Cycle in which the last-arriving character of a packet arrived, and its lane
    function longint packet_arrival(expected_packet item, output int lane);
      longint latest;
      latest = -1;
      lane = 0;
      for (longint g = item.first_group; g <= item.last_group; g++) begin
        int low;
        int high;
        low = (g == item.first_group) ? item.first_lane : 0;
        high = (g == item.last_group) ? item.last_lane : 3;
        for (int n = low; n <= high; n++)
          if (char_arrival(n, g) >= latest) begin
            latest = char_arrival(n, g);
            lane = n;
          end
      end
      return latest;
    endfunction

    static function bit [63:0] without_timestamp(bit [63:0] word);
      return word & ~(64'hFFFF_FFFF << 24);
    endfunction

    static function bit packet_equal(expected_packet item, captured_item seen);
      if (without_timestamp(seen.word[0]) != without_timestamp(item.word(0)))
        return 1'b0;
      for (int k = 1; k < 5; k++)
        if (seen.word[k] != item.word(k))
          return 1'b0;
      return 1'b1;
    endfunction

    // Skipped items are counted as lost; allow_skips accepts them (full buffer), allow_tail
    // accepts items never captured (core reset).
    function int compare_videos(string where, bit allow_skips, bit allow_tail);
      int next;
      int lost;
      next = 0;
      lost = 0;
      first_video_skip = -1;
      foreach (videos[i]) begin
        int found;
        bit [127:0] word;
        word = {videos[i].word[1], videos[i].word[0]};
        found = -1;
        for (int k = next; k < receiver.videos.size(); k++)
          if (receiver.videos[k].word == word) begin
            found = k;
            break;
          end
        if (found < 0) begin
          if (next < receiver.videos.size())
            bench_log::fail($sformatf("%s: video word %0d is %032x, expected %032x (none later matches)", where, i,
                                      word, receiver.videos[next].word));
          else
            bench_log::fail($sformatf("%s: video word %0d (%032x) beyond the %0d expected", where, i, word,
                                      receiver.videos.size()));
        end
        else begin
          if (found > next && !allow_skips)
            bench_log::fail($sformatf("%s: video words %0d to %0d not captured before word %0d", where, next, found - 1, i));
          if (found > next && first_video_skip < 0)
            first_video_skip = i;
          lost += found - next;
          next = found + 1;
        end
      end
      if (next < receiver.videos.size()) begin
        if (!allow_tail)
          bench_log::fail($sformatf("%s: %0d of %0d video words not captured", where, receiver.videos.size() - next,
                                    receiver.videos.size()));
        else
          lost += receiver.videos.size() - next;
      end
      return lost;
    endfunction

    // TIME two cycles after the packet's own last-arriving character is at frl_data, or three
    // cycles after a character of the group before its last group, since groups leave the
    // FIFOs one per cycle. Padding and the next packet's characters in its last group are not
    // its own.
    function void check_timestamp(string where, expected_packet item, captured_item seen);
      longint arrival;
      longint leave;
      int lane;
      bit [31:0] expected;
      bit [31:0] timestamp;
      arrival = packet_arrival(item, lane);
      leave = arrival + 2;
      if (item.last_group > item.first_group && group_arrival(item.last_group - 1) + 3 > leave)
        leave = group_arrival(item.last_group - 1) + 3;
      expected = 32'(leave - time_zero);
      timestamp = seen.word[0][55:24];
      if (timestamp != expected)
        bench_log::fail($sformatf("%s: packet %0d timestamp %0d, expected %0d (its last character on lane %0d at cycle %0d, its group's last at cycle %0d): %0d cycles off",
                                  where, item.number, timestamp, expected, lane, arrival, group_arrival(item.last_group),
                                  $signed(timestamp - expected)));
    endfunction

    function int expected_packet_count();
      int count;
      count = 0;
      foreach (receiver.packets[i])
        if (receiver.packets[i].captured)
          count++;
      return count;
    endfunction

    function int compare_packets(string where, bit allow_skips, bit allow_tail);
      int next;
      int lost;
      expected_packet expected[$];
      foreach (receiver.packets[i])
        if (receiver.packets[i].captured)
          expected.push_back(receiver.packets[i]);
      next = 0;
      lost = 0;
      first_packet_skip = -1;
      foreach (packets[i]) begin
        int found;
        found = -1;
        for (int k = next; k < expected.size(); k++)
          if (packet_equal(expected[k], packets[i])) begin
            found = k;
            break;
          end
        if (found < 0) begin
          if (next < expected.size()) begin
            string text;
            text = $sformatf("%s: packet %0d differs from expected packet %0d (none later matches):", where, i,
                             expected[next].number);
            for (int k = 0; k < 5; k++)
              text = {text, $sformatf(" word %0d %016x/%016x", k, packets[i].word[k], expected[next].word(k))};
            bench_log::fail(text);
          end
          else
            bench_log::fail($sformatf("%s: packet %0d beyond the %0d expected", where, i, expected.size()));
        end
        else begin
          if (found > next && !allow_skips)
            bench_log::fail($sformatf("%s: packets %0d to %0d not captured before packet %0d", where, next, found - 1, i));
          if (found > next && first_packet_skip < 0)
            first_packet_skip = i;
          lost += found - next;
          next = found + 1;
          check_timestamp(where, expected[found], packets[i]);
        end
      end
      if (next < expected.size()) begin
        if (!allow_tail)
          bench_log::fail($sformatf("%s: %0d of %0d packets not captured", where, expected.size() - next, expected.size()));
        else
          lost += expected.size() - next;
      end
      return lost;
    endfunction

    // Trigger pulses against the model: count, order and the bound from the last-arriving character.
    // The latency counts from the cycle in which that character is at frl_data, so a pulse first
    // high in the cycle after the input register's edge counts 1.
    function void compare_triggers(string where, bit allow_tail);
      int count;
      count = receiver.triggers.size();
      if (trig_edges.size() > count || (trig_edges.size() < count && !allow_tail))
        bench_log::fail($sformatf("%s: %0d trigger pulses, the model gives %0d", where, trig_edges.size(), count));
      for (int k = 0; k < trig_edges.size() && k < count; k++) begin
        expected_packet item;
        longint latency;
        int lane;
        item = receiver.triggers[k];
        latency = trig_edges[k] - packet_arrival(item, lane);
        if (latency < 1 || latency > trigger_bound)
          bench_log::fail($sformatf("%s: trigger %0d (packet %0d) came %0d cycles after its last character, bound %0d",
                                    where, k, item.number, latency, trigger_bound));
        latency_count++;
        if (latency < latency_min)
          latency_min = int'(latency);
        if (latency > latency_max)
          latency_max = int'(latency);
      end
    endfunction

    function bit silent_match(frl_receiver model);
      int next;
      if (model.videos.size() != videos.size())
        return 1'b0;
      foreach (videos[i])
        if (model.videos[i].word != {videos[i].word[1], videos[i].word[0]})
          return 1'b0;
      next = 0;
      foreach (model.packets[i])
        if (model.packets[i].captured) begin
          if (next >= packets.size())
            return 1'b0;
          if (!packet_equal(model.packets[i], packets[next]))
            return 1'b0;
          next++;
        end
      return next == packets.size();
    endfunction

    // Group j as the lanes deliver it with the lanes at the given positions
    function bit [63:0] view_group(int base[4], longint j, output bit present);
      bit [63:0] group;
      present = 1'b1;
      for (int n = 0; n < 4; n++) begin
        bit here;
        group[16 * n +: 16] = lanes.character(n, base[n] + int'(j), here);
        present &= here;
      end
      return group;
    endfunction

    // Model of a stream deskewed as at its start up to group split, relocked on the super-block
    // that starts at group first with the lanes at shifted positions
    function frl_receiver replay(int patterns, bit video_enable, bit packet_enable, longint split, int shifted[4],
                                 longint first);
      frl_receiver model;
      bit present;
      model = new(patterns);
      model.video_enable = video_enable;
      model.packet_enable = packet_enable;
      for (longint j = 0; j <= split; j++)
        model.feed(view_group(lane_base, j, present), j);
      model.force_lock_next();
      for (longint j = first; ; j++) begin
        bit [63:0] group;
        group = view_group(shifted, j, present);
        if (!present)
          break;
        model.feed(group, j);
      end
      return model;
    endfunction

    // Items in the order of capture, both TIDs; when both buffers hold an item the drain alternates
    function void check_alternation(string where);
      captured_item merged[$];
      int remaining_videos;
      int remaining_packets;
      int v;
      int p;
      v = 0;
      p = 0;
      while (v < videos.size() || p < packets.size()) begin
        if (p >= packets.size() || (v < videos.size() && videos[v].cycle < packets[p].cycle)) begin
          merged.push_back(videos[v]);
          v++;
        end
        else begin
          merged.push_back(packets[p]);
          p++;
        end
      end
      remaining_videos = videos.size();
      remaining_packets = packets.size();
      foreach (merged[i]) begin
        if (i > 0) begin
          if (!merged[i - 1].tid && !merged[i].tid && remaining_packets > 0)
            bench_log::fail($sformatf("%s: item %0d is a second video word in a row while packets wait", where, i));
          if (merged[i - 1].tid && merged[i].tid && remaining_videos > 0)
            bench_log::fail($sformatf("%s: item %0d is a second packet in a row while video words wait", where, i));
        end
        if (merged[i].tid)
          remaining_packets--;
        else
          remaining_videos--;
      end
    endfunction
  endclass

endpackage
