`timescale 1ns/1ps

module frl_decoder_tb;
  import frl_model_pkg::*;

  // PORTS

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic [63:0] frl_data = '0;
  logic [3:0]  frl_valid = '0;
  logic [63:0] cap_tdata;
  logic        cap_tvalid;
  logic        cap_tready = 1'b0;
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

  // REGISTER MAP

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_PARAMS = 12'h004;
  localparam bit [11:0] ADDR_CTRL = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_SNAPSHOT = 12'h010;
  localparam bit [11:0] ADDR_COUNTERS = 12'h020;
  localparam bit [11:0] ADDR_TRIG_ENABLE = 12'h080;
  localparam bit [11:0] ADDR_SEQ_CTRL = 12'h084;
  localparam bit [11:0] ADDR_SEQ_STATE = 12'h088;
  localparam bit [11:0] ADDR_SEQ_STAGE = 12'h090;
  localparam bit [11:0] ADDR_VALUE = 12'h400;
  localparam bit [11:0] ADDR_MASK = 12'h420;
  int pattern_words = 8;          // loop bound the simulator does not unroll

  localparam int COUNTERS = 11;
  int counter_count = COUNTERS;   // loop bound the simulator does not unroll
  localparam int C_LOCK_LOSS = 0;
  localparam int C_RESERVED_GROUPS = 1;
  localparam int C_ISLAND_TRUNC = 2;
  localparam int C_LANE_OVERFLOW = 3;
  localparam int C_VIDEO_WORDS = 4;
  localparam int C_VIDEO_DROP = 5;
  localparam int C_PACKETS = 6;
  localparam int C_PACKET_DROP = 7;
  localparam int C_CORRECTED = 8;
  localparam int C_UNCORRECTABLE = 9;
  localparam int C_TRIGGERS = 10;

  string counter_names[COUNTERS] = '{"LOCK_LOSS", "RESERVED_GROUPS", "ISLAND_TRUNC", "LANE_OVERFLOW",
                                     "VIDEO_WORDS", "VIDEO_DROP", "PACKETS", "PACKET_DROP", "CORRECTED",
                                     "UNCORRECTABLE", "TRIGGERS"};

  localparam bit [31:0] ID_VALUE = 32'h4652_4C44;

  // Specification's bound from the packet's own last-arriving character to trig_out
  localparam int TRIGGER_BOUND = 26;

  // RUN SETTINGS

  string test_name;
  string run_list;
  string run_names[$];
  real period_ns = 0.9412;
  longint unsigned seed = 64'd20261220;
  string checked[$];
  int patterns = MAX_PATTERNS;
  longint cycle = 0;
  real watchdog_ns = 60000.0;
  realtime watchdog_start = 0.0;  // start of the current run of a sequence

  frl_random random;
  mixed_packet_source source;
  packet_maker maker;
  trigger_model mirror;
  frl_receiver receiver;

  function automatic void fail(string message);
    bench_log::fail($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  function automatic void report(string message);
    $display("%s: %s", test_name, message);
  endfunction

  function automatic void record_check(string message);
    checked.push_back($sformatf("%s checked: %s", test_name, message));
  endfunction

  task automatic finish_run();
    foreach (checked[i])
      $display("%s", checked[i]);
    if (bench_log::errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%s: %0d errors", run_list, bench_log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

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

  initial begin
    #1.0;
    forever begin
      #1000.0;
      if ($realtime > watchdog_start + watchdog_ns) begin
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    end
  end

  // LANES
  // Each lane sends its own queue of characters; the valid pattern decides the cycles.

  localparam int VALID_OFF = 0;
  localparam int VALID_FULL = 1;
  localparam int VALID_63 = 2;
  localparam int VALID_GAPS = 3;
  localparam int VALID_TRAILING = 4;  // lanes 0 and 1 at 63%, lanes 2 and 3 following them
  localparam int VALID_RATE = 5;      // every lane on valid_percent of cycles, evenly spaced

  int valid_mode = VALID_OFF;
  int valid_percent = 63;
  int valid_phase[4] = '{0, 0, 0, 0};
  bit lane_hold[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit hold_idle_data = 1'b0;
  int gap_remaining = 0;
  bit gaps_valid;
  bit [15:0] lane_queue[4][$];
  lane_record lanes;
  longint chars_sent[4] = '{0, 0, 0, 0};
  longint starved = 0;
  bit watch_starving = 1'b0;

  function automatic bit pattern_valid(int lane, longint clock_edge);
    longint position;
    case (valid_mode)
      VALID_FULL: return 1'b1;
      VALID_63: begin
        position = clock_edge + valid_phase[lane];
        return ((position + 1) * 63) / 100 != (position * 63) / 100;
      end
      VALID_GAPS: return gaps_valid;
      VALID_TRAILING: begin
        position = clock_edge + valid_phase[lane];
        if (lane < 2)
          return ((position + 1) * 63) / 100 != (position * 63) / 100;
        return trailing_valid(lane, clock_edge);
      end
      VALID_RATE: begin
        position = clock_edge + valid_phase[lane];
        return ((position + 1) * valid_percent) / 100 != (position * valid_percent) / 100;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic void drive_lanes();
    bit [63:0] data;
    bit [3:0] valid;
    bit [63:0] noise;
    noise = random.next64();
    valid = '0;
    data = '0;
    if (valid_mode == VALID_GAPS) begin
      gaps_valid = (gap_remaining == 0);
      if (gaps_valid)
        gap_remaining = random.below(4);
      else
        gap_remaining--;
    end
    for (int n = 0; n < 4; n++) begin
      if (!lane_hold[n] && pattern_valid(n, cycle + 1)) begin
        if (lane_queue[n].size() > 0) begin
          data[16 * n +: 16] = lane_queue[n].pop_front();
          valid[n] = 1'b1;
          lanes.sent[n].push_back(cycle + 1);
          chars_sent[n]++;
        end
        else if (watch_starving)
          starved++;
      end
      if (!valid[n])
        data[16 * n +: 16] = hold_idle_data ? frl_data[16 * n +: 16] : noise[16 * n +: 16];
    end
    frl_data <= data;
    frl_valid <= valid;
  endfunction

  function automatic int shortest_queue();
    int shortest;
    shortest = lane_queue[0].size();
    for (int n = 1; n < 4; n++)
      if (lane_queue[n].size() < shortest)
        shortest = lane_queue[n].size();
    return shortest;
  endfunction

  function automatic bit lanes_empty();
    for (int n = 0; n < 4; n++)
      if (lane_queue[n].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Queued characters are dropped; their places in the lane history stay, marked unsent.
  function automatic void flush_lanes();
    for (int n = 0; n < 4; n++)
      while (lane_queue[n].size() > 0) begin
        void'(lane_queue[n].pop_front());
        lanes.sent[n].push_back(-1);
      end
  endfunction

  function automatic void push_lane_char(int lane, bit [15:0] value);
    lane_queue[lane].push_back(value);
    lanes.history[lane].push_back(value);
  endfunction

  // EPOCH
  // One stream from a core reset on: the lane position of its group 0 and the model that follows it.

  int lane_base[4];
  longint tx_count;
  longint block_start[$];
  bit feed_receiver = 1'b1;
  capture_checker scoreboard;
  int epoch_number = 0;

  function automatic void push_group(bit [63:0] group);
    for (int n = 0; n < 4; n++)
      push_lane_char(n, group[16 * n +: 16]);
    if (feed_receiver)
      receiver.feed(group, tx_count);
    tx_count++;
  endfunction

  // Starts a stream: per-lane junk of its skew length, then group 0
  function automatic void begin_epoch(int skew[4]);
    receiver = new(patterns);
    receiver.trigger = mirror;
    receiver.video_enable = mirror_video_enable;
    receiver.packet_enable = mirror_packet_enable;
    for (int n = 0; n < 4; n++) begin
      for (int c = 0; c < skew[n]; c++)
        push_lane_char(n, random.character());
      lane_base[n] = lanes.history[n].size();
    end
    map_queue.delete();
    for (int b = 0; b < 2; b++)
      map_queue.push_back(uniform_map(TYPE_GAP));
    tx_count = 0;
    block_start.delete();
    scoreboard.start(receiver, lane_base);
    feed_receiver = 1'b1;
    epoch_number++;
  endfunction

  // TRAILING LANES
  // Lanes 2 and 3 send whenever that leaves them at most one character ahead of lanes 0 and 1.
  // The lane 2 and 3 characters of a group in padding_hold wait until k cycles after lane 1 sent
  // its character of that group; lanes 0 and 1 are decided first in each cycle.

  int padding_hold[longint];      // group index to k

  function automatic bit trailing_valid(int lane, longint clock_edge);
    int index;
    longint group;
    longint lane1_cycle;
    index = lanes.sent[lane].size();
    group = longint'(index - lane_base[lane]);
    for (int n = 0; n < 2; n++)
      if (group > lanes.sent[n].size() - lane_base[n])
        return 1'b0;
    if (padding_hold.exists(group) && padding_hold[group] > 0) begin
      lane1_cycle = lanes.arrival(1, lane_base[1] + int'(group));
      return lane1_cycle >= 0 && clock_edge >= lane1_cycle + padding_hold[group];
    end
    return 1'b1;
  endfunction

  // SUPER-BLOCKS

  localparam int PROFILE_FILLER = 0;
  localparam int PROFILE_WORKLOAD = 1;
  localparam int PROFILE_VIDEO = 2;
  localparam int PROFILE_ISLAND = 3;
  localparam int PROFILE_MIXED = 4;

  bit producer_on = 1'b0;
  int profile = PROFILE_FILLER;
  bit [63:0] map_queue[$];
  int blocks_made = 0;
  int corrupt_starts = 0;         // next blocks sent without their start group

  function automatic super_block make_block();
    super_block block;
    block = new(blocks_made);
    blocks_made++;
    if (map_queue.size() > 0)
      block.map = map_queue.pop_front();
    else
      case (profile)
        PROFILE_WORKLOAD: block.map = workload_map(random);
        PROFILE_VIDEO: block.map = uniform_map(TYPE_VIDEO);
        PROFILE_ISLAND: block.map = uniform_map(TYPE_ISLAND);
        PROFILE_MIXED: block.map = random_map(random, 30, 45, 5, 8);
        default: block.map = uniform_map(TYPE_GAP);
      endcase
    fill_super_block(block, random, source);
    if (corrupt_starts > 0) begin
      block.start_group = random.group();
      corrupt_starts--;
    end
    return block;
  endfunction

  function automatic void append_block(super_block block);
    block_start.push_back(tx_count);
    for (int position = 0; position < SUPER_BLOCK_GROUPS; position++)
      push_group(block.group(position));
  endfunction

  // Map from a list of runs, each {type, length}
  function automatic bit [63:0] runs_map(int runs[$]);
    bit [63:0] map;
    int g;
    map = '0;
    g = 0;
    for (int r = 0; r + 1 < runs.size(); r += 2)
      for (int k = 0; k < runs[r + 1]; k++) begin
        map[2 * g +: 2] = 2'(runs[r]);
        g++;
      end
    if (g != PAYLOAD_GROUPS)
      fail($sformatf("bench map covers %0d payload groups", g));
    return map;
  endfunction

  // CAPTURE STREAM

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ONE_IN = 3;

  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_period = 4;
  bit stop_at_packet_beat3 = 1'b0;
  bit stopped_at_beat3 = 1'b0;

  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit [63:0] previous_data;
  bit previous_last;
  bit previous_id;
  int beat_count = 0;
  bit item_tid;
  bit [63:0] item_words[5];
  longint beats_total = 0;

  // The consumer is reset with rst_core_n: no beat is taken at an edge that sees the reset.
  function automatic void sample_capture(bit reset_now, bit after_reset);
    int length;
    if (after_reset && cap_tvalid)
      fail("cap_tvalid high after the first clk_core edge of a core reset");
    if (reset_now || after_reset) begin
      beat_count = 0;
      previous_valid = 1'b0;
      return;
    end
    if (previous_valid && !previous_ready) begin
      if (!cap_tvalid)
        fail("cap_tvalid fell before the beat was taken");
      else if (cap_tdata != previous_data || cap_tlast != previous_last || cap_tid != previous_id)
        fail("capture beat changed while cap_tready was low");
    end
    if (cap_tvalid && cap_tready) begin
      if (beat_count == 0)
        item_tid = cap_tid;
      else if (cap_tid != item_tid)
        fail("cap_tid changed inside an item");
      if (beat_count < 5)
        item_words[beat_count] = cap_tdata;
      beat_count++;
      beats_total++;
      length = item_tid ? 5 : 2;
      if (cap_tlast != (beat_count == length))
        fail($sformatf("cap_tlast %0d on beat %0d of a TID %0d item", cap_tlast, beat_count - 1, item_tid));
      if (beat_count == length || cap_tlast) begin
        captured_item item;
        item = new();
        item.tid = item_tid;
        item.cycle = cycle;
        for (int k = 0; k < 5; k++)
          item.word[k] = (k < beat_count) ? item_words[k] : 64'd0;
        if (item_tid)
          scoreboard.packets.push_back(item);
        else
          scoreboard.videos.push_back(item);
        beat_count = 0;
      end
      if (stop_at_packet_beat3 && item_tid && beat_count == 3) begin
        ready_mode = READY_LOW;
        stop_at_packet_beat3 = 1'b0;
        stopped_at_beat3 = 1'b1;
      end
    end
    previous_valid = cap_tvalid;
    previous_ready = cap_tready;
    previous_data = cap_tdata;
    previous_last = cap_tlast;
    previous_id = cap_tid;
  endfunction

  function automatic void drive_ready();
    bit ready;
    case (ready_mode)
      READY_LOW: ready = 1'b0;
      READY_RANDOM: ready = random.below(100) < ready_percent;
      READY_ONE_IN: ready = (cycle % ready_period) == 0;
      default: ready = 1'b1;
    endcase
    cap_tready <= ready;
  endfunction

  // TRIGGER AND PHASE

  bit core_reset_event = 1'b0;
  bit release_event = 1'b0;
  bit reset_edge = 1'b0;          // previous edge saw the core reset
  bit [1:0] previous_phase = 2'b00;
  bit previous_trig = 1'b0;
  bit previous_change1 = 1'b0;
  longint last_change0 = -1;
  longint last_change1 = -1;
  longint edges_since_release = 0;
  bit measuring = 1'b0;
  int first_change0;
  int first_change1;
  int reference_change0 = -1;
  int reference_change1 = -1;
  int releases_measured = 0;
  int phase_counts[$];
  longint time_zero = 0;          // cycle in which TIME was 0 after the last release

  always @(negedge rst_core_n)
    core_reset_event = 1'b1;

  always @(posedge rst_core_n)
    release_event = 1'b1;

  // A sample shows the state after the previous edge.
  function automatic void sample_trigger(bit reset_now, bit after_reset);
    bit change0;
    bit change1;


    if (release_event) begin
      release_event = 1'b0;
      edges_since_release = 1;
      measuring = 1'b1;
      first_change0 = -1;
      first_change1 = -1;
      last_change0 = -1;
      last_change1 = -1;
    end
    else
      edges_since_release++;

    // State from before the reset acted, also after a reset pulse shorter than a cycle
    if (reset_now && !after_reset) begin
      previous_phase = 2'b00;
      previous_trig = 1'b0;
      previous_change1 = 1'b0;
      last_change0 = -1;
      last_change1 = -1;
      return;
    end

    if (after_reset) begin
      if (trig_phase != 2'b00)
        fail($sformatf("trig_phase %b during core reset", trig_phase));
      if (trig_out)
        fail("trig_out high during core reset");
      previous_phase = 2'b00;
      previous_trig = 1'b0;
      previous_change1 = 1'b0;
      return;
    end

    change0 = trig_phase[0] != previous_phase[0];
    change1 = trig_phase[1] != previous_phase[1];
    if (change1 && !change0)
      fail("trig_phase[1] changed in a cycle in which trig_phase[0] did not");

    if (change0) begin
      if (last_change0 >= 0 && cycle - last_change0 != 2)
        fail($sformatf("trig_phase[0] changed %0d cycles after its last change", cycle - last_change0));
      last_change0 = cycle;
      if (measuring && first_change0 < 0) begin
        first_change0 = int'(edges_since_release) - 1;

        // TIME and the phase counter are 0 in the first cycle after the internal release. The
        // clk_div2 gate passes the second edge after it and trig_phase[0] registers that toggle
        // one edge later, so this change shows three cycles after the one in which TIME was 0.
        time_zero = cycle - 3;
      end
    end
    else if (last_change0 >= 0 && cycle - last_change0 > 2)
      fail("trig_phase[0] stopped changing");

    if (change1) begin
      if (last_change1 >= 0 && cycle - last_change1 != 4)
        fail($sformatf("trig_phase[1] changed %0d cycles after its last change", cycle - last_change1));
      last_change1 = cycle;
      if (measuring && first_change1 < 0)
        first_change1 = int'(edges_since_release) - 1;
    end
    else if (last_change1 >= 0 && cycle - last_change1 > 4)
      fail("trig_phase[1] stopped changing");

    if (measuring && first_change0 >= 0 && first_change1 >= 0) begin
      measuring = 1'b0;
      releases_measured++;
      phase_counts.push_back(first_change0);
      phase_counts.push_back(first_change1);
      if (reference_change0 < 0) begin
        reference_change0 = first_change0;
        reference_change1 = first_change1;
      end
      else if (first_change0 != reference_change0 || first_change1 != reference_change1)
        fail($sformatf("after release %0d the first phase changes came %0d and %0d cycles after it, before %0d and %0d",
                       releases_measured, first_change0, first_change1, reference_change0, reference_change1));
      if (first_change1 - first_change0 != 2)
        fail($sformatf("clk_div4 first edge %0d cycles after clk_div2's, the specification gives 2",
                       first_change1 - first_change0));
    end
    else if (measuring && edges_since_release > 24)
      fail("trig_phase did not start after the core reset");

    if (trig_out && !previous_trig) begin
      if (!previous_change1)
        fail("trig_out rose other than one cycle after a change of trig_phase[1]");
      scoreboard.trig_edges.push_back(cycle);
    end
    if (trig_out && previous_trig)
      fail("trig_out high for more than one cycle");

    previous_change1 = change1;
    previous_phase = trig_phase;
    previous_trig = trig_out;
  endfunction

  // CLOCK EDGE
  // Outputs are sampled before the edge updates them; inputs change after it. A cycle is
  // numbered by the edge that ends it, so a sample at edge N shows cycle N, and an input driven
  // after edge N is at frl_data in cycle N + 1, which the input register takes at edge N + 1.

  always @(posedge clk_core) begin
    bit reset_now;
    bit after_reset;
    cycle++;
    reset_now = core_reset_event || !rst_core_n;
    core_reset_event = 1'b0;
    after_reset = reset_edge;
    reset_edge = reset_now;
    sample_capture(reset_now, after_reset);
    sample_trigger(reset_now, after_reset);
    if (scan_out != 8'h00)
      fail("scan_out not 0 with test_mode low");
    drive_lanes();
    drive_ready();
    if (producer_on && shortest_queue() < 100)
      append_block(make_block());
  end

  // APB MASTER

  bit apb_abort = 1'b0;
  int apb_accesses = 0;

  // One process drives the bus; callers hand it a request and wait for the answer.
  bit request_valid = 1'b0;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit request_immediate;
  bit [31:0] answer_data;
  bit answer_error;
  bit answer_completed;
  event request_event;
  event answer_event;

  // Setup phase at the next pclk edge, or at once (immediate) to meet the first edge
  initial begin
    forever begin
      int waited;
      while (!request_valid)
        @(request_event);
      answer_completed = 1'b0;
      answer_data = '0;
      answer_error = 1'b0;
      if (request_immediate) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request_write;
        apb_paddr = request_address;
        apb_pwdata = request_data;
      end
      else begin
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= request_write;
        apb_paddr <= request_address;
        apb_pwdata <= request_data;
      end
      @(posedge pclk);
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_abort)
          break;
        if (apb_pready) begin
          answer_data = apb_prdata;
          answer_error = apb_pslverr;
          answer_completed = 1'b1;
          apb_accesses++;
          break;
        end
        waited++;
        if (waited > 40) begin
          fail($sformatf("APB access to 0x%03x got no PREADY", request_address));
          break;
        end
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      request_valid = 1'b0;
      ->answer_event;
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit completed,
                            input bit immediate = 1'b0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_immediate = immediate;
    request_valid = 1'b1;
    ->request_event;
    while (request_valid)
      @(answer_event);
    read_data = answer_data;
    error = answer_error;
    completed = answer_completed;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 1'b0);
    bit [31:0] unused;
    bit error;
    bit completed;
    apb_access(1'b1, address, data, unused, error, completed);
    if (completed && error != expect_error)
      fail($sformatf("write 0x%08x to 0x%03x: PSLVERR %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit completed;
    apb_access(1'b0, address, 32'd0, data, error, completed);
    if (completed && error != expect_error)
      fail($sformatf("read of 0x%03x: PSLVERR %0d, expected %0d", address, error, expect_error));
    if (completed && error && data != 0)
      fail($sformatf("read of 0x%03x with PSLVERR returned 0x%08x, not 0", address, data));
  endtask

  task automatic apb_check(input bit [11:0] address, input bit [31:0] expected, input string name,
                           input bit expect_error = 1'b0);
    bit [31:0] data;
    apb_read(address, data, expect_error);
    if (data != expected)
      fail($sformatf("%s (0x%03x) reads 0x%08x, expected 0x%08x", name, address, data, expected));
  endtask

  // After a core reset the bridge answers with PSLVERR until it has seen the release.
  int reset_reads_refused;

  task automatic wait_core_ready();
    bit [31:0] data;
    bit error;
    bit completed;
    reset_reads_refused = 0;
    for (int attempt = 0; attempt < 30; attempt++) begin
      apb_access(1'b0, ADDR_ID, 32'd0, data, error, completed);
      if (completed && !error) begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads 0x%08x", data));
        return;
      end
      if (completed && data != 0)
        fail($sformatf("read of ID with PSLVERR after a core reset returned 0x%08x, not 0", data));
      if (completed)
        reset_reads_refused++;
    end
    fail("APB still answers with PSLVERR long after the core reset");
  endtask

  // CONFIGURATION
  // Every write is mirrored into the model, at a time when no packet is in flight.

  bit mirror_video_enable = 1'b0;
  bit mirror_packet_enable = 1'b0;

  task automatic write_ctrl(bit video, bit packet);
    apb_write(ADDR_CTRL, {30'd0, packet, video});
    mirror_video_enable = video;
    mirror_packet_enable = packet;
    receiver.video_enable = video;
    receiver.packet_enable = packet;
  endtask

  task automatic write_pattern(int p, bit [247:0] value, bit [247:0] mask, bit every_word = 1'b0);
    bit [7:0][31:0] value_words;
    bit [7:0][31:0] mask_words;
    bit [7:0][31:0] old_value_words;
    bit [7:0][31:0] old_mask_words;
    value_words = {8'd0, value};
    mask_words = {8'd0, mask};
    old_value_words = {8'd0, mirror.value[p]};
    old_mask_words = {8'd0, mirror.mask[p]};
    for (int w = 0; w < pattern_words; w++) begin
      if (every_word || value_words[w] != old_value_words[w])
        apb_write(ADDR_VALUE + 12'(64 * p + 4 * w), value_words[w]);
      if (every_word || mask_words[w] != old_mask_words[w])
        apb_write(ADDR_MASK + 12'(64 * p + 4 * w), mask_words[w]);
    end
    mirror.value[p] = value;
    mirror.mask[p] = mask;
  endtask

  task automatic write_enable(bit [MAX_PATTERNS-1:0] enable);
    apb_write(ADDR_TRIG_ENABLE, 32'(enable));
    mirror.enable = enable;
    mirror.stage = 0;
  endtask

  // SEQ_CTRL alone
  task automatic write_seq_ctrl(int last, bit metadata);
    apb_write(ADDR_SEQ_CTRL, {27'd0, metadata, 2'd0, 2'(last)});
    mirror.last = 2'(last);
    mirror.metadata = metadata;
    mirror.stage = 0;
  endtask

  task automatic write_sequencer(int last, bit [MAX_PATTERNS-1:0] stage0, bit [MAX_PATTERNS-1:0] stage1,
                                 bit [MAX_PATTERNS-1:0] stage2, bit [MAX_PATTERNS-1:0] stage3);
    apb_write(ADDR_SEQ_CTRL, {27'd0, mirror.metadata, 2'd0, 2'(last)});  // METADATA as last written
    apb_write(ADDR_SEQ_STAGE + 12'd0, 32'(stage0));
    apb_write(ADDR_SEQ_STAGE + 12'd4, 32'(stage1));
    apb_write(ADDR_SEQ_STAGE + 12'd8, 32'(stage2));
    apb_write(ADDR_SEQ_STAGE + 12'd12, 32'(stage3));
    mirror.last = 2'(last);
    mirror.stage_select[0] = stage0;
    mirror.stage_select[1] = stage1;
    mirror.stage_select[2] = stage2;
    mirror.stage_select[3] = stage3;
    mirror.stage = 0;
  endtask

  task automatic read_params();
    bit [31:0] data;
    apb_read(ADDR_PARAMS, data);
    patterns = int'(data[3:0]);
    if (patterns < 4 || patterns > 12) begin
      fail($sformatf("PARAMS gives TRIG_PATTERNS %0d, outside 4 to 12", patterns));
      patterns = 4;
    end
    mirror = new(patterns);
    if (receiver != null)
      receiver.trigger = mirror;
  endtask

  // RESETS

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Core reset asserted and released between clk_core edges
  task automatic core_reset(int cycles, real fraction_in = 0.3, real fraction_out = 0.6);
    @(posedge clk_core);
    #(period_ns * fraction_in);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * fraction_out);
    rst_core_n = 1'b1;
  endtask

  // Mirror of what a core reset clears
  function automatic void core_reset_model();
    producer_on = 1'b0;
    flush_lanes();
    mirror.reset();
    mirror_video_enable = 1'b0;
    mirror_packet_enable = 1'b0;
  endfunction

  task automatic reset_all();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    mirror = new(patterns);
    receiver = new(patterns);
    repeat (3) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    wait_core_cycles(5);
    #(period_ns * 0.45);
    rst_core_n = 1'b1;
    wait_core_ready();
    read_params();
    receiver = new(patterns);
    receiver.trigger = mirror;
  endtask

  // EXPECTED AGAINST CAPTURED

  int total_videos = 0;
  int total_packets = 0;
  int total_triggers = 0;

  // Compares a finished stream; returns lost video words and packets
  task automatic end_epoch(input string where, output int video_lost, output int packet_lost,
                           input bit allow_skips = 1'b0, input bit allow_tail = 1'b0);
    scoreboard.receiver = receiver;
    scoreboard.time_zero = time_zero;
    video_lost = scoreboard.compare_videos(where, allow_skips, allow_tail);
    scoreboard.compare_triggers(where, allow_tail);
    packet_lost = scoreboard.compare_packets(where, allow_skips, allow_tail);
    total_videos += scoreboard.videos.size();
    total_packets += scoreboard.packets.size();
    total_triggers += scoreboard.trig_edges.size();
    report($sformatf("%s: %0d video words and %0d packets captured of %0d and %0d, %0d triggers of %0d",
                     where, scoreboard.videos.size(), scoreboard.packets.size(), receiver.videos.size(),
                     receiver.packets.size(), scoreboard.trig_edges.size(), receiver.triggers.size()));
  endtask

  task automatic check_epoch(string where);
    int video_lost;
    int packet_lost;
    end_epoch(where, video_lost, packet_lost);
  endtask

  // Waits for the lanes to empty and the capture stream to deliver every expected item
  task automatic drain(int limit = 3000);
    int expected_packets;
    int waited;
    producer_on = 1'b0;
    waited = 0;
    while (!lanes_empty() && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core_cycles(80);
    waited = 0;
    forever begin
      scoreboard.receiver = receiver;
      expected_packets = scoreboard.expected_packet_count();
      if (scoreboard.videos.size() >= receiver.videos.size() && scoreboard.packets.size() >= expected_packets)
        break;
      if (waited >= limit)
        break;
      @(posedge clk_core);
      waited++;
    end
    wait_core_cycles(40);
  endtask

  // Switches the stream to gap-only super-blocks and waits until every packet sent has passed
  task automatic quiesce();
    longint last;
    profile = PROFILE_FILLER;
    map_queue.delete();
    last = tx_count - 1;
    for (int n = 0; n < 4; n++)
      while (lanes.sent[n].size() <= lane_base[n] + last)
        @(posedge clk_core);
    wait_core_cycles(60);
  endtask

  // COUNTERS

  task automatic take_snapshot(bit clear = 1'b0);
    apb_write(ADDR_SNAPSHOT, {30'd0, clear, 1'b1});
  endtask

  task automatic read_counters(output int unsigned value[COUNTERS]);
    for (int i = 0; i < counter_count; i++) begin
      bit [31:0] data;
      apb_read(ADDR_COUNTERS + 12'(4 * i), data);
      value[i] = data;
    end
  endtask

  int unsigned counters_seen[COUNTERS];

  task automatic check_counters(string where, int unsigned overflow = 0, int unsigned video_drop = 0,
                                int unsigned packet_drop = 0);
    bit [10:0][31:0] expected;
    string text;
    take_snapshot();
    read_counters(counters_seen);
    expected = receiver.counter_values(overflow, video_drop, packet_drop);
    text = "";
    for (int i = 0; i < COUNTERS; i++) begin
      if (counters_seen[i] != expected[i])
        fail($sformatf("%s: %s reads %0d, the model gives %0d", where, counter_names[i], counters_seen[i], expected[i]));
      text = {text, $sformatf(" %s %0d", counter_names[i], counters_seen[i])};
    end
    report({where, " counters:", text});
  endtask

  // WORKLOAD
  // Sustained mixed traffic at 63% valid on every lane, cap_tready mostly high.

  localparam int WORKLOAD_CYCLES = 12000;

  task automatic run_workload();
    longint sent_start[4];
    longint sent_end[4];
    realtime time_start;
    realtime time_end;
    longint characters;
    real gbps;
    int video_lost;
    int packet_lost;

    watchdog_ns = 40000.0;
    reset_all();
    write_ctrl(1'b1, 1'b1);
    write_pattern(0, 248'h08, 248'hF8);
    write_sequencer(0, 1, 0, 0, 0);
    write_enable(1);

    source.audio_percent = 40;
    source.single_error_percent = 4;
    source.double_error_percent = 2;
    valid_mode = VALID_63;
    valid_phase = '{0, 3, 6, 9};
    hold_idle_data = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 94;
    begin_epoch('{0, 4, 9, 13});
    profile = PROFILE_WORKLOAD;
    producer_on = 1'b1;

    // Measured window
    wait_core_cycles(600);
    sent_start = chars_sent;
    time_start = $realtime;
    starved = 0;
    watch_starving = 1'b1;
    wait_core_cycles(WORKLOAD_CYCLES);
    sent_end = chars_sent;
    time_end = $realtime;
    watch_starving = 1'b0;
    if (starved != 0)
      fail($sformatf("the lanes ran out of characters %0d times in the measured window", starved));

    quiesce();
    drain();
    end_epoch("workload", video_lost, packet_lost, 1'b1, 1'b1);
    check_counters("workload", 0, video_lost, packet_lost);
    if (video_lost + packet_lost != 0)
      fail($sformatf("%0d video words and %0d packets sent with capture enabled were not captured",
                     video_lost, packet_lost));

    characters = 0;
    for (int n = 0; n < 4; n++)
      characters += sent_end[n] - sent_start[n];
    characters -= counters_seen[C_LANE_OVERFLOW];
    gbps = 16.0 * real'(characters) / (time_end - time_start);
    $display("FIGURE line_gbps %0.3f", gbps);
    $display("FIGURE lost_items %0d", video_lost + packet_lost);
    if (receiver.videos.size() < 1000 || receiver.packets.size() < 500 || receiver.triggers.size() < 50)
      fail("workload too light to measure");
    record_check($sformatf("%0d cycles at 63%% valid per lane (skew up to 14), %0d video words, %0d packets and %0d triggers equal to the model in order per TID, timestamps, AXI4-Stream rules, counters",
                           WORKLOAD_CYCLES, scoreboard.videos.size(), scoreboard.packets.size(), scoreboard.trig_edges.size()));
    record_check($sformatf("line rate %0.3f Gb/s accepted over %0.1f ns, %0d items lost",
                           gbps, time_end - time_start, video_lost + packet_lost));
  endtask

  // ERRORS
  // Every single and double error of both codes from the generated cases, through the block.

  bit [127:0] cases32[0:1023];
  bit [255:0] cases64[0:4095];
  bit [575:0] case_packets[0:255];

  task automatic run_errors();
    int count32;
    int count64;
    int count_packets;
    int mismatches;
    int kinds32[3];
    int kinds64[3];

    watchdog_ns = 30000.0;
    $readmemh("tests/cases/bch32.hex", cases32);
    $readmemh("tests/cases/bch64.hex", cases64);
    $readmemh("tests/cases/packets.hex", case_packets);
    count32 = int'(cases32[0]);
    count64 = int'(cases64[0]);
    count_packets = int'(case_packets[0]);
    if (count32 < 500 || count64 < 2000 || count_packets < 16)
      fail($sformatf("case files hold %0d, %0d and %0d records", count32, count64, count_packets));

    // Model against the generated cases
    mismatches = 0;
    kinds32 = '{0, 0, 0};
    kinds64 = '{0, 0, 0};
    for (int i = 1; i <= count32; i++) begin
      bit [31:0] clean;
      bit [31:0] pattern;
      bit [31:0] received;
      bit [7:0] flags;
      bit [23:0] data;
      bit [55:0] decoded;
      bit corrected;
      bit uncorrectable;
      {clean, pattern, received, flags, data} = cases32[i];
      bch_decode({32'd0, received}, 32, decoded, corrected, uncorrectable);
      if (bch32_encode(clean[23:0]) != clean || decoded[23:0] != data || {uncorrectable, corrected} != flags[1:0])
        mismatches++;
      kinds32[$countones(pattern) > 2 ? 2 : $countones(pattern)]++;
    end
    for (int i = 1; i <= count64; i++) begin
      bit [63:0] clean;
      bit [63:0] pattern;
      bit [63:0] received;
      bit [7:0] flags;
      bit [55:0] data;
      bit [55:0] decoded;
      bit corrected;
      bit uncorrectable;
      {clean, pattern, received, flags, data} = cases64[i];
      bch_decode(received, 64, decoded, corrected, uncorrectable);
      if (bch64_encode(clean[55:0]) != clean || decoded != data || {uncorrectable, corrected} != flags[1:0])
        mismatches++;
      kinds64[$countones(pattern) > 2 ? 2 : $countones(pattern)]++;
    end
    for (int i = 1; i <= count_packets; i++) begin
      bit [287:0] bits;
      bit [3:0][63:0] subpacket;
      bit [31:0] header;
      {bits, subpacket[3], subpacket[2], subpacket[1], subpacket[0], header} = case_packets[i];
      if (interleave(header, subpacket) != bits)
        mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("the model disagrees with %0d generated cases", mismatches));

    reset_all();
    write_ctrl(1'b1, 1'b1);
    write_sequencer(0, 1, 0, 0, 0);
    write_enable(1);

    // Packets carrying the cases: header case i, subpacket cases 4i to 4i+3
    for (int i = 0; i < count32 || 4 * i < count64; i++) begin
      island_packet packet;
      bit [31:0] header;
      bit [3:0][63:0] subpacket;
      if (i < count32)
        header = cases32[1 + i][63:32];
      else
        header = bch32_encode(24'(random.next64()));
      for (int k = 0; k < 4; k++)
        if (4 * i + k < count64)
          subpacket[k] = cases64[1 + 4 * i + k][127:64];
        else
          subpacket[k] = bch64_encode(56'(random.next64()));
      packet = new(header, subpacket, 100000 + i);
      source.preset.push_back(packet);
    end
    for (int i = 1; i <= count_packets; i++) begin
      island_packet packet;
      bit [3:0][63:0] subpacket;
      bit [31:0] header;
      bit [287:0] bits;
      {bits, subpacket[3], subpacket[2], subpacket[1], subpacket[0], header} = case_packets[i];
      packet = new(header, subpacket, 200000 + i);
      source.preset.push_back(packet);
    end

    source.audio_percent = 0;
    valid_mode = VALID_63;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    begin_epoch('{2, 7, 0, 12});
    profile = PROFILE_ISLAND;
    producer_on = 1'b1;
    while (source.preset.size() != 0)
      @(posedge clk_core);
    quiesce();
    drain();
    check_epoch("errors");
    check_counters("errors");
    if (receiver.packets.size() < count32 + count_packets)
      fail($sformatf("only %0d packets reached the model", receiver.packets.size()));
    record_check($sformatf("model against %0d BCH(32,24) cases (%0d clean, %0d single at every bit, %0d double at every pair) and %0d BCH(64,56) cases (%0d, %0d, %0d), %0d interleaved packets",
                           count32, kinds32[0], kinds32[1], kinds32[2], count64, kinds64[0], kinds64[1], kinds64[2], count_packets));
    record_check($sformatf("%0d packets carrying every case through the block: corrected data, flags and timestamps per packet, CORRECTED %0d, UNCORRECTABLE %0d, PACKETS %0d, %0d triggers on audio packets with a correctable header",
                           scoreboard.packets.size(), receiver.corrected, receiver.uncorrectable, receiver.packet_count, scoreboard.trig_edges.size()));
  endtask

  // FRAMING
  // Lock, loss and relock, lane skew both ways, island runs at payload 31, start characters in
  // payload while hunting and while locked, lane slips.

  task automatic restart_core(int cycles = 6);
    core_reset_model();
    core_reset(cycles);
    wait_core_ready();
  endtask

  // Pushes a block with one lane slipped at one position: an extra character (shift 1) or a
  // missing one (shift -1)
  function automatic void append_block_slipped(super_block block, int lane, int position, int shift);
    block_start.push_back(tx_count);
    for (int p = 0; p < SUPER_BLOCK_GROUPS; p++) begin
      bit [63:0] group;
      group = block.group(p);
      for (int n = 0; n < 4; n++) begin
        if (!(n == lane && p == position && shift < 0))
          push_lane_char(n, group[16 * n +: 16]);
        if (n == lane && p == position && shift > 0)
          push_lane_char(n, random.character());
      end
      tx_count++;
    end
  endfunction

  task automatic settle_capture();
    int quiet;
    longint seen;
    producer_on = 1'b0;
    while (!lanes_empty())
      @(posedge clk_core);
    wait_core_cycles(200);
    quiet = 0;
    seen = beats_total;
    while (quiet < 100) begin
      @(posedge clk_core);
      if (beats_total != seen) begin
        seen = beats_total;
        quiet = 0;
      end
      else
        quiet++;
    end
  endtask

  // Stream whose lanes were deskewed as at its start up to group split, then relocked on the
  // super-block that starts at group first with one lane shifted
  task automatic check_special(string where, longint split, longint first, int lane, int shift);
    int shifted[4];
    shifted = lane_base;
    shifted[lane] += shift;
    receiver = scoreboard.replay(patterns, mirror_video_enable, mirror_packet_enable, split, shifted, first);
    if (!scoreboard.silent_match(receiver))
      fail($sformatf("%s: the capture does not match delivery from the super-block at group %0d", where, first));
    scoreboard.segment_split = split;
    scoreboard.segment_base = shifted;
    check_epoch(where);
    check_counters(where);
  endtask

  task automatic run_framing();
    bit [63:0] maps[$];
    int blocks_first;
    int status_checks;

    watchdog_ns = 40000.0;
    reset_all();
    write_ctrl(1'b1, 1'b1);
    source.audio_percent = 30;
    valid_mode = VALID_63;
    valid_phase = '{0, 0, 0, 0};
    ready_mode = READY_HIGH;
    status_checks = 0;

    // Lock, runs at payload 31, start characters while locked, drops, loss and relock; lane 3 late by 16
    begin_epoch('{0, 3, 8, 16});
    map_queue.delete();
    apb_check(ADDR_STATUS, 32'd0, "STATUS before any stream");
    maps.delete();
    maps.push_back(random_map(random, 30, 45, 5, 8));
    maps.push_back(random_map(random, 30, 45, 5, 8));
    maps.push_back(runs_map('{1, 5, 0, 2, 2, 5, 3, 1, 2, 4, 0, 1, 2, 14}));
    maps.push_back(runs_map('{2, 9, 1, 6, 3, 2, 2, 6, 1, 9}));
    maps.push_back(runs_map('{1, 4, 2, 3, 0, 1, 2, 5, 0, 1, 3, 1, 2, 17}));
    maps.push_back(runs_map('{2, 5, 1, 27}));
    maps.push_back(runs_map('{0, 5, 2, 27}));
    maps.push_back(uniform_map(TYPE_ISLAND));
    for (int b = 0; b < 24; b++) begin
      super_block block;
      block = new(b);
      block.map = (b < maps.size()) ? maps[b] : random_map(random, 30, 45, 5, 8);
      if (b == 8 || b == 9 || b == 17) begin
        source.preset.push_back(maker.with_start_characters());
        source.preset.push_back(maker.with_start_characters());
      end
      fill_super_block(block, random, source);
      if (b == 8 || b == 9 || b == 17)
        maker.add_start_characters(block);
      if (b == 10)
        block.start_group[32 +: 16] = random.character();
      if (b == 13 || b == 14 || b >= 20)
        block.start_group = random.group();
      append_block(block);
    end
    if (receiver.first_delivered != block_start[2])
      fail("bench: the model does not lock on the third super-block");
    for (int n = 0; n < 4; n++)
      while (lanes.sent[n].size() <= lane_base[n] + block_start[6])
        @(posedge clk_core);
    apb_check(ADDR_STATUS, 32'd1, "STATUS while locked");
    settle_capture();
    apb_check(ADDR_STATUS, 32'd0, "STATUS after lock loss");
    status_checks += 3;
    check_epoch("lock and relock, lane 3 late by 16");
    check_counters("lock and relock");
    if (receiver.lock_loss != 2 || receiver.dropped_blocks != 3 || receiver.island_trunc < 4 || receiver.padding < 3)
      fail($sformatf("bench: the framing stream holds %0d losses, %0d dropped super-blocks, %0d cut packets and %0d paddings",
                     receiver.lock_loss, receiver.dropped_blocks, receiver.island_trunc, receiver.padding));
    record_check($sformatf("lock on the third super-block, lane skew 0/3/8/16; STATUS.LOCKED; a super-block with one start character missing dropped and lock kept; two missing start groups lose lock and relock two super-blocks later; LOCK_LOSS %0d, RESERVED_GROUPS %0d, ISLAND_TRUNC %0d",
                           receiver.lock_loss, receiver.reserved_groups, receiver.island_trunc));
    record_check("island runs ending at payload 31 exactly, with padding and cut; gap and reserved groups inside a packet; runs not continued into the next super-block; start characters and whole start groups inside video, gap, reserved and island data while locked");

    // Lane 0 late by 16
    restart_core();
    write_ctrl(1'b1, 1'b1);
    begin_epoch('{16, 9, 2, 0});
    map_queue.delete();
    for (int b = 0; b < 10; b++) begin
      super_block block;
      block = new(b);
      block.map = random_map(random, 30, 45, 5, 8);
      fill_super_block(block, random, source);
      if (b == 3)
        maker.add_start_characters(block);
      append_block(block);
    end
    settle_capture();
    check_epoch("lock, lane 0 late by 16");
    check_counters("lane 0 late by 16");
    record_check("lock on the third super-block with lane skew 16/9/2/0");

    // Whole start groups inside data while hunting: one, rejected by the first check, and two 34
    // groups apart, rejected by the second
    for (int variant = 0; variant < 2; variant++) begin
      int leading;
      leading = (variant == 0) ? 20 : 60;
      restart_core();
      write_ctrl(1'b1, 1'b1);
      begin_epoch('{0, 0, 0, 0});
      map_queue.delete();
      for (int g = 0; g < leading; g++)
        push_group((g == 10 || (variant == 1 && g == 44)) ? START_GROUP : random.group());
      for (int b = 0; b < 10; b++) begin
        super_block block;
        block = new(b);
        block.map = random_map(random, 30, 45, 5, 8);
        fill_super_block(block, random, source);
        append_block(block);
      end
      if (receiver.first_delivered != block_start[3])
        fail("bench: the model does not lose exactly one super-block to the false start groups");
      settle_capture();
      check_epoch((variant == 0) ? "start group in data while hunting" : "two start groups in data while hunting");
    end
    record_check("a whole start group in data 10 groups before the first super-block, rejected by the first check, and two of them 50 and 16 groups before it, rejected by the second: each costs one super-block");

    // Single start character on one lane while hunting. Five characters before the first start group
    // the lanes align on it and the check rejects it, so lock comes a super-block later; thirty
    // characters before, the waiting lane passes over it and lock comes on time.
    for (int variant = 0; variant < 2; variant++) begin
      int lane;
      int distance;
      lane = (variant == 0) ? 1 : 3;
      distance = (variant == 0) ? 5 : 30;
      restart_core();
      write_ctrl(1'b1, 1'b1);
      begin_epoch('{0, 0, 0, 0});
      map_queue.delete();
      feed_receiver = 1'b0;
      for (int g = 0; g < 40; g++) begin
        bit [63:0] group;
        group = random.group();
        if (g == 40 - distance)
          group[16 * lane +: 16] = START_CHAR;
        push_group(group);
      end
      for (int b = 0; b < 10; b++) begin
        super_block block;
        block = new(b);
        block.map = random_map(random, 30, 45, 5, 8);
        fill_super_block(block, random, source);
        append_block(block);
      end
      settle_capture();
      check_special($sformatf("start character on lane %0d, %0d characters before the first start group", lane, distance),
                    -1, block_start[(variant == 0) ? 3 : 2], 0, 0);
    end
    record_check("a start character on one lane 5 characters before the first start group (lane 1) costs one super-block; 30 characters before (lane 3) it is passed over and costs none; data exact from the lock");

    // Lane slips inside an island packet: lane 2 gains or loses a character
    for (int shift = 1; shift >= -1; shift -= 2) begin
      restart_core();
      write_ctrl(1'b1, 1'b1);
      begin_epoch('{0, 0, 0, 0});
      map_queue.delete();
      feed_receiver = 1'b0;
      for (int b = 0; b < 13; b++) begin
        super_block block;
        block = new(b);
        block.map = (b == 5) ? uniform_map(TYPE_ISLAND) : random_map(random, 30, 45, 5, 8);
        fill_super_block(block, random, source);
        if (b == 5)
          append_block_slipped(block, 2, 12, shift);
        else
          append_block(block);
      end
      settle_capture();
      // The search resumes from the group that failed. A late lane 2 reaches the start group of that
      // same super-block, an early one leaves the other lanes to pass over theirs for the next.
      check_special((shift > 0) ? "lane 2 gains a character inside a packet" : "lane 2 loses a character inside a packet",
                    block_start[7], block_start[(shift > 0) ? 9 : 10], 2, shift);
    end
    record_check("a lane slip of one character either way inside an island packet: the rest of that super-block delivered as the lanes give it, the next dropped, lock lost at the second; delivery resumes two super-blocks after the loss when lane 2 is late and three when it is early, data exact");
    record_check($sformatf("%0d STATUS reads", status_checks));
  endtask

  // BUFFERS
  // Both buffers filled from empty and refilled from full under cap_tready patterns.

  task automatic run_buffers();
    int video_lost;
    int packet_lost;
    int first_skip;

    watchdog_ns = 40000.0;
    reset_all();
    write_ctrl(1'b1, 1'b1);

    // Video: groups with 0 to 3 idle cycles between them
    valid_mode = VALID_GAPS;
    ready_mode = READY_LOW;
    begin_epoch('{0, 0, 0, 0});
    profile = PROFILE_VIDEO;
    producer_on = 1'b1;
    while (receiver.videos.size() < 330)
      @(posedge clk_core);
    ready_mode = READY_HIGH;
    wait_core_cycles(700);
    ready_mode = READY_LOW;
    wait_core_cycles(1600);
    ready_mode = READY_ONE_IN;
    ready_period = 5;
    wait_core_cycles(1200);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_core_cycles(600);
    ready_mode = READY_HIGH;
    quiesce();
    drain();
    end_epoch("video buffer", video_lost, packet_lost, 1'b1, 1'b1);
    first_skip = scoreboard.first_video_skip;
    check_counters("video buffer", 0, video_lost, 0);
    if (video_lost == 0)
      fail("video buffer never overflowed");
    if (first_skip < 256 || first_skip > 264)
      fail($sformatf("video buffer from empty held %0d words before the first drop, 256 expected", first_skip));
    record_check($sformatf("stream buffer filled from empty (%0d words kept), refilled from full, cap_tready low, one in five and random; %0d video words captured in order, %0d dropped and counted, none duplicated or corrupted; gaps of 0 to 3 cycles between video groups",
                           first_skip, scoreboard.videos.size(), video_lost));

    // Packets, and a stretch with PACKET_EN clear
    restart_core();
    write_ctrl(1'b1, 1'b1);
    valid_mode = VALID_FULL;
    ready_mode = READY_LOW;
    source.audio_percent = 20;
    source.single_error_percent = 5;
    source.double_error_percent = 3;
    begin_epoch('{0, 1, 2, 3});
    profile = PROFILE_ISLAND;
    producer_on = 1'b1;
    while (receiver.packets.size() < 90)
      @(posedge clk_core);
    ready_mode = READY_ONE_IN;
    ready_period = 3;
    wait_core_cycles(900);
    ready_mode = READY_HIGH;
    wait_core_cycles(500);
    ready_mode = READY_LOW;
    wait_core_cycles(500);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_core_cycles(400);
    quiesce();
    write_ctrl(1'b1, 1'b0);
    profile = PROFILE_ISLAND;
    wait_core_cycles(300);
    quiesce();
    write_ctrl(1'b1, 1'b1);
    ready_mode = READY_HIGH;
    drain();
    end_epoch("packet buffer", video_lost, packet_lost, 1'b1, 1'b1);
    first_skip = scoreboard.first_packet_skip;
    check_counters("packet buffer", 0, 0, packet_lost);
    if (packet_lost == 0)
      fail("packet buffer never overflowed");
    if (first_skip < 64 || first_skip > 68)
      fail($sformatf("packet buffer from empty held %0d packets before the first drop, 64 expected", first_skip));
    record_check($sformatf("packet buffer filled from empty (%0d packets kept), refilled from full; %0d packets captured in order, %0d dropped and counted in PACKET_DROP, PACKETS %0d with PACKET_EN clear for a stretch (those neither captured nor counted as drops)",
                           first_skip, scoreboard.packets.size(), packet_lost, receiver.packet_count));

    // Both buffers full, then drained: the drain alternates
    restart_core();
    write_ctrl(1'b1, 1'b1);
    valid_mode = VALID_63;
    ready_mode = READY_LOW;
    begin_epoch('{0, 0, 0, 0});
    profile = PROFILE_MIXED;
    producer_on = 1'b1;
    while (receiver.videos.size() < 60 || receiver.packets.size() < 40)
      @(posedge clk_core);
    quiesce();
    ready_mode = READY_HIGH;
    drain();
    check_epoch("both buffers");
    scoreboard.check_alternation("both buffers");
    check_counters("both buffers");
    record_check($sformatf("both buffers holding items (%0d video words, %0d packets) drained alternately",
                           scoreboard.videos.size(), scoreboard.packets.size()));
  endtask

  // LATENCY
  // Island packets with random lane skew, to trig_out and through their timestamps.

  task automatic run_latency();
    int skews[4][4];
    int last_lane_count[4];
    int last_lane_worst[4];
    int group_later;
    int group_later_most;
    int packets_before;

    watchdog_ns = 40000.0;
    reset_all();
    scoreboard.clear_latency();
    packets_before = total_packets;
    skews[0] = '{3, 16, 0, 9};
    skews[1] = '{0, 5, 11, 16};
    for (int e = 2; e < 4; e++)
      for (int n = 0; n < 4; n++)
        skews[e][n] = random.below(17);
    last_lane_count = '{0, 0, 0, 0};
    last_lane_worst = '{0, 0, 0, 0};
    group_later = 0;
    group_later_most = 0;

    for (int e = 0; e < 4; e++) begin
      if (e > 0)
        restart_core();
      write_ctrl(1'b1, 1'b1);
      write_pattern(0, 248'h02, 248'hFF);
      write_sequencer(0, 1, 0, 0, 0);
      write_enable(1);
      source.audio_percent = 45;
      source.audio_type = 8'h02;
      valid_mode = VALID_63;
      valid_phase = '{0, 0, 0, 0};
      ready_mode = READY_HIGH;
      begin_epoch(skews[e]);
      profile = PROFILE_WORKLOAD;
      producer_on = 1'b1;
      wait_core_cycles(2200);
      quiesce();
      drain();
      check_epoch($sformatf("skew %0d/%0d/%0d/%0d", skews[e][0], skews[e][1], skews[e][2], skews[e][3]));

      // Lane of each triggering packet's last-arriving character
      for (int k = 0; k < scoreboard.trig_edges.size() && k < receiver.triggers.size(); k++) begin
        longint latest;
        int lane;
        latest = scoreboard.packet_arrival(receiver.triggers[k], lane);
        last_lane_count[lane]++;
        if (scoreboard.trig_edges[k] - latest > last_lane_worst[lane])
          last_lane_worst[lane] = int'(scoreboard.trig_edges[k] - latest);
      end

      // Packets whose last group completed after their own last character
      foreach (receiver.packets[i]) begin
        longint later;
        int lane;
        later = scoreboard.group_arrival(receiver.packets[i].last_group) - scoreboard.packet_arrival(receiver.packets[i], lane);
        if (later > 0)
          group_later++;
        if (later > group_later_most)
          group_later_most = int'(later);
      end
    end
    source.audio_type = 8'h00;

    if (last_lane_count[1] == 0 || last_lane_count[3] == 0)
      fail("no triggering packet had its last-arriving character on lane 1 or on lane 3");
    report($sformatf("trigger latency from the last-arriving character: %0d to %0d cycles over %0d packets", scoreboard.latency_min,
                     scoreboard.latency_max, scoreboard.latency_count));
    record_check($sformatf("%0d audio packets matched, trig_out %0d to %0d cycles after the packet's last-arriving character (bound %0d); last character on lane 1 in %0d packets (worst %0d), on lane 3 in %0d (worst %0d); skews 3/16/0/9, 0/5/11/16 and two random",
                           scoreboard.latency_count, scoreboard.latency_min, scoreboard.latency_max, TRIGGER_BOUND, last_lane_count[1], last_lane_worst[1],
                           last_lane_count[3], last_lane_worst[3]));
    record_check($sformatf("timestamps of %0d packets, each TIME two cycles after the packet's own last-arriving character (three after one of the group before its last group); in %0d of them the last group completed later, by up to %0d cycles",
                           total_packets - packets_before, group_later, group_later_most));
  endtask

  // LANE1_LATENCY
  // Packets that end on lane 1, with lanes 2 and 3 holding back the padding of the last group
  // for 0 to 13 cycles. Latency and timestamp count from the packet's own last character.

  localparam int HOLD_STEPS = 14;

  task automatic run_lane1_latency();
    bit [63:0] map;
    int sweeps;
    int lag_most;
    int held_packets;
    int latency_most[HOLD_STEPS];
    int offset_most[HOLD_STEPS];
    string figures;

    watchdog_ns = 20000.0;
    reset_all();
    scoreboard.clear_latency();
    write_ctrl(1'b1, 1'b1);
    write_pattern(0, '0, '0);
    write_sequencer(0, 1, 0, 0, 0);
    write_enable(1);
    source.audio_percent = 100;
    source.audio_type = 8'h00;
    source.single_error_percent = 0;
    source.double_error_percent = 0;
    valid_mode = VALID_TRAILING;
    valid_phase = '{0, 0, 0, 0};
    ready_mode = READY_HIGH;
    begin_epoch('{0, 0, 0, 0});
    map_queue.delete();
    padding_hold.delete();

    // Five runs of five island groups, one packet each at offset 0: its last character is on lane 1
    // of the fifth group, whose lanes 2 and 3 carry the padding. The third run's padding is held.
    map = runs_map('{2, 5, 0, 1, 2, 5, 0, 1, 2, 5, 0, 1, 2, 5, 0, 1, 2, 5, 0, 3});
    sweeps = 2;
    for (int b = 0; b < 4 + sweeps * HOLD_STEPS; b++) begin
      super_block block;
      bit swept;
      swept = b >= 2 && b < 2 + sweeps * HOLD_STEPS;
      block = new(b);
      block.map = swept ? map : uniform_map(TYPE_GAP);
      fill_super_block(block, random, source);
      append_block(block);
      if (swept)
        padding_hold[block_start[b] + 18] = (b - 2) % HOLD_STEPS;
    end
    if (receiver.first_delivered != block_start[2])
      fail("bench: the model does not lock on the third super-block");

    // Lanes 2 and 3 behind lanes 0 and 1, within the interface's skew of 16
    lag_most = 0;
    while (!lanes_empty()) begin
      @(posedge clk_core);
      for (int n = 2; n < 4; n++) begin
        int lag;
        lag = (lanes.sent[0].size() - lane_base[0]) - (lanes.sent[n].size() - lane_base[n]);
        if (lag > lag_most)
          lag_most = lag;
      end
    end
    if (lag_most > 16)
      fail($sformatf("bench: lanes 2 and 3 fell %0d characters behind lanes 0 and 1", lag_most));
    drain();
    check_epoch("lanes 2 and 3 late by 0 to 13 cycles");
    if (receiver.packets.size() != 5 * sweeps * HOLD_STEPS || receiver.triggers.size() != receiver.packets.size())
      fail($sformatf("bench: %0d packets and %0d triggers in the model, %0d of each expected", receiver.packets.size(),
                     receiver.triggers.size(), 5 * sweeps * HOLD_STEPS));

    // Held packets: the hold as applied, trig_out and timestamp by k
    for (int k = 0; k < HOLD_STEPS; k++) begin
      latency_most[k] = -1000;
      offset_most[k] = -1000;
    end
    held_packets = 0;
    for (int i = 0; i < receiver.packets.size() && i < receiver.triggers.size(); i++) begin
      expected_packet item;
      longint own;
      longint padding;
      int lane;
      int k;
      item = receiver.packets[i];
      if (!padding_hold.exists(item.last_group))
        continue;
      k = padding_hold[item.last_group];
      held_packets++;
      own = scoreboard.packet_arrival(item, lane);
      padding = scoreboard.char_arrival(2, item.last_group);
      if (scoreboard.char_arrival(3, item.last_group) > padding)
        padding = scoreboard.char_arrival(3, item.last_group);
      if (lane != 1 || item.last_lane != 1)
        fail($sformatf("bench: held packet %0d has its last-arriving character on lane %0d", item.number, lane));
      else if ((k > 0 && padding - own != k) || (k == 0 && padding > own))
        fail($sformatf("bench: padding of packet %0d came %0d cycles after its last character, k = %0d", item.number,
                       padding - own, k));
      if (i < scoreboard.trig_edges.size() && scoreboard.trig_edges[i] - own > latency_most[k])
        latency_most[k] = int'(scoreboard.trig_edges[i] - own);
      if (i < scoreboard.packets.size()) begin
        int offset;
        offset = int'($signed(scoreboard.packets[i].word[0][55:24] - 32'(own + 2 - time_zero)));
        if (offset > offset_most[k])
          offset_most[k] = offset;
      end
    end
    figures = "";
    for (int k = 0; k < HOLD_STEPS; k++)
      figures = {figures, $sformatf(" k=%0d:%0d/%0d", k, latency_most[k], offset_most[k])};
    report({"by k, worst trig_out latency/timestamp offset:", figures});
    record_check($sformatf("%0d audio packets ending on lane 1 at 63%% valid on lanes 0 and 1, %0d of them with lanes 2 and 3 holding back their group's padding for k = 0 to %0d cycles (lanes 2 and 3 up to %0d characters behind): every packet captured as the model gives it, trig_out %0d to %0d cycles after the packet's own last-arriving character (bound %0d) and the timestamp TIME two cycles after it (three after one of the group before the last group)",
                           receiver.packets.size(), held_packets, HOLD_STEPS - 1, lag_most, scoreboard.latency_min, scoreboard.latency_max, TRIGGER_BOUND));
  endtask

  // SKEW_FALSE_LOCK AND SKEW_LOCK_LOSS
  // One lane 16 characters ahead of the other three, every lane valid on the same cycles. Its start
  // character of one super-block is damaged, after a core reset or at the second missing start
  // group of a lock loss. The other lanes must give up that start group, since the leading lane has
  // passed it, and all four align on the next one, so that lock comes on the third whole start
  // group and every item after it holds characters of one sent group.

  int false_lock_rates[6] = '{50, 59, 63, 69, 75, 100};
  int false_lock_streams;
  int false_lock_wrong_streams;
  int false_lock_videos;
  int false_lock_packets;
  int false_lock_wrong_items;

  // Video and island runs, with no start character in the map or the payload
  function automatic super_block clean_block(int number);
    super_block block;
    bit has_start;
    block = new(number);
    do begin
      block.map = workload_map(random);
      fill_super_block(block, random, source);
      has_start = 1'b0;
      for (int p = 1; p < SUPER_BLOCK_GROUPS; p++) begin
        bit [63:0] group;
        group = block.group(p);
        for (int n = 0; n < 4; n++)
          if (group[16 * n +: 16] == START_CHAR)
            has_start = 1'b1;
      end
    end while (has_start);
    return block;
  endfunction

  task automatic wait_lanes_sent(longint group);
    for (int n = 0; n < 4; n++)
      while (lanes.sent[n].size() <= lane_base[n] + group)
        @(posedge clk_core);
  endtask

  // Delivery with the lanes aligned as sent, locked from the super-block that starts at group first
  function automatic frl_receiver delivery_from(longint first);
    frl_receiver model;
    bit present;
    model = new(patterns);
    model.video_enable = mirror_video_enable;
    model.packet_enable = mirror_packet_enable;
    model.force_lock_next();
    for (longint j = first; j < tx_count; j++)
      model.feed(scoreboard.view_group(lane_base, j, present), j);
    return model;
  endfunction

  // First sent group that carried this character on this lane, or -1
  function automatic longint sent_group_of(int lane, bit [15:0] value);
    for (longint j = 0; j < tx_count; j++) begin
      bit present;
      bit [15:0] sent;
      sent = lanes.character(lane, lane_base[lane] + int'(j), present);
      if (present && sent == value)
        return j;
    end
    return -1;
  endfunction

  // Captured items that no delivery of the sent groups holds, the first of them described
  function automatic int foreign_items(frl_receiver models[$], output string first);
    int count;
    count = 0;
    first = "";
    foreach (scoreboard.videos[i]) begin
      bit [127:0] word;
      bit found;
      word = {scoreboard.videos[i].word[1], scoreboard.videos[i].word[0]};
      found = 1'b0;
      foreach (models[m])
        foreach (models[m].videos[k])
          if (models[m].videos[k].word == word)
            found = 1'b1;
      if (!found) begin
        if (first == "")
          first = $sformatf("video word %0d, its first group with lanes 0 to 3 from sent groups %0d/%0d/%0d/%0d",
                            i, sent_group_of(0, word[15:0]), sent_group_of(1, word[31:16]),
                            sent_group_of(2, word[47:32]), sent_group_of(3, word[63:48]));
        count++;
      end
    end
    foreach (scoreboard.packets[i]) begin
      bit found;
      found = 1'b0;
      foreach (models[m])
        foreach (models[m].packets[k])
          if (models[m].packets[k].captured && capture_checker::packet_equal(models[m].packets[k], scoreboard.packets[i]))
            found = 1'b1;
      if (!found) begin
        if (first == "")
          first = $sformatf("packet %0d", i);
        count++;
      end
    end
    return count;
  endfunction

  // One stream. Case 1 (after_loss 0): five filler groups and eleven super-blocks, the first with
  // the leading lane's start character wrong. Case 2: six clean super-blocks (locked on the third),
  // one with all four start characters wrong, one with the leading lane's wrong, ten clean.
  task automatic false_lock_stream(bit after_loss, int lead, int rate);
    int skew[4];
    int blocks;
    int damaged;
    int lock_block;
    int wrong;
    int matched_from;
    int captured;
    bit [31:0] status_locked;
    bit [31:0] status_end;
    bit promised;
    string first_wrong;
    string where;
    frl_receiver models[$];

    promised = rate <= 75;
    where = $sformatf("lane %0d leading by 16, %0d%% valid", lead, rate);
    restart_core();
    write_ctrl(1'b1, 1'b1);
    valid_mode = (rate >= 100) ? VALID_FULL : VALID_RATE;
    valid_percent = rate;
    valid_phase = '{0, 0, 0, 0};
    ready_mode = READY_HIGH;
    for (int n = 0; n < 4; n++)
      skew[n] = (n == lead) ? 0 : 16;
    begin_epoch(skew);
    map_queue.delete();
    blocks = after_loss ? 18 : 11;
    damaged = after_loss ? 7 : 0;
    lock_block = damaged + 3;
    if (!after_loss)
      for (int g = 0; g < 5; g++)
        push_group(random.group());
    for (int b = 0; b < blocks; b++) begin
      super_block block;
      block = clean_block(b);
      if (after_loss && b == damaged - 1)
        block.start_group = random.group();
      if (b == damaged)
        block.start_group[16 * lead +: 16] = random.character();
      append_block(block);
    end
    if (receiver.first_delivered != block_start[after_loss ? 2 : lock_block]
        || receiver.delivered_blocks != blocks - lock_block + (after_loss ? 4 : 0)
        || receiver.lock_loss != (after_loss ? 1 : 0))
      fail($sformatf("bench: %s: the model delivers %0d super-blocks from group %0d with %0d lock losses",
                     where, receiver.delivered_blocks, receiver.first_delivered, receiver.lock_loss));

    // STATUS one super-block after the lock and at the end
    wait_lanes_sent(block_start[lock_block + 1] + 8);
    wait_core_cycles(30);
    apb_read(ADDR_STATUS, status_locked);
    settle_capture();
    apb_read(ADDR_STATUS, status_end);

    // Items against every delivery that the sent groups allow
    models.delete();
    models.push_back(receiver);
    for (int b = damaged + 1; b < blocks; b++)
      models.push_back(delivery_from(block_start[b]));
    wrong = foreign_items(models, first_wrong);
    matched_from = -1;
    if (scoreboard.silent_match(receiver))
      matched_from = lock_block;
    else if (!after_loss)
      for (int b = 1; b < models.size(); b++)
        if (matched_from < 0 && scoreboard.silent_match(models[b]))
          matched_from = damaged + b;
    captured = scoreboard.videos.size() + scoreboard.packets.size();
    false_lock_streams++;
    false_lock_videos += scoreboard.videos.size();
    false_lock_packets += scoreboard.packets.size();
    false_lock_wrong_items += wrong;
    if (wrong > 0)
      false_lock_wrong_streams++;
    report($sformatf("%s: %0d video words and %0d packets captured (the model gives %0d and %0d), %0d of them wrong; %s (super-block %0d expected); STATUS %0d after the lock, %0d at the end",
                     where, scoreboard.videos.size(), scoreboard.packets.size(), receiver.videos.size(),
                     receiver.packets.size(), wrong,
                     (matched_from < 0) ? "no whole delivery" : $sformatf("delivery from super-block %0d", matched_from),
                     lock_block, status_locked, status_end));
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d captured items hold characters of different sent groups, the first %s",
                     where, wrong, captured, first_wrong));
    else if (promised && (status_locked != 1 || status_end != 1)) begin
      bit [31:0] overflow;
      take_snapshot();
      apb_read(ADDR_COUNTERS + 12'(4 * C_LANE_OVERFLOW), overflow);
      fail($sformatf("%s: STATUS reads 0x%08x one super-block after the lock and 0x%08x at the end, expected 1; %0d of %0d items captured, LANE_OVERFLOW %0d",
                     where, status_locked, status_end, captured, receiver.videos.size() + scoreboard.expected_packet_count(),
                     overflow));
    end
    else if (promised) begin
      check_epoch(where);
      check_counters(where);
    end
    else if (captured > 0 && matched_from < 0)
      fail($sformatf("%s: the captured items are no whole delivery from one super-block", where));
  endtask

  task automatic false_lock_sweep(bit after_loss);
    int rates;
    false_lock_streams = 0;
    false_lock_wrong_streams = 0;
    false_lock_videos = 0;
    false_lock_packets = 0;
    false_lock_wrong_items = 0;
    source.audio_percent = 30;
    source.audio_type = 8'h00;
    source.single_error_percent = 2;
    source.double_error_percent = 1;
    rates = after_loss ? 5 : 6;
    for (int lead = 0; lead < 4; lead++)
      for (int r = 0; r < rates; r++)
        false_lock_stream(after_loss, lead, false_lock_rates[r]);
    source.audio_percent = 50;
    source.single_error_percent = 0;
    source.double_error_percent = 0;
    report($sformatf("%0d streams, %0d video words and %0d packets captured, %0d items wrong in %0d streams",
                     false_lock_streams, false_lock_videos, false_lock_packets, false_lock_wrong_items,
                     false_lock_wrong_streams));
  endtask

  task automatic run_skew_false_lock();
    watchdog_ns = 150000.0;
    reset_all();
    false_lock_sweep(1'b0);
    record_check($sformatf("start character of the first super-block wrong on the lane 16 characters ahead, each lane leading, every lane valid at 50, 59, 63, 69 and 75%%: lock on the fourth super-block, STATUS.LOCKED 1 from the fifth to the end, every item and counter as the model gives; at 100%% every captured item a whole delivery from one super-block; %0d video words and %0d packets over %0d streams, %0d wrong",
                           false_lock_videos, false_lock_packets, false_lock_streams, false_lock_wrong_items));
  endtask

  task automatic run_skew_lock_loss();
    watchdog_ns = 150000.0;
    reset_all();
    false_lock_sweep(1'b1);
    record_check($sformatf("locked with one lane 16 characters ahead, then a super-block with all four start characters wrong and one with the leading lane's wrong, each lane leading, every lane valid at 50, 59, 63, 69 and 75%%: lock lost once and taken again on the third super-block after, STATUS.LOCKED 1 from the next to the end, every item and counter as the model gives; %0d video words and %0d packets over %0d streams, %0d wrong",
                           false_lock_videos, false_lock_packets, false_lock_streams, false_lock_wrong_items));
  endtask

  // TRIGGER

  task automatic send_presets();
    profile = PROFILE_ISLAND;
    while (source.preset.size() != 0)
      @(posedge clk_core);
    quiesce();
  endtask

  task automatic run_trigger();
    bit [MAX_PATTERNS-1:0] all;
    bit [247:0] value_b;
    bit [247:0] mask_b;
    bit [247:0] value_a;
    bit [247:0] mask_a;
    int x;
    int y;
    int edges_before;
    int adjacent_pairs;
    int first_adjacent;
    int kinds[8];

    watchdog_ns = 60000.0;
    reset_all();
    write_ctrl(1'b1, 1'b1);
    all = MAX_PATTERNS'((1 << patterns) - 1);
    x = patterns - 1;
    y = patterns - 2;
    source.audio_percent = 0;
    valid_mode = VALID_63;
    ready_mode = READY_HIGH;
    begin_epoch('{0, 2, 4, 6});
    profile = PROFILE_FILLER;
    producer_on = 1'b1;

    // Patterns and masks, one sequencer stage
    for (int p = 0; p < patterns; p++) begin
      bit [247:0] value;
      bit [247:0] mask;
      value = maker.random_data();
      mask = maker.random_mask();
      if (mask[7:0] != 0)
        value[7:0] = packet_maker::audio_type(random.below(8));
      write_pattern(p, value, mask);
    end
    write_sequencer(0, all, 0, 0, 0);
    write_enable(all);
    kinds = '{0, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 12 * patterns; i++) begin
      int p;
      int kind;
      bit [247:0] data;
      bit [3:0] selected;
      int code;
      p = random.below(patterns);
      kind = i % 8;
      data = maker.aligned_to(mirror.value[p], mirror.mask[p]);
      for (int k = 0; k < 4; k++)
        selected[k] = mirror.mask[p][24 + 56 * k +: 56] != 0;
      case (kind)
        2: begin
          int bit_index;
          do
            bit_index = random.below(248);
          while (!mirror.mask[p][bit_index]);
          data[bit_index] = ~data[bit_index];
          source.preset.push_back(maker.from_data(data));
        end
        3: begin
          do
            data[7:0] = 8'(random.below(256));
          while (is_audio(data[7:0]));
          source.preset.push_back(maker.from_data(data));
        end
        4: source.preset.push_back(maker.from_data(data, 1, random.below(5)));
        5: source.preset.push_back(maker.from_data(data, 2, 0));
        6: begin
          code = 0;
          for (int k = 0; k < 4; k++)
            if (selected[k])
              code = k + 1;
          source.preset.push_back(maker.from_data(data, 2, code));
        end
        7: begin
          code = 0;
          for (int k = 0; k < 4; k++)
            if (!selected[k])
              code = k + 1;
          source.preset.push_back(maker.from_data(data, 2, code));
        end
        default: source.preset.push_back(maker.from_data(data));
      endcase
      kinds[kind]++;
    end
    send_presets();
    record_check($sformatf("%0d patterns with masks over header and subpacket bytes: matching packets, a masked bit wrong, non-audio types, single errors, double errors in the header, in a selected and in an unselected subpacket (%0d packets)",
                           patterns, 12 * patterns));

    // Sequencer of 4, 2 and 3 stages
    for (int round = 0; round < 3; round++) begin
      int last;
      last = (round == 0) ? 3 : (round == 1) ? 1 : 2;
      if (round == 0)
        write_sequencer(3, MAX_PATTERNS'(1), MAX_PATTERNS'(2), MAX_PATTERNS'(12), MAX_PATTERNS'(1 << 4));
      else if (round == 1)
        write_sequencer(1, MAX_PATTERNS'(6), MAX_PATTERNS'(1), 0, 0);
      else
        write_sequencer(2, MAX_PATTERNS'(8), MAX_PATTERNS'(17), MAX_PATTERNS'(2), 0);
      for (int i = 0; i < 60; i++) begin
        int p;
        p = random.below(5);
        if (random.chance(15))
          source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), 8'h40)));
        else
          source.preset.push_back(maker.from_data(maker.aligned_to(mirror.value[p], mirror.mask[p])));
      end
      send_presets();
      apb_check(ADDR_SEQ_STATE, 32'(mirror.stage), $sformatf("SEQ_STATE after the %0d-stage sequence", last + 1));
    end
    record_check("sequencer with 1 (above), 4, 2 and 3 stages, several patterns per stage, SEQ_STATE after each");

    // Disabled pattern rewritten under audio traffic
    write_sequencer(0, MAX_PATTERNS'(1 << x), 0, 0, 0);
    write_enable(all & ~(MAX_PATTERNS'(1) << x));
    value_a = mirror.value[x];
    mask_a = mirror.mask[x];
    value_b = maker.random_data();
    mask_b = '0;
    mask_b[7:0] = 8'hFF;
    value_b[7:0] = 8'h07;
    mask_b[72 +: 8] = 8'hFF;
    mask_b[136 +: 8] = 8'hFF;
    mask_b[200 +: 8] = 8'hFF;
    for (int i = 0; i < 48; i++) begin
      bit [247:0] data;
      bit [247:0] other;
      case (i % 4)
        0: data = maker.aligned_to(value_a, mask_a);
        1: data = maker.aligned_to(value_b, mask_b);
        default: begin
          data = maker.aligned_to(value_b, mask_b);
          other = maker.aligned_to(value_a, mask_a);
          if (i % 4 == 2)
            data[247:128] = other[247:128];
          else
            data[127:0] = other[127:0];
        end
      endcase
      source.preset.push_back(maker.from_data(data));
    end
    edges_before = scoreboard.trig_edges.size();
    profile = PROFILE_ISLAND;
    write_pattern(x, value_b, mask_b, 1'b1);
    while (source.preset.size() != 0)
      @(posedge clk_core);
    quiesce();
    if (scoreboard.trig_edges.size() != edges_before)
      fail($sformatf("%0d trigger pulses while pattern %0d was disabled and rewritten", scoreboard.trig_edges.size() - edges_before, x));
    write_enable(all);
    for (int i = 0; i < 48; i++) begin
      bit [247:0] data;
      bit [247:0] other;
      case (i % 4)
        0: data = maker.aligned_to(value_a, mask_a);
        1: data = maker.aligned_to(value_b, mask_b);
        default: begin
          data = maker.aligned_to(value_b, mask_b);
          other = maker.aligned_to(value_a, mask_a);
          if (i % 4 == 2)
            data[247:128] = other[247:128];
          else
            data[127:0] = other[127:0];
        end
      endcase
      source.preset.push_back(maker.from_data(data));
    end
    send_presets();

    // Writes to an enabled pattern are refused
    apb_write(ADDR_VALUE + 12'(64 * x), ~value_b[31:0], 1'b1);
    apb_check(ADDR_VALUE + 12'(64 * x), value_b[31:0], "value of an enabled pattern after a refused write");
    apb_write(ADDR_MASK + 12'(64 * x + 8), 32'hFFFF_FFFF, 1'b1);
    apb_check(ADDR_MASK + 12'(64 * x + 8), mask_b[64 +: 32], "mask of an enabled pattern after a refused write");
    for (int i = 0; i < 12; i++)
      source.preset.push_back(maker.from_data(maker.aligned_to(value_b, mask_b)));
    send_presets();
    record_check($sformatf("pattern %0d rewritten while disabled under old, new and half-old half-new audio packets: no trigger before the enable, then triggers only on the new value; writes to the enabled pattern end with PSLVERR and change nothing", x));

    // Every packet type against a mask of zero; uncorrectable codes
    write_enable(0);
    write_pattern(x, '0, '0);
    write_enable(MAX_PATTERNS'(1) << x);
    for (int t = 0; t < 256; t++)
      source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), 8'(t))));
    for (int i = 0; i < 16; i++) begin
      source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), packet_maker::audio_type(i)), 2, 0));
      source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), packet_maker::audio_type(i)), 2, 1 + random.below(4)));
      source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), packet_maker::audio_type(i)), 1, 0));
    end
    send_presets();

    write_enable(0);
    value_a = maker.random_data();
    mask_a = '0;
    mask_a[8 * 12 +: 8] = 8'hFF;
    write_pattern(y, value_a, mask_a);
    write_sequencer(0, MAX_PATTERNS'(1) << y, 0, 0, 0);
    write_enable(MAX_PATTERNS'(1) << y);
    for (int i = 0; i < 40; i++)
      source.preset.push_back(maker.from_data(maker.aligned_to(value_a, mask_a), (i % 5 == 0) ? 0 : (i % 5 == 4) ? 1 : 2,
                                               (i % 5 == 1) ? 2 : (i % 5 == 2) ? 3 : (i % 5 == 3) ? 0 : 1));
    send_presets();
    record_check("all 256 packet types against a zero mask: only the eight audio types trigger; an uncorrectable header never matches; an uncorrectable subpacket blocks only a pattern whose mask selects it");

    // Matching packets in adjacent clk_div4 cycles
    valid_mode = VALID_FULL;
    write_sequencer(0, MAX_PATTERNS'(1) << x, 0, 0, 0);
    write_enable(MAX_PATTERNS'(1) << x);
    first_adjacent = receiver.triggers.size();
    source.audio_percent = 100;
    for (int b = 0; b < 6; b++)
      map_queue.push_back(runs_map('{2, 9, 0, 1, 2, 9, 0, 1, 2, 9, 0, 3}));
    profile = PROFILE_FILLER;
    while (map_queue.size() != 0)
      @(posedge clk_core);
    quiesce();
    source.audio_percent = 0;
    valid_mode = VALID_63;
    drain();
    check_epoch("trigger");
    check_counters("trigger");
    adjacent_pairs = 0;
    for (int k = first_adjacent; k + 1 < receiver.triggers.size() && k + 1 < scoreboard.trig_edges.size(); k++) begin
      longint apart;
      apart = scoreboard.group_arrival(receiver.triggers[k + 1].last_group) - scoreboard.group_arrival(receiver.triggers[k].last_group);
      if (apart == 4) begin
        adjacent_pairs++;
        if (scoreboard.trig_edges[k + 1] - scoreboard.trig_edges[k] != 4)
          fail($sformatf("packets 4 cycles apart gave pulses %0d cycles apart", scoreboard.trig_edges[k + 1] - scoreboard.trig_edges[k]));
      end
    end
    if (adjacent_pairs < 10)
      fail($sformatf("only %0d pairs of matching packets in adjacent clk_div4 cycles", adjacent_pairs));
    record_check($sformatf("%0d pairs of matching packets in adjacent clk_div4 cycles give one-cycle pulses exactly 4 cycles apart", adjacent_pairs));
    record_check($sformatf("%0d trigger pulses in all, each one cycle wide and one cycle after a change of trig_phase[1], count and order as the model, within %0d cycles of the packet's last character; TRIGGERS counter",
                           scoreboard.trig_edges.size(), TRIGGER_BOUND));
  endtask

  // APB

  task automatic run_apb();
    bit [31:0] data;
    bit [11:0] unmapped[$];
    int unsigned first[COUNTERS];
    int unsigned second[COUNTERS];
    int register_checks;

    watchdog_ns = 120000.0;
    reset_all();
    register_checks = 0;

    // Reset values
    apb_check(ADDR_ID, ID_VALUE, "ID");
    apb_check(ADDR_PARAMS, 32'(patterns), "PARAMS");
    apb_check(ADDR_CTRL, 0, "CTRL");
    apb_check(ADDR_STATUS, 0, "STATUS");
    apb_check(ADDR_SNAPSHOT, 0, "SNAPSHOT");
    for (int i = 0; i < COUNTERS; i++)
      apb_check(ADDR_COUNTERS + 12'(4 * i), 0, counter_names[i]);
    apb_check(ADDR_TRIG_ENABLE, 0, "TRIG_ENABLE");
    apb_check(ADDR_SEQ_CTRL, 0, "SEQ_CTRL");
    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE");
    for (int s = 0; s < 4; s++)
      apb_check(ADDR_SEQ_STAGE + 12'(4 * s), 0, "SEQ_STAGE");
    for (int p = 0; p < patterns; p++)
      for (int w = 0; w < 8; w++) begin
        apb_check(ADDR_VALUE + 12'(64 * p + 4 * w), 0, "VALUE");
        apb_check(ADDR_MASK + 12'(64 * p + 4 * w), 0, "MASK");
        register_checks += 2;
      end
    register_checks += 14 + COUNTERS;

    // Byte address bits 1:0 ignored
    for (int b = 1; b < 4; b++)
      apb_check(ADDR_ID + 12'(b), ID_VALUE, "ID at a byte address");
    apb_write(ADDR_CTRL + 12'd3, 32'h0000_0002);
    apb_check(ADDR_CTRL, 32'h0000_0002, "CTRL written at a byte address");

    // Writable registers and their unused bits
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_check(ADDR_CTRL, 32'h0000_0003, "CTRL");
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_TRIG_ENABLE, 32'hFFFF_FFFF);
    apb_check(ADDR_TRIG_ENABLE, 32'((1 << patterns) - 1), "TRIG_ENABLE");
    apb_write(ADDR_TRIG_ENABLE, 32'h0);
    apb_write(ADDR_SEQ_CTRL, 32'hFFFF_FFFF);
    apb_check(ADDR_SEQ_CTRL, 32'h13, "SEQ_CTRL");
    apb_write(ADDR_SEQ_CTRL, 32'h0);
    for (int s = 0; s < 4; s++) begin
      bit [31:0] value;
      value = 32'(random.next64());
      apb_write(ADDR_SEQ_STAGE + 12'(4 * s), value);
      apb_check(ADDR_SEQ_STAGE + 12'(4 * s), value & 32'((1 << patterns) - 1), "SEQ_STAGE");
      apb_write(ADDR_SEQ_STAGE + 12'(4 * s), 32'h0);
    end
    register_checks += 8;

    // Every value and mask word of every pattern: all written, then all read back, once with random
    // data in ascending order and once with its complement in descending order, so that every bit
    // is seen at 0 and at 1 and a write that reaches another word is overwritten in neither order.
    // Word 7 holds bits 23:0 alone.
    begin
      bit [31:0] words[2][16][8];
      for (int p = 0; p < patterns; p++)
        for (int w = 0; w < 8; w++) begin
          words[0][p][w] = 32'(random.next64());
          words[1][p][w] = 32'(random.next64());
        end
      for (int pass = 0; pass < 2; pass++) begin
        for (int step = 0; step < 8 * patterns; step++) begin
          int p;
          int w;
          p = (pass == 0) ? step / 8 : patterns - 1 - step / 8;
          w = (pass == 0) ? step % 8 : 7 - step % 8;
          apb_write(ADDR_VALUE + 12'(64 * p + 4 * w), (pass == 0) ? words[0][p][w] : ~words[0][p][w]);
          apb_write(ADDR_MASK + 12'(64 * p + 4 * w), (pass == 0) ? words[1][p][w] : ~words[1][p][w]);
        end
        for (int p = 0; p < patterns; p++)
          for (int w = 0; w < 8; w++) begin
            bit [31:0] value;
            bit [31:0] mask;
            value = (pass == 0) ? words[0][p][w] : ~words[0][p][w];
            mask = (pass == 0) ? words[1][p][w] : ~words[1][p][w];
            apb_check(ADDR_VALUE + 12'(64 * p + 4 * w), (w == 7) ? {8'd0, value[23:0]} : value,
                      $sformatf("pattern %0d VALUE word %0d, pass %0d", p, w, pass));
            apb_check(ADDR_MASK + 12'(64 * p + 4 * w), (w == 7) ? {8'd0, mask[23:0]} : mask,
                      $sformatf("pattern %0d MASK word %0d, pass %0d", p, w, pass));
            register_checks += 2;
          end
      end

      // Writes refused while every pattern is enabled, one value and one mask word of each
      apb_write(ADDR_TRIG_ENABLE, 32'((1 << patterns) - 1));
      for (int p = 0; p < patterns; p++) begin
        int w;
        w = p % 7;
        apb_write(ADDR_VALUE + 12'(64 * p + 4 * w), words[0][p][w], 1'b1);
        apb_write(ADDR_MASK + 12'(64 * p + 4 * (6 - w)), words[1][p][6 - w], 1'b1);
        apb_check(ADDR_VALUE + 12'(64 * p + 4 * w), ~words[0][p][w],
                  $sformatf("pattern %0d VALUE word %0d after a refused write", p, w));
        apb_check(ADDR_MASK + 12'(64 * p + 4 * (6 - w)), ~words[1][p][6 - w],
                  $sformatf("pattern %0d MASK word %0d after a refused write", p, 6 - w));
      end
      apb_write(ADDR_TRIG_ENABLE, 32'h0);

      for (int p = 0; p < patterns; p++)
        for (int w = 0; w < 8; w++) begin
          apb_write(ADDR_VALUE + 12'(64 * p + 4 * w), 32'h0);
          apb_write(ADDR_MASK + 12'(64 * p + 4 * w), 32'h0);
        end
    end

    // Read-only registers
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_PARAMS, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_SEQ_STATE, 32'hFFFF_FFFF, 1'b1);
    for (int i = 0; i < COUNTERS; i++)
      apb_write(ADDR_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
    apb_check(ADDR_ID, ID_VALUE, "ID after a write");
    apb_check(ADDR_PARAMS, 32'(patterns), "PARAMS after a write");
    apb_check(ADDR_STATUS, 0, "STATUS after a write");
    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after a write");
    for (int i = 0; i < COUNTERS; i++)
      apb_check(ADDR_COUNTERS + 12'(4 * i), 0, {counter_names[i], " after a write"});

    // Unmapped addresses and pattern indices of TRIG_PATTERNS or more
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h050, 12'h07C, 12'h08C, 12'h0A0, 12'h0FC, 12'h100,
                 12'h1F0, 12'h200, 12'h3FC, 12'h7FC, 12'h800, 12'hA04, 12'hFFC};
    unmapped.push_back(ADDR_VALUE + 12'(64 * patterns));
    unmapped.push_back(ADDR_MASK + 12'(64 * patterns + 28));
    unmapped.push_back(ADDR_VALUE + 12'(64 * patterns + 60));
    // Each failed read follows a read of nonzero data.
    foreach (unmapped[i]) begin
      apb_check(ADDR_ID, ID_VALUE, "ID before an unmapped read");
      apb_check(unmapped[i], 0, $sformatf("unmapped 0x%03x", unmapped[i]), 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_check(ADDR_CTRL, 0, "CTRL after unmapped writes");
    apb_check(ADDR_TRIG_ENABLE, 0, "TRIG_ENABLE after unmapped writes");
    for (int w = 0; w < 8; w++) begin
      apb_check(ADDR_VALUE + 12'(4 * w), 0, "pattern 0 VALUE after unmapped writes");
      apb_check(ADDR_MASK + 12'(4 * w), 0, "pattern 0 MASK after unmapped writes");
    end
    record_check($sformatf("reset values of every register, read-back of every writable register and its unused bits (word 7 bits 31:24), every value and mask word of every pattern with random data and its complement (%0d reads), a refused write to a value and a mask word of every enabled pattern changes nothing, byte addresses, read-only writes and %0d unmapped addresses with PSLVERR, read 0 and no effect, pattern index %0d and above",
                           register_checks, unmapped.size(), patterns));

    // Failed reads in a core reset and after it, until the bridge has seen the release
    apb_check(ADDR_ID, ID_VALUE, "ID before a core reset");
    core_reset_model();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    apb_check(ADDR_ID, 0, "ID read during core reset", 1'b1);
    wait_core_cycles(4);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    wait_core_ready();
    record_check($sformatf("failed reads right after a read of nonzero data return 0: %0d unmapped addresses, a read in a core reset, %0d reads after it before the bridge has seen the release",
                           unmapped.size(), reset_reads_refused));

    // Counters: snapshot, snapshot without clear, clear with snapshot, clear alone
    write_ctrl(1'b1, 1'b1);
    write_sequencer(0, 1, 0, 0, 0);
    write_enable(1);
    source.audio_percent = 30;
    source.single_error_percent = 10;
    source.double_error_percent = 5;
    valid_mode = VALID_63;
    ready_mode = READY_HIGH;
    begin_epoch('{0, 1, 2, 3});
    profile = PROFILE_MIXED;
    producer_on = 1'b1;
    wait_core_cycles(800);
    apb_check(ADDR_STATUS, 1, "STATUS while locked");
    corrupt_starts = 2;
    wait_core_cycles(800);
    quiesce();
    drain();
    check_counters("first snapshot");
    first = counters_seen;
    if (first[C_LOCK_LOSS] == 0 || first[C_RESERVED_GROUPS] == 0 || first[C_ISLAND_TRUNC] == 0 || first[C_TRIGGERS] == 0 ||
        first[C_CORRECTED] == 0 || first[C_UNCORRECTABLE] == 0)
      fail("first snapshot: some counter saw no event");

    profile = PROFILE_MIXED;
    wait_core_cycles(700);
    quiesce();
    drain();
    read_counters(second);
    for (int i = 0; i < COUNTERS; i++)
      if (second[i] != first[i])
        fail($sformatf("%s reads %0d without a new snapshot, the last snapshot was %0d", counter_names[i], second[i], first[i]));
    check_counters("second snapshot");
    take_snapshot(1'b1);
    read_counters(second);
    for (int i = 0; i < COUNTERS; i++)
      if (second[i] != counters_seen[i])
        fail($sformatf("%s reads %0d after TAKE with CLEAR, %0d expected", counter_names[i], second[i], counters_seen[i]));
    receiver.clear_counters();
    check_counters("after clear");

    profile = PROFILE_MIXED;
    wait_core_cycles(600);
    quiesce();
    drain();
    check_counters("third snapshot");
    apb_write(ADDR_SNAPSHOT, 32'h2);
    read_counters(second);
    for (int i = 0; i < COUNTERS; i++)
      if (second[i] != counters_seen[i])
        fail($sformatf("%s reads %0d after CLEAR alone, the snapshot %0d must stay", counter_names[i], second[i], counters_seen[i]));
    receiver.clear_counters();
    check_counters("after CLEAR alone");

    // Clear under traffic: no event lost or counted twice
    profile = PROFILE_MIXED;
    wait_core_cycles(500);
    take_snapshot(1'b1);
    read_counters(first);
    wait_core_cycles(300);
    quiesce();
    drain();
    take_snapshot();
    read_counters(second);
    begin
      bit [10:0][31:0] expected;
      expected = receiver.counter_values(0, 0, 0);
      for (int i = 0; i < COUNTERS; i++)
        if (first[i] + second[i] != expected[i])
          fail($sformatf("%s: %0d before and %0d after a clear under traffic, the model counts %0d", counter_names[i],
                         first[i], second[i], expected[i]));
    end
    apb_check(ADDR_SNAPSHOT, 0, "SNAPSHOT");
    check_epoch("counters");
    record_check("every counter against the model after TAKE; snapshot kept without TAKE; TAKE with CLEAR; CLEAR alone keeps the snapshot; TAKE with CLEAR under traffic loses and repeats no event; STATUS.LOCKED");

    // Characters at full lane FIFOs: lanes 0 to 2 wait on start characters, lane 3 sends nothing
    // The silent lane is never passed over, so lanes 0 to 2 wait on their first start character
    // until each FIFO holds 32. The 33rd character meets a full FIFO and is dropped. From the cycle
    // of that drop the lane no longer waits on a start character, so its head leaves at the edge
    // of the drop and at every edge after it. With one character a cycle the fill then stays at 31
    // and no further character is dropped, one per lane. The lanes then drain while they hunt.
    restart_core();
    begin_epoch('{0, 0, 0, 0});
    map_queue.delete();
    valid_mode = VALID_FULL;
    lane_hold[3] = 1'b1;
    for (int n = 0; n < 3; n++)
      for (int c = 0; c < 40; c++)
        push_lane_char(n, START_CHAR);
    wait_core_cycles(80);
    check_counters("lane overflow", 3 * 1);
    apb_check(ADDR_STATUS, 0, "STATUS while hunting");
    record_check("LANE_OVERFLOW: 40 start characters on each of three lanes while the fourth is silent, one dropped per lane at the 32-entry FIFO, after which the lane hunts on; STATUS.LOCKED 0");

    // Lock after the overflow
    // Lanes 0 to 2 emptied while hunting, so they wait on start characters again, and lane 3
    // now sends. The first start group sent is aligned, and the lock comes on the third.
    write_ctrl(1'b1, 1'b1);
    begin_epoch('{0, 0, 0, 0});
    valid_mode = VALID_63;
    valid_phase = '{0, 0, 0, 0};
    for (int b = 0; b < 5; b++)
      append_block(clean_block(b));
    lane_hold[3] = 1'b0;
    settle_capture();
    apb_check(ADDR_STATUS, 1, "STATUS after lane 3 resumes");
    check_epoch("lock after lane overflow");
    check_counters("lock after lane overflow", 3 * 1);
    record_check($sformatf("after that overflow, five clean super-blocks on all four lanes with zero skew at 63%% valid: STATUS.LOCKED 1, %0d video words and %0d packets as the model gives from the third super-block, every counter as the model gives",
                           scoreboard.videos.size(), scoreboard.packets.size()));
  endtask

  // RESET_CORE

  task automatic configure_trigger_on_type(bit [7:0] kind);
    write_ctrl(1'b1, 1'b1);
    write_pattern(0, 248'(kind), 248'hFF);
    write_sequencer(0, 1, 0, 0, 0);
    write_enable(1);
  endtask

  task automatic run_reset_core();
    int video_lost;
    int packet_lost;
    bit [31:0] data;
    bit error;
    bit completed;
    bit first_ok;
    int nominal;
    int strict_errors;
    int late_ok;
    int late_errors;
    int short_errors;
    int short_ok;
    realtime start_time;

    watchdog_ns = 80000.0;
    reset_all();
    configure_trigger_on_type(8'h02);
    source.audio_percent = 40;
    valid_mode = VALID_63;
    ready_mode = READY_HIGH;
    begin_epoch('{0, 3, 6, 9});
    profile = PROFILE_WORKLOAD;
    producer_on = 1'b1;
    wait_core_cycles(1500);

    // Core reset in mid-traffic with beat 3 of a packet waiting on a low cap_tready
    stopped_at_beat3 = 1'b0;
    stop_at_packet_beat3 = 1'b1;
    for (int i = 0; i < 4000 && !stopped_at_beat3; i++)
      @(posedge clk_core);
    wait_core_cycles(3);
    if (!stopped_at_beat3 || !cap_tvalid || !cap_tid)
      fail("no packet beat waiting on a low cap_tready before the core reset");
    producer_on = 1'b0;
    end_epoch("before the core reset", video_lost, packet_lost, 1'b0, 1'b1);
    core_reset_model();
    @(posedge clk_core);
    #(period_ns * 0.37);
    rst_core_n = 1'b0;

    // APB while the core reset is held
    apb_write(ADDR_CTRL, 32'h3, 1'b1);
    apb_check(ADDR_CTRL, 0, "CTRL read during core reset", 1'b1);
    apb_check(ADDR_ID, 0, "ID read during core reset", 1'b1);

    // Release with characters in the first cycle after it and an APB access at the first pclk edge
    @(posedge clk_core);
    #(period_ns * 0.2);
    begin_epoch('{0, 3, 6, 9});
    append_block(make_block());
    profile = PROFILE_FILLER;
    producer_on = 1'b1;
    @(posedge clk_core);
    #(period_ns * 0.55);
    rst_core_n = 1'b1;
    apb_access(1'b1, ADDR_VALUE + 12'd64, 32'h1234_5678, data, error, completed, 1'b1);
    first_ok = completed && !error;
    wait_core_ready();
    apb_check(ADDR_CTRL, 0, "CTRL after a write during core reset");
    apb_check(ADDR_VALUE + 12'd64, first_ok ? 32'h1234_5678 : 32'h0, "value written in the first pclk cycle after the core reset");
    if (first_ok)
      mirror.value[1][31:0] = 32'h1234_5678;
    configure_trigger_on_type(8'h02);
    ready_mode = READY_HIGH;
    profile = PROFILE_WORKLOAD;
    wait_core_cycles(1500);
    quiesce();
    drain();
    check_epoch("after the core reset");
    record_check($sformatf("core reset in mid-traffic with beat 3 of a packet waiting on a low cap_tready: cap_tvalid low from the first edge, no item from before the reset after it, the first beat after it beat 0 of a new item; APB write and reads during the reset end with PSLVERR, read 0, no effect; characters from the first cycle and an APB write at the first pclk edge after release (%s)",
                           first_ok ? "served" : "PSLVERR, no effect"));

    // Nominal access time, in pclk cycles from the setup edge
    producer_on = 1'b0;
    while (!lanes_empty())
      @(posedge clk_core);
    wait_core_cycles(100);
    @(posedge pclk);
    #1.0;
    start_time = $realtime;
    apb_access(1'b0, ADDR_ID, 0, data, error, completed, 1'b1);
    nominal = int'(($realtime - start_time) / 10.0);

    // Core reset asserted during a write: PSLVERR whenever the reset asserts at least 40 ns before
    // the access would otherwise complete.
    strict_errors = 0;
    late_ok = 0;
    late_errors = 0;
    for (int trial = 0; trial < 47; trial++) begin
      realtime assert_time;
      realtime done_time;
      real delay;
      delay = 1.0 + 1.0 * trial + 0.13 * (trial % 7);
      @(posedge pclk);
      #1.0;
      start_time = $realtime;
      fork
        begin
          apb_access(1'b1, ADDR_VALUE + 12'd132, 32'hA5A5_0000 | 32'(trial), data, error, completed, 1'b1);
          done_time = $realtime;
        end
        begin
          #(delay);
          rst_core_n = 1'b0;
          assert_time = $realtime;
        end
      join
      core_reset_model();
      wait_core_cycles(12);
      #(period_ns * 0.4);
      rst_core_n = 1'b1;
      if (!completed)
        fail("access across a core reset did not complete");
      else if (assert_time < done_time) begin
        if (!error && assert_time <= done_time - 40.0)
          fail($sformatf("write ended without PSLVERR at its PREADY edge %0.1f ns after rst_core_n asserted (%0.1f ns into the access)",
                         done_time - assert_time, delay));
        if (error)
          strict_errors++;
        else
          late_ok++;
      end
      wait_core_ready();
      apb_check(ADDR_VALUE + 12'd132, 0, "value written across a core reset");
    end
    record_check($sformatf("core reset asserted 1 to 47 ns into a write (nominal %0d pclk cycles), 47 times: %0d ended with PSLVERR, %0d served with the reset less than 40 ns before PREADY, the value never present after the reset",
                           nominal, strict_errors, late_ok));

    // Reset of one or two clk_core cycles during a pattern-enable write
    short_errors = 0;
    short_ok = 0;
    for (int trial = 0; trial < 24; trial++) begin
      real delay;
      int length;
      delay = 1.5 + 2.05 * trial;
      length = 1 + trial % 2;
      @(posedge pclk);
      #1.0;
      fork
        apb_access(1'b1, ADDR_TRIG_ENABLE, 32'h1, data, error, completed, 1'b1);
        begin
          #(delay);
          rst_core_n = 1'b0;
          #(period_ns * length);
          rst_core_n = 1'b1;
        end
      join
      core_reset_model();
      if (!completed)
        fail("pattern-enable write across a short core reset did not complete");
      else if (error)
        short_errors++;
      else
        short_ok++;
      wait_core_ready();
      apb_check(ADDR_TRIG_ENABLE, 0, $sformatf("TRIG_ENABLE after a %0d-cycle core reset %0.1f ns into its write", length, delay));
    end
    record_check($sformatf("core reset of one or two clk_core cycles 1.5 to 49 ns into a TRIG_ENABLE write, 24 times: %0d PSLVERR, %0d served before the reset, TRIG_ENABLE 0 after every one",
                           short_errors, short_ok));
  endtask

  // RESET_APB

  // Rising pclk edges after a time, up to now; the edges fall at 3.3 ns + 10 ns k.
  function automatic int pclk_edges_since(realtime start_time);
    return int'($floor(($realtime - 3.3 + 0.001) / 10.0) - $floor((start_time - 3.3 + 0.001) / 10.0));
  endfunction

  task automatic run_reset_apb();
    bit [31:0] data;
    bit error;
    bit completed;
    realtime start_time;
    int nominal[2];
    int late[2];
    int video_lost;
    int packet_lost;

    watchdog_ns = 60000.0;
    reset_all();
    configure_trigger_on_type(8'h02);
    source.audio_percent = 40;
    valid_mode = VALID_63;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    begin_epoch('{2, 0, 5, 1});
    profile = PROFILE_WORKLOAD;
    producer_on = 1'b1;
    wait_core_cycles(1200);

    // APB reset alone in mid-traffic
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #4.0;
    presetn = 1'b1;
    apb_accesses = 0;
    wait_core_cycles(1500);
    quiesce();
    record_check("APB reset in mid-traffic: capture and triggers undisturbed (checked with the epoch below)");

    // APB reset between request and acknowledge, after an odd and after an even number of accesses
    write_sequencer(3, 1, 1, 1, 1);
    for (int variant = 0; variant < 2; variant++) begin
      bit odd;
      odd = (variant == 0);
      while ((apb_accesses + 1) % 2 != (odd ? 1 : 0))
        apb_check(ADDR_ID, ID_VALUE, "ID");
      take_snapshot(1'b1);
      receiver.clear_counters();
      source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), 8'h02)));
      if (odd)
        source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), 8'h02)));
      for (int i = 0; i < 6; i++)
        source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), 8'h40)));
      send_presets();
      fork
        begin
          if (odd)
            apb_access(1'b0, ADDR_PARAMS, 0, data, error, completed);
          else
            apb_access(1'b1, ADDR_VALUE + 12'd64, 32'hCAFE_0001, data, error, completed);
        end
        begin
          repeat (2) @(posedge pclk);
          #2.5;
          presetn = 1'b0;
          apb_abort = 1'b1;
        end
      join
      repeat (2) @(posedge pclk);
      #3.0;
      presetn = 1'b1;
      apb_abort = 1'b0;
      apb_accesses = 0;
      repeat (4) @(posedge pclk);
      apb_check(ADDR_SEQ_STATE, 32'(mirror.stage), "SEQ_STATE after an APB reset during an access");
      if (!odd) begin
        apb_read(ADDR_VALUE + 12'd64, data);
        if (data != 0 && data != 32'hCAFE_0001)
          fail($sformatf("write cut by an APB reset left 0x%08x", data));
        mirror.value[1][31:0] = data;
      end
      check_counters(odd ? "after an APB reset, odd count" : "after an APB reset, even count");
    end
    record_check("APB reset between request and acknowledge after an odd and an even number of accesses: no repeated or spurious access (sequencer stage and counters since a TAKE with CLEAR kept), the cut write done once or not at all");

    // Nominal access time, with the setup phase 6 ns after a pclk edge as below
    nominal = '{1000, 1000};
    for (int trial = 0; trial < 16; trial++) begin
      int variant;
      variant = trial % 2;
      @(posedge pclk);
      #6.0;
      start_time = $realtime;
      if (variant == 0)
        apb_access(1'b1, ADDR_VALUE + 12'd128, 32'hBEEF_0002, data, error, completed, 1'b1);
      else
        apb_access(1'b0, ADDR_ID, 0, data, error, completed, 1'b1);
      if (!completed || error)
        fail("access before the presetn test not served");
      nominal[variant] = pclk_edges_since(start_time) > nominal[variant] ? nominal[variant] : pclk_edges_since(start_time);
    end
    mirror.value[2][31:0] = 32'hBEEF_0002;

    // Accesses in the first pclk cycle after presetn, served at most two cycles late
    for (int variant = 0; variant < 2; variant++) begin
      @(posedge pclk);
      #2.0;
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      #6.0;
      presetn = 1'b1;
      apb_accesses = 0;
      start_time = $realtime;
      if (variant == 0) begin
        apb_access(1'b1, ADDR_VALUE + 12'd128, 32'hBEEF_0003, data, error, completed, 1'b1);
        late[variant] = pclk_edges_since(start_time) - nominal[variant];
        if (!completed || error)
          fail("write in the first pclk cycle after presetn not served");
        mirror.value[2][31:0] = 32'hBEEF_0003;
        apb_check(ADDR_VALUE + 12'd128, 32'hBEEF_0003, "value written in the first pclk cycle after presetn");
      end
      else begin
        apb_access(1'b0, ADDR_ID, 0, data, error, completed, 1'b1);
        late[variant] = pclk_edges_since(start_time) - nominal[variant];
        if (!completed || error || data != ID_VALUE)
          fail($sformatf("read in the first pclk cycle after presetn: PSLVERR %0d, 0x%08x", error, data));
      end
      if (late[variant] > 2)
        fail($sformatf("%s in the first pclk cycle after presetn served %0d cycles later than at best otherwise, the interface allows 2",
                       (variant == 0) ? "write" : "read", late[variant]));
    end
    record_check($sformatf("a write and a read in the first pclk cycle after presetn served normally, %0d and %0d cycles later than the fastest of 8 of each otherwise (%0d and %0d cycles)",
                           late[0], late[1], nominal[0], nominal[1]));

    profile = PROFILE_WORKLOAD;
    wait_core_cycles(1000);
    quiesce();
    drain();
    end_epoch("capture across APB resets", video_lost, packet_lost);
    check_counters("capture across APB resets");
  endtask

  // DIVIDER_PHASE

  task automatic run_divider_phase();
    int shortest;
    int longest;
    int releases_before;

    watchdog_ns = 30000.0;
    releases_before = releases_measured;
    reset_all();
    shortest = 1000;
    longest = 0;
    for (int r = 0; r < 40; r++) begin
      real phase_in;
      real phase_out;
      int length;
      wait_core_cycles(10 + random.below(40));
      length = (r % 8 == 7) ? 0 : 1 + random.below(30);
      phase_in = 0.05 + 0.9 * real'(random.below(1000)) / 1000.0;
      phase_out = 0.05 + 0.9 * real'(random.below(1000)) / 1000.0;
      if (length == 0) begin
        phase_in = 0.05 + 0.4 * real'(random.below(1000)) / 1000.0;
        phase_out = 0.1 + 0.35 * real'(random.below(1000)) / 1000.0;
      end
      #(period_ns * phase_in);
      rst_core_n = 1'b0;
      if (length == 0) begin
        // Pulse inside one clk_core cycle
        #(period_ns * phase_out);
      end
      else begin
        repeat (length) @(posedge clk_core);
        #(period_ns * phase_out);
      end
      rst_core_n = 1'b1;
      if (length < shortest)
        shortest = length;
      if (length > longest)
        longest = length;
    end
    wait_core_cycles(40);
    if (releases_measured - releases_before < 41)
      fail($sformatf("only %0d core releases measured", releases_measured - releases_before));
    record_check($sformatf("%0d core releases (resets of %0d to %0d clk_core edges, release at random points of the clk_core and pclk periods): first change of trig_phase[0] %0d and of trig_phase[1] %0d cycles after every release; bit 1 changed only with bit 0, every 4 and 2 cycles",
                           releases_measured - releases_before, shortest, longest, reference_change0, reference_change1));
  endtask

  // METADATA

  // Header code with two bits inverted outside HB0, so that the uncorrectable header still reads 0x0D
  function automatic island_packet with_header_double_error(bit [247:0] data);
    island_packet packet;
    int first;
    int second;
    packet = maker.from_data(data);
    first = 8 + random.below(24);
    do
      second = 8 + random.below(24);
    while (second == first);
    packet.header[first] ^= 1'b1;
    packet.header[second] ^= 1'b1;
    return packet;
  endfunction

  // Audio Metadata packets aligned to random patterns, with every case of the match rules
  function automatic void queue_metadata_packets(int count);
    for (int i = 0; i < count; i++) begin
      int p;
      bit [247:0] data;
      bit [3:0] selected;
      int code;
      int bit_index;
      p = random.below(patterns);
      data = maker.aligned_to(mirror.value[p], mirror.mask[p]);
      selected = packet_maker::selected_codes(mirror.mask[p]);
      if (i % 9 != 7)
        data[7:0] = AUDIO_METADATA;
      case (i % 9)
        2: begin
          do
            bit_index = random.below(248);
          while (bit_index < 8 || !mirror.mask[p][bit_index]);
          data[bit_index] = ~data[bit_index];
          source.preset.push_back(maker.from_data(data));
        end
        3: source.preset.push_back(maker.from_data(data, 1, 0));
        4: source.preset.push_back(with_header_double_error(data));
        5: begin
          code = 0;
          for (int k = 0; k < 4; k++)
            if (selected[k])
              code = k + 1;
          source.preset.push_back(maker.from_data(data, 2, code));
        end
        6: begin
          code = 0;
          for (int k = 0; k < 4; k++)
            if (!selected[k])
              code = k + 1;
          if (code == 0)
            source.preset.push_back(maker.from_data(data));
          else
            source.preset.push_back(maker.from_data(data, 2, code));
        end
        8: begin
          do
            data[7:0] = 8'(random.below(256));
          while (is_audio(data[7:0]) || data[7:0] == AUDIO_METADATA);
          source.preset.push_back(maker.from_data(data));
        end
        default: source.preset.push_back(maker.from_data(data));
      endcase
    end
  endfunction

  // Trigger pulses of a stretch of traffic against the model, and the Audio Metadata packets among them
  function automatic int metadata_triggers(int triggers_before);
    int count;
    count = 0;
    for (int k = triggers_before; k < receiver.triggers.size(); k++)
      if (receiver.triggers[k].packet.packet_type() == AUDIO_METADATA)
        count++;
    return count;
  endfunction

  function automatic void check_pulses(string where, int triggers_before, int edges_before);
    int pulses;
    int expected;
    pulses = scoreboard.trig_edges.size() - edges_before;
    expected = receiver.triggers.size() - triggers_before;
    if (pulses != expected)
      fail($sformatf("%s: %0d trigger pulses, the model gives %0d, %0d of them on Audio Metadata packets", where,
                     pulses, expected, metadata_triggers(triggers_before)));
  endfunction

  task automatic run_metadata();
    bit [MAX_PATTERNS-1:0] all;
    bit [247:0] value_m;
    bit [247:0] mask_m;
    int x;
    int triggers_before;
    int edges_before;
    int packets_before;
    int matched_on;
    int matched_off;
    int sweep_pulses;
    int write_start[$];
    int write_end[$];
    bit write_value[$];
    int determined;
    int undecided;
    int switched_pulses;

    watchdog_ns = 60000.0;
    reset_all();

    // Reset value and read-back
    apb_check(ADDR_SEQ_CTRL, 0, "SEQ_CTRL after reset");
    apb_write(ADDR_SEQ_CTRL, 32'hFFFF_FFFF);
    apb_check(ADDR_SEQ_CTRL, 32'h13, "SEQ_CTRL with every bit written");
    apb_write(ADDR_SEQ_CTRL, 32'h0000_0010);
    apb_check(ADDR_SEQ_CTRL, 32'h10, "SEQ_CTRL with METADATA alone");
    apb_write(ADDR_SEQ_CTRL, 32'hFFFF_FFEF);
    apb_check(ADDR_SEQ_CTRL, 32'h3, "SEQ_CTRL with every bit but METADATA");
    apb_write(ADDR_SEQ_CTRL, 32'h0000_0012);
    apb_check(ADDR_SEQ_CTRL, 32'h12, "SEQ_CTRL with METADATA and LAST 2");

    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #6.0;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_check(ADDR_SEQ_CTRL, 32'h12, "SEQ_CTRL after an APB reset");
    restart_core();
    apb_check(ADDR_SEQ_CTRL, 0, "SEQ_CTRL after a core reset");
    record_check("SEQ_CTRL reads 0 after reset, 0x13 after a write of all ones, METADATA and LAST written apart, kept by an APB reset, cleared by a core reset");

    // Patterns that fix HB0 to 0x0D, leave it free, or fix an audio type
    write_ctrl(1'b1, 1'b1);
    all = MAX_PATTERNS'((1 << patterns) - 1);
    x = patterns - 1;
    source.audio_percent = 0;
    source.single_error_percent = 0;
    source.double_error_percent = 0;
    valid_mode = VALID_63;
    ready_mode = READY_HIGH;
    begin_epoch('{0, 3, 1, 5});
    profile = PROFILE_FILLER;
    producer_on = 1'b1;
    for (int p = 0; p < patterns; p++) begin
      bit [247:0] value;
      bit [247:0] mask;
      value = maker.random_data();
      mask = maker.random_mask();
      mask[24 + 56 * random.below(4) + 8 * random.below(7) +: 8] = 8'hFF;
      mask[7:0] = (p % 3 == 1) ? 8'h00 : 8'hFF;
      if (p % 3 == 0)
        value[7:0] = AUDIO_METADATA;
      if (p % 3 == 2)
        value[7:0] = packet_maker::audio_type(p);
      write_pattern(p, value, mask);
    end

    // METADATA at its reset value: SEQ_CTRL not written since the core reset
    apb_write(ADDR_SEQ_STAGE, 32'(all));
    mirror.stage_select[0] = all;
    mirror.stage = 0;
    write_enable(all);
    triggers_before = receiver.triggers.size();
    edges_before = scoreboard.trig_edges.size();
    queue_metadata_packets(9 * patterns);
    send_presets();
    check_pulses("METADATA after the core reset", triggers_before, edges_before);
    if (metadata_triggers(triggers_before) != 0)
      fail("the model matched Audio Metadata packets with METADATA clear");

    // METADATA set, then clear, on the same mix
    write_seq_ctrl(0, 1'b1);
    triggers_before = receiver.triggers.size();
    edges_before = scoreboard.trig_edges.size();
    queue_metadata_packets(9 * patterns);
    send_presets();
    check_pulses("METADATA set", triggers_before, edges_before);
    matched_on = metadata_triggers(triggers_before);
    if (matched_on < 8)
      fail($sformatf("only %0d Audio Metadata packets matched with METADATA set, too few to judge", matched_on));

    write_seq_ctrl(0, 1'b0);
    triggers_before = receiver.triggers.size();
    edges_before = scoreboard.trig_edges.size();
    queue_metadata_packets(9 * patterns);
    send_presets();
    check_pulses("METADATA clear", triggers_before, edges_before);
    matched_off = receiver.triggers.size() - triggers_before;
    if (metadata_triggers(triggers_before) != 0)
      fail("the model matched Audio Metadata packets with METADATA clear");
    record_check($sformatf("%0d patterns with HB0 fixed to 0x0D, free or fixed to an audio type, %0d packets each with METADATA at reset, set and clear: 0x0D clean, a masked bit wrong, a corrected header, an uncorrectable header that still reads 0x0D, double errors in a selected and in an unselected subpacket, audio and other types; %0d Audio Metadata packets matched with METADATA set, none with it clear (%0d audio packets did)",
                           patterns, 9 * patterns, matched_on, matched_off));

    // Every packet type against a mask of zero with METADATA set
    write_enable(0);
    write_pattern(x, '0, '0);
    write_seq_ctrl(0, 1'b1);
    write_sequencer(0, MAX_PATTERNS'(1) << x, 0, 0, 0);
    write_enable(MAX_PATTERNS'(1) << x);
    triggers_before = receiver.triggers.size();
    edges_before = scoreboard.trig_edges.size();
    for (int t = 0; t < 256; t++)
      source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), 8'(t))));
    send_presets();
    check_pulses("all packet types with METADATA set", triggers_before, edges_before);
    sweep_pulses = scoreboard.trig_edges.size() - edges_before;
    if (sweep_pulses != 9)
      fail($sformatf("all 256 packet types with METADATA set gave %0d trigger pulses, expected 9 (the eight audio types and 0x0D)",
                     sweep_pulses));
    record_check("all 256 packet types against a zero mask with METADATA set: the eight audio types and 0x0D trigger, no other");

    // Sequencer restarted by writes of SEQ_CTRL between packets
    write_enable(0);
    value_m = maker.random_data();
    mask_m = '0;
    mask_m[7:0] = 8'hFF;
    value_m[7:0] = AUDIO_METADATA;
    mask_m[24 + 56 * 2 +: 16] = 16'hFFFF;
    write_pattern(x, value_m, mask_m);
    write_sequencer(1, MAX_PATTERNS'(1) << x, MAX_PATTERNS'(1) << x, 0, 0);
    write_enable(MAX_PATTERNS'(1) << x);
    triggers_before = receiver.triggers.size();
    edges_before = scoreboard.trig_edges.size();
    source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
    send_presets();
    apb_check(ADDR_SEQ_STATE, 1, "SEQ_STATE after one Audio Metadata packet with METADATA set");
    write_seq_ctrl(1, 1'b0);
    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after a write of SEQ_CTRL");
    for (int i = 0; i < 3; i++)
      source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
    send_presets();
    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after Audio Metadata packets with METADATA clear");
    write_seq_ctrl(1, 1'b1);
    source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
    send_presets();
    apb_check(ADDR_SEQ_STATE, 1, "SEQ_STATE after one Audio Metadata packet with METADATA set again");
    write_seq_ctrl(1, 1'b1);
    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after SEQ_CTRL written with its own value");
    source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
    send_presets();
    apb_check(ADDR_SEQ_STATE, 1, "SEQ_STATE after the first packet of a new sequence");
    if (scoreboard.trig_edges.size() != edges_before)
      fail("trigger pulse before the sequence of two Audio Metadata packets was complete");
    source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
    send_presets();
    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after a trigger event");
    check_pulses("two-stage sequence on Audio Metadata packets", triggers_before, edges_before);
    if (scoreboard.trig_edges.size() - edges_before != 1)
      fail($sformatf("the two-stage sequence on Audio Metadata packets gave %0d trigger pulses, expected 1",
                     scoreboard.trig_edges.size() - edges_before));
    record_check("two-stage sequence on Audio Metadata packets: a write of SEQ_CTRL returns it to stage 0, also with its own value; METADATA clear from the next packet on holds the stage, set again it advances, one trigger event");

    // METADATA toggled under traffic. The model matched no Audio Metadata packet while it was fed,
    // so each packet's outcome is taken from the pulses and then held to the writes around it.
    write_seq_ctrl(0, 1'b0);
    write_sequencer(0, MAX_PATTERNS'(1) << x, 0, 0, 0);
    packets_before = receiver.packets.size();
    triggers_before = receiver.triggers.size();
    edges_before = scoreboard.trig_edges.size();
    for (int i = 0; i < 7 * 56; i++) begin
      bit [247:0] data;
      data = maker.aligned_to(value_m, mask_m);
      if (i % 7 != 3)
        data[7:0] = 8'h40;
      source.preset.push_back(maker.from_data(data));
    end
    profile = PROFILE_ISLAND;
    write_value.push_back(1'b0);
    for (int w = 0; w < 8; w++) begin
      wait_core_cycles(120 + random.below(120));
      write_start.push_back(int'(cycle));
      apb_write(ADDR_SEQ_CTRL, (w % 2 == 0) ? 32'h10 : 32'h0);
      write_end.push_back(int'(cycle));
      write_value.push_back(w % 2 == 0);
    end
    if (source.preset.size() < 14)
      fail("bench: the packets ran out before the last write of METADATA under traffic");
    while (source.preset.size() != 0)
      @(posedge clk_core);
    quiesce();
    if (receiver.triggers.size() != triggers_before)
      fail("the model matched packets while METADATA was clear");
    mirror.metadata = 1'b1;
    determined = 0;
    undecided = 0;
    switched_pulses = 0;
    begin
      bit used[$];
      for (int k = edges_before; k < scoreboard.trig_edges.size(); k++)
        used.push_back(1'b0);
      for (int i = packets_before; i < receiver.packets.size(); i++) begin
        expected_packet item;
        longint arrival;
        int lane;
        int low;
        int high;
        bit triggered;
        bit allowed;
        string outcome;
        item = receiver.packets[i];
        if ((mirror.matching_patterns(item.packet) & mirror.stage_select[0]) == 0)
          continue;
        arrival = scoreboard.packet_arrival(item, lane);
        triggered = 1'b0;
        for (int k = edges_before; k < scoreboard.trig_edges.size(); k++)
          if (scoreboard.trig_edges[k] - arrival >= 1 && scoreboard.trig_edges[k] - arrival <= TRIGGER_BOUND) begin
            triggered = 1'b1;
            used[k - edges_before] = 1'b1;
          end

        // Writes done before its last character, and writes begun before its match can have been made
        low = 0;
        high = 0;
        foreach (write_start[w]) begin
          if (write_end[w] <= arrival)
            low = w + 1;
          if (write_start[w] < arrival + TRIGGER_BOUND)
            high = w + 1;
        end
        allowed = 1'b0;
        for (int w = low; w <= high; w++)
          if (write_value[w] == triggered)
            allowed = 1'b1;
        if (triggered)
          outcome = "triggered";
        else
          outcome = "did not trigger";
        if (!allowed)
          fail($sformatf("Audio Metadata packet %0d (last character at cycle %0d) %s, but METADATA was %0d from cycle %0d to %0d",
                         item.number, arrival, outcome, write_value[low],
                         (low == 0) ? 0 : write_end[low - 1], (high < write_start.size()) ? write_start[high] : int'(cycle)));
        if (low == high)
          determined++;
        else
          undecided++;
        if (triggered) begin
          item.trigger = 1'b1;
          receiver.triggers.push_back(item);
          receiver.trigger_events++;
          switched_pulses++;
        end
      end
      foreach (used[k])
        if (!used[k])
          fail($sformatf("trigger pulse at cycle %0d follows no Audio Metadata packet within %0d cycles",
                         scoreboard.trig_edges[edges_before + k], TRIGGER_BOUND));
    end
    mirror.metadata = 1'b0;
    if (determined < 12)
      fail($sformatf("only %0d Audio Metadata packets clear of the writes under traffic, too few to judge", determined));
    record_check($sformatf("METADATA written 8 times under traffic with one Audio Metadata packet in seven: each packet matched as the value written before it (%0d packets) or, within an access, as the old or the new value (%0d packets), %0d trigger pulses",
                           determined, undecided, switched_pulses));

    drain();
    check_epoch("metadata");
    check_counters("metadata");
  endtask

  // APB_CORE_RESET
  // A core reset of 12 clk_core cycles asserted at every cycle of a read of ID and of an unmapped
  // address, counted from the setup phase.

  localparam int SWEEP_CYCLES = 64;
  localparam int SWEEP_RESET_CYCLES = 12;

  task automatic run_apb_core_reset();
    bit [11:0] addresses[2];
    string names[2];
    string outcome[2];
    bit [31:0] data;
    bit error;
    bit completed;
    longint start_cycle;
    int nominal;
    int strict_cycles;
    int refused;

    watchdog_ns = 60000.0;
    reset_all();
    addresses = '{ADDR_ID, 12'hFFC};
    names = '{"ID", "unmapped 0xFFC"};

    // Fastest undisturbed read, in clk_core cycles from the setup phase
    nominal = 1000;
    for (int trial = 0; trial < 8; trial++) begin
      @(posedge pclk);
      #1.0;
      start_cycle = cycle;
      apb_access(1'b0, ADDR_ID, 32'd0, data, error, completed, 1'b1);
      if (!completed || error || data != ID_VALUE)
        fail($sformatf("read of ID without a reset: PSLVERR %0d, 0x%08x", error, data));
      if (cycle - start_cycle < nominal)
        nominal = int'(cycle - start_cycle);
    end

    // The interface requires PSLVERR when the reset asserts 40 ns or more before the access would
    // complete. The reset asserts within cycle d, and the access completes no earlier than the
    // fastest read less one cycle.
    strict_cycles = nominal - 1 - int'($ceil(40.0 / period_ns + 0.3));

    refused = 0;
    for (int a = 0; a < 2; a++) begin
      outcome[a] = "";
      for (int d = 0; d < SWEEP_CYCLES; d++) begin
        longint done;
        @(posedge pclk);
        #1.0;
        start_cycle = cycle;
        fork
          begin
            apb_access(1'b0, addresses[a], 32'd0, data, error, completed, 1'b1);
            done = cycle - start_cycle;
          end
          begin
            repeat (d) @(posedge clk_core);
            #(period_ns * 0.3);
            rst_core_n = 1'b0;
            repeat (SWEEP_RESET_CYCLES) @(posedge clk_core);
            #(period_ns * 0.6);
            rst_core_n = 1'b1;
          end
        join
        core_reset_model();
        if (!completed)
          fail($sformatf("read of %s with rst_core_n low from clk_core cycle %0d got no PREADY", names[a], d));
        else begin
          if (error && data != 0)
            fail($sformatf("read of %s with rst_core_n low from clk_core cycle %0d ended with PSLVERR and PRDATA 0x%08x, not 0",
                           names[a], d, data));
          if (a == 0 && !error && data != ID_VALUE)
            fail($sformatf("read of ID with rst_core_n low for %0d clk_core cycles from cycle %0d after its setup phase ended at cycle %0d with PSLVERR 0 and PRDATA 0x%08x, not 0x%08x",
                           SWEEP_RESET_CYCLES, d, done, data, ID_VALUE));
          if (a == 1 && !error)
            fail($sformatf("read of unmapped 0xFFC with rst_core_n low for %0d clk_core cycles from cycle %0d after its setup phase ended at cycle %0d without PSLVERR",
                           SWEEP_RESET_CYCLES, d, done));
          if (a == 0 && !error && d <= strict_cycles)
            fail($sformatf("read of ID ended at cycle %0d without PSLVERR, with rst_core_n low from cycle %0d, 40 ns or more before it would complete",
                           done, d));
          outcome[a] = {outcome[a], error ? "E" : "."};
        end

        // The bridge refuses accesses until it has seen the release
        wait_core_ready();
        refused += reset_reads_refused;
      end
    end
    record_check($sformatf("core reset of %0d clk_core cycles asserted in each cycle 0 to %0d after the setup phase of a read (fastest read %0d cycles, PSLVERR required up to cycle %0d); PSLVERR (E) or served: ID %s, 0xFFC %s; a served ID read returns 0x%08x, a failed read 0",
                           SWEEP_RESET_CYCLES, SWEEP_CYCLES - 1, nominal, strict_cycles, outcome[0], outcome[1], ID_VALUE));
    record_check($sformatf("ID read back after each of the %0d resets once the bridge had seen the release (%0d reads refused before that)",
                           2 * SWEEP_CYCLES, refused));
  endtask

  // RUN SELECTION
  // Each run has its own process, so that the simulator builds each one as a separate function.
  // +test takes one name or a comma-separated list, run in that order in one simulation.

  string known_runs[15] = '{"workload", "errors", "framing", "buffers", "latency", "trigger", "apb", "reset_core",
                            "reset_apb", "divider_phase", "metadata", "apb_core_reset", "lane1_latency",
                            "skew_false_lock", "skew_lock_loss"};
  int run_index = 0;
  event run_event;

  function automatic bit run_listed(string name);
    foreach (run_names[i])
      if (run_names[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic take_turn(string name);
    while (run_names[run_index] != name)
      @(run_event);
    test_name = name;
    watchdog_start = $realtime;
  endtask

  task automatic end_turn();
    run_index++;
    if (run_index == run_names.size())
      finish_run();
    producer_on = 1'b0;
    flush_lanes();
    ->run_event;
  endtask

  initial begin
    string list;
    int start;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    source = new(random);
    maker = new(random);
    lanes = new();
    scoreboard = new(lanes, TRIGGER_BOUND);
    mirror = new(MAX_PATTERNS);
    receiver = new(MAX_PATTERNS);
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    test_name = list;
    run_list = list;
    foreach (run_names[i]) begin
      bit known;
      known = 1'b0;
      foreach (known_runs[k])
        if (known_runs[k] == run_names[i])
          known = 1'b1;
      if (!known) begin
        fail($sformatf("unknown test %s", run_names[i]));
        finish_run();
      end
    end
  end

  initial begin
    #0.001;
    if (run_listed("workload")) begin
      take_turn("workload");
      run_workload();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("errors")) begin
      take_turn("errors");
      run_errors();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("framing")) begin
      take_turn("framing");
      run_framing();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("buffers")) begin
      take_turn("buffers");
      run_buffers();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("latency")) begin
      take_turn("latency");
      run_latency();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("trigger")) begin
      take_turn("trigger");
      run_trigger();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("apb")) begin
      take_turn("apb");
      run_apb();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("reset_core")) begin
      take_turn("reset_core");
      run_reset_core();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("reset_apb")) begin
      take_turn("reset_apb");
      run_reset_apb();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("divider_phase")) begin
      take_turn("divider_phase");
      run_divider_phase();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("metadata")) begin
      take_turn("metadata");
      run_metadata();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("apb_core_reset")) begin
      take_turn("apb_core_reset");
      run_apb_core_reset();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("lane1_latency")) begin
      take_turn("lane1_latency");
      run_lane1_latency();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("skew_false_lock")) begin
      take_turn("skew_false_lock");
      run_skew_false_lock();
      end_turn();
    end
  end

  initial begin
    #0.001;
    if (run_listed("skew_lock_loss")) begin
      take_turn("skew_lock_loss");
      run_skew_lock_loss();
      end_turn();
    end
  end

endmodule
