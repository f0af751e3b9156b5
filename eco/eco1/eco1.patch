diff --git a/rtl/trigger.sv b/rtl/trigger.sv
index 213ccf9..3596cb8 100644
--- a/rtl/trigger.sv
+++ b/rtl/trigger.sv
@@ -68,12 +68,14 @@ module trigger #(
 
   // CONTROL REGISTERS
   logic [1:0]               last_stage;
+  logic                     metadata;       // Audio Metadata packets also match
   logic [TRIG_PATTERNS-1:0] stage_select [4];
 
   always_ff @(posedge div4_clk) begin
     if (core_rst) begin
       pattern_enable <= '0;
       last_stage <= 2'd0;
+      metadata <= 1'b0;
       for (int s = 0; s < 4; s++) begin
         stage_select[s] <= '0;
       end
@@ -83,6 +85,7 @@ module trigger #(
       end
       if (control_write) begin
         last_stage <= write_data[1:0];
+        metadata <= write_data[4];
       end
       if (stage_write) begin
         stage_select[write_addr[3:2]] <= write_data[TRIG_PATTERNS-1:0];
@@ -99,6 +102,7 @@ module trigger #(
   always_comb begin
     case (corrected_header[7:0])
       8'h02, 8'h07, 8'h08, 8'h09, 8'h0B, 8'h0C, 8'h0E, 8'h0F: audio_packet = 1'b1;
+      8'h0D: audio_packet = metadata;
       default: audio_packet = 1'b0;
     endcase
   end
@@ -270,7 +274,7 @@ module trigger #(
     control_word_now = 32'd0;
     case (reg_addr[4:2])
       TRIG_ENABLE_ADDR[4:2]: control_word_now[TRIG_PATTERNS-1:0] = pattern_enable;
-      SEQ_CTRL_ADDR[4:2]: control_word_now[1:0] = last_stage;
+      SEQ_CTRL_ADDR[4:2]: control_word_now[4:0] = {metadata, 2'd0, last_stage};
       SEQ_STATE_ADDR[4:2]: control_word_now[1:0] = sequencer_stage;
       3'd4, 3'd5, 3'd6, 3'd7: control_word_now[TRIG_PATTERNS-1:0] = stage_select[reg_addr[3:2]];
       default: control_word_now = 32'd0;
diff --git a/design.json b/design.json
index c237928..3052565 100644
--- a/design.json
+++ b/design.json
@@ -44,7 +44,8 @@
       "+test=apb",
       "+test=reset_core",
       "+test=reset_apb",
-      "+test=divider_phase"
+      "+test=divider_phase",
+      "+test=metadata"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/frl_decoder_tb.sv b/tb/frl_decoder_tb.sv
index 73e0caa..d9e5c5e 100644
--- a/tb/frl_decoder_tb.sv
+++ b/tb/frl_decoder_tb.sv
@@ -763,9 +763,17 @@ module frl_decoder_tb;
     mirror.stage = 0;
   endtask
 
+  // SEQ_CTRL alone
+  task automatic write_seq_ctrl(int last, bit metadata);
+    apb_write(ADDR_SEQ_CTRL, {27'd0, metadata, 2'd0, 2'(last)});
+    mirror.last = 2'(last);
+    mirror.metadata = metadata;
+    mirror.stage = 0;
+  endtask
+
   task automatic write_sequencer(int last, bit [MAX_PATTERNS-1:0] stage0, bit [MAX_PATTERNS-1:0] stage1,
                                  bit [MAX_PATTERNS-1:0] stage2, bit [MAX_PATTERNS-1:0] stage3);
-    apb_write(ADDR_SEQ_CTRL, 32'(last));
+    apb_write(ADDR_SEQ_CTRL, {27'd0, mirror.metadata, 2'd0, 2'(last)});  // METADATA as last written
     apb_write(ADDR_SEQ_STAGE + 12'd0, 32'(stage0));
     apb_write(ADDR_SEQ_STAGE + 12'd4, 32'(stage1));
     apb_write(ADDR_SEQ_STAGE + 12'd8, 32'(stage2));
@@ -1810,7 +1818,7 @@ module frl_decoder_tb;
     apb_check(ADDR_TRIG_ENABLE, 32'((1 << patterns) - 1), "TRIG_ENABLE");
     apb_write(ADDR_TRIG_ENABLE, 32'h0);
     apb_write(ADDR_SEQ_CTRL, 32'hFFFF_FFFF);
-    apb_check(ADDR_SEQ_CTRL, 32'h3, "SEQ_CTRL");
+    apb_check(ADDR_SEQ_CTRL, 32'h13, "SEQ_CTRL");
     apb_write(ADDR_SEQ_CTRL, 32'h0);
     for (int s = 0; s < 4; s++) begin
       bit [31:0] value;
@@ -2377,10 +2385,369 @@ module frl_decoder_tb;
                            releases_measured, shortest, longest, reference_change0, reference_change1));
   endtask
 
+  // METADATA
+
+  // Header code with two bits inverted outside HB0, so that the uncorrectable header still reads 0x0D
+  function automatic island_packet with_header_double_error(bit [247:0] data);
+    island_packet packet;
+    int first;
+    int second;
+    packet = maker.from_data(data);
+    first = 8 + random.below(24);
+    do
+      second = 8 + random.below(24);
+    while (second == first);
+    packet.header[first] ^= 1'b1;
+    packet.header[second] ^= 1'b1;
+    return packet;
+  endfunction
+
+  // Audio Metadata packets aligned to random patterns, with every case of the match rules
+  function automatic void queue_metadata_packets(int count);
+    for (int i = 0; i < count; i++) begin
+      int p;
+      bit [247:0] data;
+      bit [3:0] selected;
+      int code;
+      int bit_index;
+      p = random.below(patterns);
+      data = maker.aligned_to(mirror.value[p], mirror.mask[p]);
+      selected = packet_maker::selected_codes(mirror.mask[p]);
+      if (i % 9 != 7)
+        data[7:0] = AUDIO_METADATA;
+      case (i % 9)
+        2: begin
+          do
+            bit_index = random.below(248);
+          while (bit_index < 8 || !mirror.mask[p][bit_index]);
+          data[bit_index] = ~data[bit_index];
+          source.preset.push_back(maker.from_data(data));
+        end
+        3: source.preset.push_back(maker.from_data(data, 1, 0));
+        4: source.preset.push_back(with_header_double_error(data));
+        5: begin
+          code = 0;
+          for (int k = 0; k < 4; k++)
+            if (selected[k])
+              code = k + 1;
+          source.preset.push_back(maker.from_data(data, 2, code));
+        end
+        6: begin
+          code = 0;
+          for (int k = 0; k < 4; k++)
+            if (!selected[k])
+              code = k + 1;
+          if (code == 0)
+            source.preset.push_back(maker.from_data(data));
+          else
+            source.preset.push_back(maker.from_data(data, 2, code));
+        end
+        8: begin
+          do
+            data[7:0] = 8'(random.below(256));
+          while (is_audio(data[7:0]) || data[7:0] == AUDIO_METADATA);
+          source.preset.push_back(maker.from_data(data));
+        end
+        default: source.preset.push_back(maker.from_data(data));
+      endcase
+    end
+  endfunction
+
+  // Trigger pulses of a stretch of traffic against the model, and the Audio Metadata packets among them
+  function automatic int metadata_triggers(int triggers_before);
+    int count;
+    count = 0;
+    for (int k = triggers_before; k < receiver.triggers.size(); k++)
+      if (receiver.triggers[k].packet.packet_type() == AUDIO_METADATA)
+        count++;
+    return count;
+  endfunction
+
+  function automatic void check_pulses(string where, int triggers_before, int edges_before);
+    int pulses;
+    int expected;
+    pulses = scoreboard.trig_edges.size() - edges_before;
+    expected = receiver.triggers.size() - triggers_before;
+    if (pulses != expected)
+      fail($sformatf("%s: %0d trigger pulses, the model gives %0d, %0d of them on Audio Metadata packets", where,
+                     pulses, expected, metadata_triggers(triggers_before)));
+  endfunction
+
+  task automatic run_metadata();
+    bit [MAX_PATTERNS-1:0] all;
+    bit [247:0] value_m;
+    bit [247:0] mask_m;
+    int x;
+    int triggers_before;
+    int edges_before;
+    int packets_before;
+    int matched_on;
+    int matched_off;
+    int sweep_pulses;
+    int write_start[$];
+    int write_end[$];
+    bit write_value[$];
+    int determined;
+    int undecided;
+    int switched_pulses;
+
+    watchdog_ns = 60000.0;
+    reset_all();
+
+    // Reset value and read-back
+    apb_check(ADDR_SEQ_CTRL, 0, "SEQ_CTRL after reset");
+    apb_write(ADDR_SEQ_CTRL, 32'hFFFF_FFFF);
+    apb_check(ADDR_SEQ_CTRL, 32'h13, "SEQ_CTRL with every bit written");
+    apb_write(ADDR_SEQ_CTRL, 32'h0000_0010);
+    apb_check(ADDR_SEQ_CTRL, 32'h10, "SEQ_CTRL with METADATA alone");
+    apb_write(ADDR_SEQ_CTRL, 32'hFFFF_FFEF);
+    apb_check(ADDR_SEQ_CTRL, 32'h3, "SEQ_CTRL with every bit but METADATA");
+    apb_write(ADDR_SEQ_CTRL, 32'h0000_0012);
+    apb_check(ADDR_SEQ_CTRL, 32'h12, "SEQ_CTRL with METADATA and LAST 2");
+
+    @(posedge pclk);
+    #2.0;
+    presetn = 1'b0;
+    repeat (2) @(posedge pclk);
+    #6.0;
+    presetn = 1'b1;
+    repeat (4) @(posedge pclk);
+    apb_check(ADDR_SEQ_CTRL, 32'h12, "SEQ_CTRL after an APB reset");
+    restart_core();
+    apb_check(ADDR_SEQ_CTRL, 0, "SEQ_CTRL after a core reset");
+    record_check("SEQ_CTRL reads 0 after reset, 0x13 after a write of all ones, METADATA and LAST written apart, kept by an APB reset, cleared by a core reset");
+
+    // Patterns that fix HB0 to 0x0D, leave it free, or fix an audio type
+    write_ctrl(1'b1, 1'b1);
+    all = MAX_PATTERNS'((1 << patterns) - 1);
+    x = patterns - 1;
+    source.audio_percent = 0;
+    source.single_error_percent = 0;
+    source.double_error_percent = 0;
+    valid_mode = VALID_63;
+    ready_mode = READY_HIGH;
+    begin_epoch('{0, 3, 1, 5});
+    profile = PROFILE_FILLER;
+    producer_on = 1'b1;
+    for (int p = 0; p < patterns; p++) begin
+      bit [247:0] value;
+      bit [247:0] mask;
+      value = maker.random_data();
+      mask = maker.random_mask();
+      mask[24 + 56 * random.below(4) + 8 * random.below(7) +: 8] = 8'hFF;
+      mask[7:0] = (p % 3 == 1) ? 8'h00 : 8'hFF;
+      if (p % 3 == 0)
+        value[7:0] = AUDIO_METADATA;
+      if (p % 3 == 2)
+        value[7:0] = packet_maker::audio_type(p);
+      write_pattern(p, value, mask);
+    end
+
+    // METADATA at its reset value: SEQ_CTRL not written since the core reset
+    apb_write(ADDR_SEQ_STAGE, 32'(all));
+    mirror.stage_select[0] = all;
+    mirror.stage = 0;
+    write_enable(all);
+    triggers_before = receiver.triggers.size();
+    edges_before = scoreboard.trig_edges.size();
+    queue_metadata_packets(9 * patterns);
+    send_presets();
+    check_pulses("METADATA after the core reset", triggers_before, edges_before);
+    if (metadata_triggers(triggers_before) != 0)
+      fail("the model matched Audio Metadata packets with METADATA clear");
+
+    // METADATA set, then clear, on the same mix
+    write_seq_ctrl(0, 1'b1);
+    triggers_before = receiver.triggers.size();
+    edges_before = scoreboard.trig_edges.size();
+    queue_metadata_packets(9 * patterns);
+    send_presets();
+    check_pulses("METADATA set", triggers_before, edges_before);
+    matched_on = metadata_triggers(triggers_before);
+    if (matched_on < 8)
+      fail($sformatf("only %0d Audio Metadata packets matched with METADATA set, too few to judge", matched_on));
+
+    write_seq_ctrl(0, 1'b0);
+    triggers_before = receiver.triggers.size();
+    edges_before = scoreboard.trig_edges.size();
+    queue_metadata_packets(9 * patterns);
+    send_presets();
+    check_pulses("METADATA clear", triggers_before, edges_before);
+    matched_off = receiver.triggers.size() - triggers_before;
+    if (metadata_triggers(triggers_before) != 0)
+      fail("the model matched Audio Metadata packets with METADATA clear");
+    record_check($sformatf("%0d patterns with HB0 fixed to 0x0D, free or fixed to an audio type, %0d packets each with METADATA at reset, set and clear: 0x0D clean, a masked bit wrong, a corrected header, an uncorrectable header that still reads 0x0D, double errors in a selected and in an unselected subpacket, audio and other types; %0d Audio Metadata packets matched with METADATA set, none with it clear (%0d audio packets did)",
+                           patterns, 9 * patterns, matched_on, matched_off));
+
+    // Every packet type against a mask of zero with METADATA set
+    write_enable(0);
+    write_pattern(x, '0, '0);
+    write_seq_ctrl(0, 1'b1);
+    write_sequencer(0, MAX_PATTERNS'(1) << x, 0, 0, 0);
+    write_enable(MAX_PATTERNS'(1) << x);
+    triggers_before = receiver.triggers.size();
+    edges_before = scoreboard.trig_edges.size();
+    for (int t = 0; t < 256; t++)
+      source.preset.push_back(maker.from_data(packet_maker::with_type(maker.random_data(), 8'(t))));
+    send_presets();
+    check_pulses("all packet types with METADATA set", triggers_before, edges_before);
+    sweep_pulses = scoreboard.trig_edges.size() - edges_before;
+    if (sweep_pulses != 9)
+      fail($sformatf("all 256 packet types with METADATA set gave %0d trigger pulses, expected 9 (the eight audio types and 0x0D)",
+                     sweep_pulses));
+    record_check("all 256 packet types against a zero mask with METADATA set: the eight audio types and 0x0D trigger, no other");
+
+    // Sequencer restarted by writes of SEQ_CTRL between packets
+    write_enable(0);
+    value_m = maker.random_data();
+    mask_m = '0;
+    mask_m[7:0] = 8'hFF;
+    value_m[7:0] = AUDIO_METADATA;
+    mask_m[24 + 56 * 2 +: 16] = 16'hFFFF;
+    write_pattern(x, value_m, mask_m);
+    write_sequencer(1, MAX_PATTERNS'(1) << x, MAX_PATTERNS'(1) << x, 0, 0);
+    write_enable(MAX_PATTERNS'(1) << x);
+    triggers_before = receiver.triggers.size();
+    edges_before = scoreboard.trig_edges.size();
+    source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
+    send_presets();
+    apb_check(ADDR_SEQ_STATE, 1, "SEQ_STATE after one Audio Metadata packet with METADATA set");
+    write_seq_ctrl(1, 1'b0);
+    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after a write of SEQ_CTRL");
+    for (int i = 0; i < 3; i++)
+      source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
+    send_presets();
+    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after Audio Metadata packets with METADATA clear");
+    write_seq_ctrl(1, 1'b1);
+    source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
+    send_presets();
+    apb_check(ADDR_SEQ_STATE, 1, "SEQ_STATE after one Audio Metadata packet with METADATA set again");
+    write_seq_ctrl(1, 1'b1);
+    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after SEQ_CTRL written with its own value");
+    source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
+    send_presets();
+    apb_check(ADDR_SEQ_STATE, 1, "SEQ_STATE after the first packet of a new sequence");
+    if (scoreboard.trig_edges.size() != edges_before)
+      fail("trigger pulse before the sequence of two Audio Metadata packets was complete");
+    source.preset.push_back(maker.from_data(maker.aligned_to(value_m, mask_m)));
+    send_presets();
+    apb_check(ADDR_SEQ_STATE, 0, "SEQ_STATE after a trigger event");
+    check_pulses("two-stage sequence on Audio Metadata packets", triggers_before, edges_before);
+    if (scoreboard.trig_edges.size() - edges_before != 1)
+      fail($sformatf("the two-stage sequence on Audio Metadata packets gave %0d trigger pulses, expected 1",
+                     scoreboard.trig_edges.size() - edges_before));
+    record_check("two-stage sequence on Audio Metadata packets: a write of SEQ_CTRL returns it to stage 0, also with its own value; METADATA clear from the next packet on holds the stage, set again it advances, one trigger event");
+
+    // METADATA toggled under traffic. The model matched no Audio Metadata packet while it was fed,
+    // so each packet's outcome is taken from the pulses and then held to the writes around it.
+    write_seq_ctrl(0, 1'b0);
+    write_sequencer(0, MAX_PATTERNS'(1) << x, 0, 0, 0);
+    packets_before = receiver.packets.size();
+    triggers_before = receiver.triggers.size();
+    edges_before = scoreboard.trig_edges.size();
+    for (int i = 0; i < 7 * 56; i++) begin
+      bit [247:0] data;
+      data = maker.aligned_to(value_m, mask_m);
+      if (i % 7 != 3)
+        data[7:0] = 8'h40;
+      source.preset.push_back(maker.from_data(data));
+    end
+    profile = PROFILE_ISLAND;
+    write_value.push_back(1'b0);
+    for (int w = 0; w < 8; w++) begin
+      wait_core_cycles(120 + random.below(120));
+      write_start.push_back(int'(cycle));
+      apb_write(ADDR_SEQ_CTRL, (w % 2 == 0) ? 32'h10 : 32'h0);
+      write_end.push_back(int'(cycle));
+      write_value.push_back(w % 2 == 0);
+    end
+    if (source.preset.size() < 14)
+      fail("bench: the packets ran out before the last write of METADATA under traffic");
+    while (source.preset.size() != 0)
+      @(posedge clk_core);
+    quiesce();
+    if (receiver.triggers.size() != triggers_before)
+      fail("the model matched packets while METADATA was clear");
+    mirror.metadata = 1'b1;
+    determined = 0;
+    undecided = 0;
+    switched_pulses = 0;
+    begin
+      bit used[$];
+      for (int k = edges_before; k < scoreboard.trig_edges.size(); k++)
+        used.push_back(1'b0);
+      for (int i = packets_before; i < receiver.packets.size(); i++) begin
+        expected_packet item;
+        longint arrival;
+        int lane;
+        int low;
+        int high;
+        bit triggered;
+        bit allowed;
+        string outcome;
+        item = receiver.packets[i];
+        if ((mirror.matching_patterns(item.packet) & mirror.stage_select[0]) == 0)
+          continue;
+        arrival = scoreboard.packet_arrival(item, lane);
+        triggered = 1'b0;
+        for (int k = edges_before; k < scoreboard.trig_edges.size(); k++)
+          if (scoreboard.trig_edges[k] - arrival >= 1 && scoreboard.trig_edges[k] - arrival <= TRIGGER_BOUND) begin
+            triggered = 1'b1;
+            used[k - edges_before] = 1'b1;
+          end
+
+        // Writes done before its last character, and writes begun before its match can have been made
+        low = 0;
+        high = 0;
+        foreach (write_start[w]) begin
+          if (write_end[w] <= arrival)
+            low = w + 1;
+          if (write_start[w] < arrival + TRIGGER_BOUND)
+            high = w + 1;
+        end
+        allowed = 1'b0;
+        for (int w = low; w <= high; w++)
+          if (write_value[w] == triggered)
+            allowed = 1'b1;
+        if (triggered)
+          outcome = "triggered";
+        else
+          outcome = "did not trigger";
+        if (!allowed)
+          fail($sformatf("Audio Metadata packet %0d (last character at cycle %0d) %s, but METADATA was %0d from cycle %0d to %0d",
+                         item.number, arrival, outcome, write_value[low],
+                         (low == 0) ? 0 : write_end[low - 1], (high < write_start.size()) ? write_start[high] : int'(cycle)));
+        if (low == high)
+          determined++;
+        else
+          undecided++;
+        if (triggered) begin
+          item.trigger = 1'b1;
+          receiver.triggers.push_back(item);
+          receiver.trigger_events++;
+          switched_pulses++;
+        end
+      end
+      foreach (used[k])
+        if (!used[k])
+          fail($sformatf("trigger pulse at cycle %0d follows no Audio Metadata packet within %0d cycles",
+                         scoreboard.trig_edges[edges_before + k], TRIGGER_BOUND));
+    end
+    mirror.metadata = 1'b0;
+    if (determined < 12)
+      fail($sformatf("only %0d Audio Metadata packets clear of the writes under traffic, too few to judge", determined));
+    record_check($sformatf("METADATA written 8 times under traffic with one Audio Metadata packet in seven: each packet matched as the value written before it (%0d packets) or, within an access, as the old or the new value (%0d packets), %0d trigger pulses",
+                           determined, undecided, switched_pulses));
+
+    drain();
+    check_epoch("metadata");
+    check_counters("metadata");
+  endtask
+
   // RUN SELECTION
   // Each run has its own process, so that the simulator builds each one as a separate function.
 
-  bit [9:0] selected;
+  bit [10:0] selected;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2394,16 +2761,17 @@ module frl_decoder_tb;
     mirror = new(MAX_PATTERNS);
     receiver = new(MAX_PATTERNS);
     case (test_name)
-      "workload": selected = 10'b00_0000_0001;
-      "errors": selected = 10'b00_0000_0010;
-      "framing": selected = 10'b00_0000_0100;
-      "buffers": selected = 10'b00_0000_1000;
-      "latency": selected = 10'b00_0001_0000;
-      "trigger": selected = 10'b00_0010_0000;
-      "apb": selected = 10'b00_0100_0000;
-      "reset_core": selected = 10'b00_1000_0000;
-      "reset_apb": selected = 10'b01_0000_0000;
-      "divider_phase": selected = 10'b10_0000_0000;
+      "workload": selected = 11'b000_0000_0001;
+      "errors": selected = 11'b000_0000_0010;
+      "framing": selected = 11'b000_0000_0100;
+      "buffers": selected = 11'b000_0000_1000;
+      "latency": selected = 11'b000_0001_0000;
+      "trigger": selected = 11'b000_0010_0000;
+      "apb": selected = 11'b000_0100_0000;
+      "reset_core": selected = 11'b000_1000_0000;
+      "reset_apb": selected = 11'b001_0000_0000;
+      "divider_phase": selected = 11'b010_0000_0000;
+      "metadata": selected = 11'b100_0000_0000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -2491,4 +2859,12 @@ module frl_decoder_tb;
     end
   end
 
+  initial begin
+    #0.001;
+    if (selected[10]) begin
+      run_metadata();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tb/frl_model_pkg.sv b/tb/frl_model_pkg.sv
index 709b74b..ed55ba5 100644
--- a/tb/frl_model_pkg.sv
+++ b/tb/frl_model_pkg.sv
@@ -248,6 +248,8 @@ package frl_model_pkg;
 
   // AUDIO FILTER
 
+  localparam bit [7:0] AUDIO_METADATA = 8'h0D;
+
   function automatic bit is_audio(bit [7:0] packet_type);
     case (packet_type)
       8'h02, 8'h07, 8'h08, 8'h09, 8'h0B, 8'h0C, 8'h0E, 8'h0F: return 1'b1;
@@ -263,6 +265,7 @@ package frl_model_pkg;
     bit [247:0] mask[MAX_PATTERNS];
     bit [MAX_PATTERNS-1:0] enable;
     bit [1:0] last;
+    bit metadata;                 // SEQ_CTRL.METADATA
     bit [MAX_PATTERNS-1:0] stage_select[4];
     int stage;
 
@@ -278,15 +281,20 @@ package frl_model_pkg;
       end
       enable = '0;
       last = '0;
+      metadata = 1'b0;
       for (int s = 0; s < 4; s++)
         stage_select[s] = '0;
       stage = 0;
     endfunction
 
+    function bit audio_packet(bit [7:0] packet_type);
+      return is_audio(packet_type) || (metadata && packet_type == AUDIO_METADATA);
+    endfunction
+
     function bit pattern_matches(int p, decoded_packet packet);
       bit [247:0] data;
       bit [247:0] selected;
-      if (!enable[p] || !is_audio(packet.packet_type()) || packet.header_uncorrectable)
+      if (!enable[p] || !audio_packet(packet.packet_type()) || packet.header_uncorrectable)
         return 1'b0;
       data = packet.trigger_data();
       if (((data ^ value[p]) & mask[p]) != 0)
