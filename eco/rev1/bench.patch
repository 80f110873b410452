diff --git a/design.json b/design.json
index baae95f..97a8a5c 100644
--- a/design.json
+++ b/design.json
@@ -66,15 +66,15 @@
       "+test=workload",
       "+test=mbist",
       "+test=mbist_fault +sram_fault=u_ch2.u_table_b",
-      "+test=loops",
-      "+test=rates",
+      "+test=loops,rates",
       "+test=guard",
       "+test=loads",
       "+test=core_reset",
       "+test=ring_reset",
       "+test=mbist_play",
-      "+test=start",
-      "+test=ring_order"
+      "+test=start,ring_order",
+      "+test=clamp_edges,clamp_bounds,clamp_masked,clamp_flags,clamp_reset,clamp_mbist",
+      "+test=clamp_timing,clamp_mbist_entry"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/designs/jpe_channel.json b/designs/jpe_channel.json
index eb8938f..cff155f 100644
--- a/designs/jpe_channel.json
+++ b/designs/jpe_channel.json
@@ -66,15 +66,15 @@
       "+test=workload",
       "+test=mbist",
       "+test=mbist_fault +sram_fault=u_ch2.u_table_b",
-      "+test=loops",
-      "+test=rates",
+      "+test=loops,rates",
       "+test=guard",
       "+test=loads",
       "+test=core_reset",
       "+test=ring_reset",
       "+test=mbist_play",
-      "+test=start",
-      "+test=ring_order"
+      "+test=start,ring_order",
+      "+test=clamp_edges,clamp_bounds,clamp_masked,clamp_flags,clamp_reset,clamp_mbist",
+      "+test=clamp_timing,clamp_mbist_entry"
     ],
     "instance": "dut.u_ch0"
   },
diff --git a/model/jpe_model_pkg.sv b/model/jpe_model_pkg.sv
index 5eb5fbb..ac6071a 100644
--- a/model/jpe_model_pkg.sv
+++ b/model/jpe_model_pkg.sv
@@ -13,6 +13,8 @@ package jpe_model_pkg;
   localparam int FLAG_DELAYED      = 0;
   localparam int FLAG_DROPPED      = 1;
   localparam int FLAG_LOOP_REFUSED = 2;
+  localparam int FLAG_CLAMPED      = 3;
+  localparam int FLAGS             = 4;
 
   function automatic longint clamp(longint value, longint low, longint high);
     if (value < low)
@@ -38,7 +40,7 @@ package jpe_model_pkg;
     bit [19:0] base_a;
     bit [19:0] base_b;
     bit [11:0] min_pulse;
-    bit [2:0]  flags;
+    bit [FLAGS-1:0] flags;
 
     // TOP DESKEW
     shortint deskew;
@@ -74,7 +76,7 @@ package jpe_model_pkg;
       base_a     = 20'd0;
       base_b     = 20'd0;
       min_pulse  = 12'd0;
-      flags      = 3'b000;
+      flags      = '0;
     endfunction
 
     // REGISTER IMAGES
@@ -192,9 +194,13 @@ package jpe_model_pkg;
     endfunction
 
     // EDGE ACCUMULATOR
-    function longint edge_time(longint unsigned step, bit edge_b, bit [7:0] position);
+    function longint edge_sum(longint unsigned step, bit edge_b, bit [7:0] position);
       longint base = edge_b ? longint'(play_base_b) : longint'(play_base_a);
-      return clamp(base + longint'(deskew) + (longint'(position) << 4) + offset(step, edge_b), 0, TIME_MAX);
+      return base + longint'(deskew) + (longint'(position) << 4) + offset(step, edge_b);
+    endfunction
+
+    function longint edge_time(longint unsigned step, bit edge_b, bit [7:0] position);
+      return clamp(edge_sum(step, edge_b, position), 0, TIME_MAX);
     endfunction
 
     // GUARD AND OUTPUT
@@ -206,9 +212,12 @@ package jpe_model_pkg;
         bit [9:0] code = pattern[10*e +: 10];
         longint unsigned step = 2 * longint'(vector_index) + 1 + e;
         if (code[9]) begin
-          longint t = edge_time(step, e[0], code[7:0]);
+          longint sum = edge_sum(step, e[0], code[7:0]);
+          longint t = clamp(sum, 0, TIME_MAX);
           longint earliest = reference + longint'(play_min_pulse);
           longint g = (t > earliest) ? t : earliest;
+          if (sum < 0 || sum > TIME_MAX)
+            flags[FLAG_CLAMPED] = 1;
           if (g > TIME_MAX) begin
             flags[FLAG_DROPPED] = 1;
           end else begin
@@ -227,8 +236,9 @@ package jpe_model_pkg;
     function string explain(int unsigned m, bit edge_b, bit [7:0] position);
       longint unsigned step = 2 * longint'(m) + 1 + edge_b;
       longint unsigned product = step_product(step);
-      return $sformatf("step %0d record pointer %0d phase %0d offset %0d time %0d (before the guard)",
-                       step, product >> 32, product[31:26], offset(step, edge_b), edge_time(step, edge_b, position));
+      return $sformatf("step %0d record pointer %0d phase %0d offset %0d sum %0d time %0d (before the guard)",
+                       step, product >> 32, product[31:26], offset(step, edge_b), edge_sum(step, edge_b, position),
+                       edge_time(step, edge_b, position));
     endfunction
 
   endclass
diff --git a/model/jpe_model_test.sv b/model/jpe_model_test.sv
index c69ea19..00ff36f 100644
--- a/model/jpe_model_test.sv
+++ b/model/jpe_model_test.sv
@@ -45,7 +45,7 @@ module jpe_model_test;
     result = model.play({pattern_code(1, 0, 0), pattern_code(1, 0, 200)});
     expect_value("order edge A", result[21:0], edge_code(1, 0, 4500));
     expect_value("order edge B", result[43:22], edge_code(1, 0, 4500));
-    expect_value("order flags", model.flags, 3'b001);
+    expect_value("order flags", model.flags, 4'b0001);
 
     // LOOP WRAP
     // Loop 3 to 10 (8 records): index 8 is record 3 again, index 9 record 4.
@@ -118,7 +118,7 @@ module jpe_model_test;
     result = model.play({pattern_code(1, 1, 128), pattern_code(1, 1, 0)});
     expect_value("saturated edge A", result[21:0], edge_code(1, 1, 1048575));
     expect_value("dropped edge B", result[43:22], 0);
-    expect_value("drop flags", model.flags, 3'b010);
+    expect_value("drop flags", model.flags, 4'b0010);
 
     // EMPTY CYCLES
     // Five empty vectors hold R at -4096, so A at 0 with MIN_PULSE 4095 leaves at 0 + base.
@@ -139,6 +139,38 @@ module jpe_model_test;
     result = model.play({pattern_code(1, 0, 5), pattern_code(1, 1, 7)});
     expect_value("low deskew A", result[21:0], edge_code(1, 1, 0));
     expect_value("low deskew B", result[43:22], edge_code(1, 0, 4095));
+    expect_value("low deskew flags", model.flags, 4'b1011);
+
+    // CLAMP BOUNDS
+    // Records {0, 1000} give A no offset and B 1000. With deskew -1000, BASE_A 1000 and BASE_B
+    // 1048575, both edges at position 0 sum exactly to the limits, 0 and 1048575, and one step of 16
+    // further on B is clamped.
+    for (int w = 0; w < 8; w++)
+      model.write_word(w, {16'd0, 16'd1000});
+    model.base_a = 20'd1000;
+    model.base_b = 20'd1048575;
+    model.min_pulse = 12'd0;
+    model.deskew = -1000;
+    model.flags = '0;
+    void'(model.arm());
+    result = model.play({pattern_code(1, 1, 0), pattern_code(1, 0, 0)});
+    expect_value("edge A at 0", result[21:0], edge_code(1, 0, 0));
+    expect_value("edge B at 1048575", result[43:22], edge_code(1, 1, 1048575));
+    expect_value("flags on the limits", model.flags, 4'b0000);
+    result = model.play({pattern_code(0, 1, 1), 10'd0});
+    expect_value("flags with a disabled edge past the limit", model.flags, 4'b0000);
+    result = model.play({pattern_code(1, 1, 1), 10'd0});
+    expect_value("edge B one step past the limit", result[43:22], edge_code(1, 1, 1048575));
+    expect_value("flags one step past the limit", model.flags, 4'b1000);
+
+    // One below 0 on edge A, from an offset of -1
+    for (int w = 0; w < 8; w++)
+      model.write_word(w, {16'hFFFF, 16'd1000});
+    model.flags = '0;
+    void'(model.arm());
+    result = model.play({10'd0, pattern_code(1, 0, 0)});
+    expect_value("edge A at -1", result[21:0], edge_code(1, 0, 0));
+    expect_value("flags at -1", model.flags, 4'b1000);
 
     if (errors == 0)
       $display("MODEL PASS");
diff --git a/tb/jpe_edge_checker.sv b/tb/jpe_edge_checker.sv
index bc7abad..1301489 100644
--- a/tb/jpe_edge_checker.sv
+++ b/tb/jpe_edge_checker.sv
@@ -63,7 +63,7 @@ module jpe_edge_checker (
   function automatic longint first_mismatch(jpe_playback play, jpe_channel_model model, longint deskew_switch);
     longint at;
     for (at = play.start; at + LATENCY < play.window_end; at++) begin
-      bit [2:0] flags = model.flags;
+      bit [FLAGS-1:0] flags = model.flags;
       if (play.deskew_change && at == deskew_switch)
         model.deskew = play.deskew_new;
       if (model.play(pattern_of(play.channel, at)) != edge_of(play.channel, at + LATENCY) || at > play.stop_high) begin
diff --git a/tb/jpe_tb.sv b/tb/jpe_tb.sv
index d2a7b1d..03732a1 100644
--- a/tb/jpe_tb.sv
+++ b/tb/jpe_tb.sv
@@ -503,9 +503,9 @@ module jpe_tb;
     expect_register(channel + 1, REG_CH_FLAGS, 32'(channel_model[channel].flags), $sformatf("CH_FLAGS of channel %0d", channel));
   endtask
 
-  task automatic clear_channel_flags(int channel);
-    write_register(channel + 1, REG_CH_FLAGS, 32'd7);
-    channel_model[channel].flags = 3'd0;
+  task automatic clear_channel_flags(int channel, bit [FLAGS-1:0] mask = '1);
+    write_register(channel + 1, REG_CH_FLAGS, 32'(mask));
+    channel_model[channel].flags &= ~mask;
   endtask
 
   task automatic expect_stopped(string name);
@@ -1664,33 +1664,737 @@ module jpe_tb;
     expect_stopped("start");
   endtask
 
+  // CLAMP FLAG
+  localparam bit [FLAGS-1:0] CLAMPED = 4'b1000;
+
+  // One setting of a channel, played in every vector: every record of the case's loop holds the
+  // same two offsets, so that at rate 1 with the unity row each edge gets its own offset.
+  typedef struct {
+    string    name;
+    int       base_a;
+    int       base_b;
+    int       deskew;
+    int       offset_a;
+    int       offset_b;
+    bit [9:0] code_a;
+    bit [9:0] code_b;
+    bit       clamps;
+  } clamp_case_t;
+
+  task automatic script_patterns(bit [3:0] mask);
+    for (int c = 0; c < CHANNELS; c++)
+      if (mask[c]) begin
+        driver.mode[c] = PATTERN_SCRIPT;
+        driver.clear(c);
+      end
+  endtask
+
+  task automatic place_repeated(bit [3:0] mask, longint from, int count, bit [19:0] vector);
+    for (int c = 0; c < CHANNELS; c++)
+      if (mask[c])
+        for (int i = 0; i < count; i++)
+          driver.place(c, from + i, '{vector});
+  endtask
+
+  task automatic expect_flags(int channel, bit [FLAGS-1:0] expected, string name);
+    expect_register(channel + 1, REG_CH_FLAGS, 32'(expected), $sformatf("%s: CH_FLAGS of channel %0d", name, channel));
+  endtask
+
+  // The model's flags after a playback against what the test built the playback to give
+  function automatic void expect_model_flags(int channel, bit [FLAGS-1:0] expected, string name);
+    if (channel_model[channel].flags != expected)
+      fail($sformatf("%s: the model gives channel %0d the flags %b, the test expects %b", name, channel,
+                     channel_model[channel].flags, expected));
+  endfunction
+
+  // Case k takes records 8k to 8k+7 with its two offsets, and row 0 is the unity row.
+  task automatic load_clamp_records(clamp_case_t cases[$]);
+    bit [31:0] words [$];
+    bit [63:0] rows [$];
+    foreach (cases[k])
+      repeat (4)
+        words.push_back({16'(cases[k].offset_a), 16'(cases[k].offset_b)});
+    load(0, 1, SELECT_RECORDS, 0, words);
+    rows.push_back(unity_row());
+    load_rows(1, 0, 0, rows);
+  endtask
+
+  // Every channel plays every case once, starting at another case, so channel 0 meets all of them.
+  task automatic play_clamp_cases(string name, clamp_case_t cases[$]);
+    localparam int VECTORS = 16;
+    longint start;
+
+    load_clamp_records(cases);
+    script_patterns(4'hF);
+    for (int phase = 0; phase < cases.size(); phase++) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        int k = (phase + c) % cases.size();
+        configure(c, 32'hFFFF_FFFF, 8 * k, 8 * k + 7, cases[k].base_a, cases[k].base_b, 0);
+        set_deskew(c, cases[k].deskew);
+        driver.clear(c);
+      end
+      arm_and_start(4'hF, $sformatf("%s, round %0d", name, phase), start);
+      for (int c = 0; c < CHANNELS; c++) begin
+        int k = (phase + c) % cases.size();
+        place_repeated(4'(1 << c), start, VECTORS, {cases[k].code_b, cases[k].code_a});
+      end
+      wait_until(start + VECTORS + 4);
+      stop_channels(4'hF);
+      judge();
+
+      for (int c = 0; c < CHANNELS; c++) begin
+        int k = (phase + c) % cases.size();
+        string what = $sformatf("%s, %s", name, cases[k].name);
+        expect_model_flags(c, cases[k].clamps ? CLAMPED : '0, what);
+        expect_flags(c, channel_model[c].flags, what);
+        if (channel_model[c].flags != 0) begin
+          clear_channel_flags(c);
+          expect_flags(c, 0, $sformatf("%s, after clearing", what));
+        end
+      end
+    end
+  endtask
+
+  // CLAMPS ABOVE AND BELOW
+  // Base, deskew, position and offset each decide one case. The partner edge stays within the
+  // cycle of the clamped one, or is disabled, so that the guard neither delays nor drops an edge.
+  task automatic test_clamp_edges();
+    clamp_case_t cases [$];
+    cases.push_back('{"edge A above by its offset", 1040000, 500000, 2000, 6000, 0, code(1, 0, 255), code(0, 1, 0), 1});
+    cases.push_back('{"edge A below by the deskew", 3000, 5000, -5000, 0, 0, code(1, 1, 10), code(1, 0, 100), 1});
+    cases.push_back('{"edge B above by its position", 1046000, 1048000, 0, 0, 0, code(1, 0, 0), code(1, 1, 40), 1});
+    cases.push_back('{"edge B below by its offset", 0, 0, 1000, 0, -3000, code(0, 0, 0), code(1, 1, 0), 1});
+    cases.push_back('{"edge A at the largest sum", 1048575, 1015808, 32767, 32767, 0, code(1, 1, 255), code(1, 0, 0), 1});
+    cases.push_back('{"edge B at the smallest sum", 0, 0, -32768, 0, -32768, code(0, 1, 0), code(1, 0, 0), 1});
+    play_clamp_cases("clamp_edges", cases);
+  endtask
+
+  // EDGES ON THE LIMITS
+  // Sums of exactly 0 and 1048575 set nothing, some of them from a nominal time beyond the limit
+  // that the offset brings back. One step further on either side sets the flag.
+  task automatic test_clamp_bounds();
+    clamp_case_t cases [$];
+    cases.push_back('{"both edges at 0", 2000, 3000, -3000, 1000, 0, code(1, 0, 0), code(1, 1, 0), 0});
+    cases.push_back('{"both edges at 1048575", 1046575, 1048575, 2000, 0, -2000, code(1, 1, 0), code(1, 0, 0), 0});
+    cases.push_back('{"edge A at -1", 0, 0, 0, -1, 0, code(1, 0, 0), code(1, 1, 0), 1});
+    cases.push_back('{"edge B at 1048576", 1048575, 1048560, 0, 0, 0, code(1, 0, 0), code(1, 1, 1), 1});
+    cases.push_back('{"edge B at -1", 0, 0, -1, 0, 0, code(0, 1, 0), code(1, 0, 0), 1});
+    cases.push_back('{"edge A at 1048576", 1048575, 0, 1, 0, 0, code(1, 1, 0), code(0, 0, 0), 1});
+    play_clamp_cases("clamp_bounds", cases);
+  endtask
+
+  // SETTINGS FOR THE FLAG TESTS
+  // Zero offsets, BASE_A 1044000, BASE_B 1048575 and MIN_PULSE 4095. Edge B at position 0 sits
+  // exactly on the limit and clamps from position 1 on. The six flag vectors, the last in cycle n,
+  // give a delay in cycle n-4, a drop in cycle n-2 and a clamp in cycle n.
+  localparam bit [19:0] CLAMP_VECTOR = {1'b1, 1'b1, 8'd1, 10'd0};   // edge B at position 1
+
+  task automatic place_flag_vectors(bit [3:0] mask, longint last);
+    bit [19:0] vectors [$];
+    vectors = '{{10'd0, code(1, 0, 255)},
+                {10'd0, code(1, 0, 0)},
+                20'd0,
+                {code(1, 1, 0), code(1, 0, 255)},
+                20'd0,
+                CLAMP_VECTOR};
+    for (int c = 0; c < CHANNELS; c++)
+      if (mask[c])
+        driver.place(c, last - 5, vectors);
+  endtask
+
+  task automatic prepare_flag_playback(bit [3:0] mask);
+    bit [63:0] rows [$];
+    load(0, 1, SELECT_RECORDS, 0, '{32'd0, 32'd0, 32'd0, 32'd0});
+    rows.push_back(unity_row());
+    load_rows(1, 0, 0, rows);
+    for (int c = 0; c < CHANNELS; c++)
+      if (mask[c])
+        configure(c, 32'hFFFF_FFFF, 0, 7, 1044000, 1048575, 4095);
+    script_patterns(mask);
+  endtask
+
+  // ENABLES
+  // Clamping codes with the enable set reach the channel while it is idle, while it is armed up to
+  // the vector before its start, and after its stop. Played vectors clamp only in the disabled edge.
+  task automatic test_clamp_masked();
+    bit [63:0] rows [$];
+    bit [19:0] clamping;
+    bit [19:0] played [3];
+    longint start;
+
+    load(0, 1, SELECT_RECORDS, 0, '{32'd0, 32'd0, 32'd0, 32'd0});
+    rows.push_back(unity_row());
+    load_rows(1, 0, 0, rows);
+    for (int c = 0; c < CHANNELS; c++)
+      configure(c, 32'hFFFF_FFFF, 0, 7, 1048000, 1048000, 0);
+    script_patterns(4'hF);
+
+    // Both edges clamp from position 36 on.
+    clamping  = {code(1, 1, 255), code(1, 0, 255)};
+    played[0] = {code(0, 1, 255), code(1, 0, 20)};
+    played[1] = {code(1, 1, 30), code(0, 0, 255)};
+    played[2] = {code(1, 1, 10), code(1, 0, 0)};
+
+    place_repeated(4'hF, cycle + 1, 6 * arm_lead(), clamping);
+    wait_cycles(100);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, 0, "clamp_masked, idle channel");
+
+    extra_lead = 200;
+    arm_and_start(4'hF, "clamp_masked", start);
+    extra_lead = 0;
+    for (int i = 0; i < 30; i++)
+      place_repeated(4'hF, start + i, 1, played[i % 3]);
+    place_repeated(4'hF, start + 30, 2 * arm_lead(), played[2]);
+    expect_flags(0, 0, "clamp_masked, armed before the start");
+    if (cycle >= start)
+      fail("clamp_masked: the read of an armed channel came after its start");
+    wait_until(start + 40);
+    stop_channels(4'hF);
+    place_repeated(4'hF, playing[0].stop_high + 1, 200, clamping);
+    wait_until(playing[0].stop_high + 150);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, 0, "clamp_masked, after the stop");
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, 0, "clamp_masked");
+      expect_channel_flags(c);
+    end
+
+    // The same codes set the flag once they are played.
+    script_patterns(4'hF);
+    arm_and_start(4'hF, "clamp_masked, played", start);
+    place_repeated(4'hF, start, 4, clamping);
+    wait_until(start + 20);
+    stop_channels(4'hF);
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, CLAMPED, "clamp_masked, played clamping codes");
+      expect_channel_flags(c);
+    end
+  endtask
+
+  // WRITE ONE TO CLEAR
+  task automatic test_clamp_flags();
+    longint start;
+
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, 0, "clamp_flags, reset value");
+    prepare_flag_playback(4'hF);
+
+    // loop refused, bit 2
+    for (int c = 0; c < CHANNELS; c++)
+      configure(c, 32'hFFFF_FFFF, 0, 6, 1044000, 1048575, 4095);
+    arm_and_start(4'hF, "clamp_flags, loop refused", start);
+    wait_until(start + 20);
+    expect_seq_flags("clamp_flags");
+
+    // delay, drop and clamp, bits 0, 1 and 3
+    for (int c = 0; c < CHANNELS; c++)
+      configure(c, 32'hFFFF_FFFF, 0, 7, 1044000, 1048575, 4095);
+    arm_and_start(4'hF, "clamp_flags, every flag", start);
+    place_flag_vectors(4'hF, start + 14);
+    wait_until(start + 30);
+    stop_channels(4'hF);
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, 4'b1111, "clamp_flags, every flag");
+      expect_channel_flags(c);
+    end
+
+    // bit 3 alone
+    for (int c = 0; c < CHANNELS; c++) begin
+      clear_channel_flags(c, CLAMPED);
+      expect_flags(c, 4'b0111, "clamp_flags, 1 written to bit 3");
+      clear_channel_flags(c, 0);
+      expect_flags(c, 4'b0111, "clamp_flags, 0 written");
+    end
+    arm_and_start(4'hF, "clamp_flags, clamp again", start);
+    place_repeated(4'hF, start, 8, CLAMP_VECTOR);
+    wait_until(start + 20);
+    stop_channels(4'hF);
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, 4'b1111, "clamp_flags, clamp again");
+      expect_channel_flags(c);
+      clear_channel_flags(c, 4'b0111);
+      expect_flags(c, CLAMPED, "clamp_flags, 1 written to bits 0 to 2");
+      write_register(c + 1, REG_CH_FLAGS, 32'hFFFF_FFF0);
+      expect_flags(c, CLAMPED, "clamp_flags, 1 written to bits 31 to 4");
+    end
+
+    // A clear while clamps go on leaves bit 3 set and clears bit 0 of the same write.
+    arm_and_start(4'hF, "clamp_flags, clear while clamping", start);
+    place_flag_vectors(4'hF, start + 14);
+    place_repeated(4'hF, start + 20, 6 * arm_lead(), CLAMP_VECTOR);
+    wait_until(start + 40);
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_flags(c, 4'b1011, "clamp_flags, before a clear while clamping");
+      write_register(c + 1, REG_CH_FLAGS, 32'(4'b1001));
+      expect_flags(c, 4'b1010, "clamp_flags, bits 0 and 3 cleared while clamping");
+    end
+    stop_channels(4'hF);
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, 4'b1011, "clamp_flags, clear while clamping");
+      channel_model[c].flags = 4'b1010;
+      clear_channel_flags(c, CLAMPED);
+      expect_flags(c, 4'b0010, "clamp_flags, bit 3 cleared after the stop");
+      clear_channel_flags(c);
+      expect_channel_flags(c);
+    end
+
+    same_cycle_clear();
+  endtask
+
+  // SET AND CLEAR IN ONE CYCLE
+  // A delay in cycle last-lead and a clamp in cycle last set bits 0 and 3 in one cycle when lead is
+  // the number of cycles by which bit 3 leads the guard's flags of its own vector.
+  task automatic place_paired_vectors(longint last, int lead);
+    driver.place(0, last - lead - 1, '{{10'd0, code(1, 0, 255)}, {10'd0, code(1, 0, 0)}});
+    driver.place(0, last, '{CLAMP_VECTOR});
+  endtask
+
+  // Moves delay by step towards the boundary, and halves the step at every turn.
+  function automatic void walk(inout int delay, inout int step, inout int direction, input int towards);
+    if (direction != 0 && towards != direction && step > 1)
+      step /= 2;
+    direction = towards;
+    delay += towards * step;
+  endfunction
+
+  // The lead is first found from reads alone: with the wrong lead, a read near the rise of the two
+  // bits sees one without the other. Then a W1C write of both bits is moved across their set, and
+  // both must always end alike, so that in the cycle in which they meet bit 3 stays set like bit 0.
+  task automatic same_cycle_clear();
+    localparam int TRIALS = 100;
+    localparam int SETTLED = 16;
+    longint start;
+    int lead = 3;
+    int delay = 20;
+    int step = 8;
+    int direction = 0;
+    int settled = 0;
+    bit broken = 0;
+    bit [1:0] seen = 2'b00;
+    bit [FLAGS-1:0] value;
+    ring_frame_t result;
+    ring_frame_t frames [$];
+
+    arm_and_start(4'b0001, "clamp_flags, set and clear in one cycle", start);
+    wait_until(start + 4);
+    for (int trial = 0; trial < TRIALS && settled < SETTLED; trial++) begin
+      access(1, 1, REG_CH_FLAGS, 32'(4'b1001), result);
+      wait_cycles(RESPONSE_CYCLES);
+      @(negedge ring_clk);
+      place_paired_vectors(cycle + delay, lead);
+      access(1, 0, REG_CH_FLAGS, 0, result);
+      value = result.read_data[FLAGS-1:0];
+      case ({value[3], value[0]})
+        2'b00: begin
+          seen[0] = 1;
+          walk(delay, step, direction, -1);
+        end
+        2'b11: begin
+          seen[1] = 1;
+          walk(delay, step, direction, 1);
+        end
+        2'b10: begin
+          lead++;
+          seen = 2'b00;
+          settled = 0;
+        end
+        default: begin
+          lead--;
+          seen = 2'b00;
+          settled = 0;
+        end
+      endcase
+      if (seen == 2'b11)
+        settled++;
+      if (lead < 1 || lead > 5) begin
+        fail($sformatf("clamp_flags: no lead from 1 to 5 cycles sets bit 0 and bit 3 in one cycle (CH_FLAGS %b)", value));
+        broken = 1;
+        break;
+      end
+    end
+    if (!broken && settled < SETTLED) begin
+      fail("clamp_flags: the reads did not settle on one cycle for bits 0 and 3");
+      broken = 1;
+    end
+    if (!broken)
+      $display("clamp_flags: bit 3 leads the guard's flags of its own vector by %0d cycles", lead);
+
+    delay = 64;
+    step = 8;
+    direction = 0;
+    seen = 2'b00;
+    settled = 0;
+    for (int trial = 0; trial < TRIALS && settled < SETTLED && !broken; trial++) begin
+      access(1, 1, REG_CH_FLAGS, 32'(4'b1001), result);
+      wait_cycles(RESPONSE_CYCLES);
+      @(negedge ring_clk);
+      place_paired_vectors(cycle + delay, lead);
+      frames.delete();
+      frames.push_back(write_frame(1, REG_CH_FLAGS, 32'(4'b1001)));
+      frames.push_back(read_frame(1, REG_CH_FLAGS));
+      frames[1].gap = 8;
+      exchange(frames);
+      if (frames[0].status != STATUS_ACK || frames[1].status != STATUS_ACK) begin
+        fail($sformatf("clamp_flags: W1C write and read have status %h and %h", frames[0].status, frames[1].status));
+        broken = 1;
+        break;
+      end
+      value = frames[1].read_data[FLAGS-1:0];
+      case ({value[3], value[0]})
+        2'b00: begin
+          seen[0] = 1;
+          walk(delay, step, direction, 1);
+        end
+        2'b11: begin
+          seen[1] = 1;
+          walk(delay, step, direction, -1);
+        end
+        default: begin
+          fail($sformatf("clamp_flags: bits 0 and 3, set in one cycle and cleared by one write, read %b and %b",
+                         value[0], value[3]));
+          broken = 1;
+          break;
+        end
+      endcase
+      if (seen == 2'b11)
+        settled++;
+    end
+    if (!broken && settled < SETTLED)
+      fail("clamp_flags: the W1C write never met the set of bits 0 and 3");
+    stop_channels(4'b0001);
+    judge();
+    expect_model_flags(0, 4'b1001, "clamp_flags, set and clear in one cycle");
+    if (!broken) begin
+      channel_model[0].flags = value;
+      expect_channel_flags(0);
+    end
+  endtask
+
+  // CORE AND RING RESETS
+  task automatic test_clamp_reset();
+    longint start;
+    longint entered;
+    ring_frame_t result;
+
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, 0, "clamp_reset, after power-on");
+    prepare_flag_playback(4'hF);
+    arm_and_start(4'hF, "clamp_reset, clamping", start);
+    place_repeated(4'hF, start, 3 * arm_lead(), CLAMP_VECTOR);
+    wait_until(start + 40);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, CLAMPED, "clamp_reset, while clamping");
+    stop_channels(4'hF);
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, CLAMPED, "clamp_reset, clamping");
+      expect_channel_flags(c);
+    end
+
+    // A ring reset alone keeps the flag, and the first frame after it is served.
+    wait_ring(4);
+    ring_rst_n = 1'b0;
+    wait_ring(6);
+    ring_rst_n = 1'b1;
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_channel_flags(c);
+
+    // A core reset in mid-playback clears it, with clamping codes still arriving.
+    script_patterns(4'hF);
+    arm_and_start(4'hF, "clamp_reset, until a core reset", start);
+    place_repeated(4'hF, start, 6 * arm_lead(), CLAMP_VECTOR);
+    wait_until(start + 40);
+    assert_core_reset(entered);
+    cut_playbacks(entered - LATENCY, entered - LATENCY);
+    wait_cycles(30);
+    release_core_reset();
+    access(1, 0, REG_CH_FLAGS, 0, result);
+    if (result.status == STATUS_ACK)
+      expect_value("clamp_reset: CH_FLAGS of channel 0 read right after the core reset", result.read_data, 0);
+    else if (result.status != (STATUS_ACK | STATUS_NOT_READY))
+      fail($sformatf("clamp_reset: CH_FLAGS read right after the core reset has status %h", result.status));
+    wait_ring(8);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, 0, "clamp_reset, after the core reset");
+    wait_cycles(100);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, 0, "clamp_reset, stopped with clamping codes");
+    judge();
+    forget_settings();
+  endtask
+
+  // MEMORY BIST
+  // Channels 1 and 3 enter MBIST mode with the flag set and channels 0 and 2 with it clear. Clamping
+  // codes with the enable set arrive on every channel through the whole run.
+  task automatic test_clamp_mbist();
+    longint start;
+    longint rise;
+    longint done_at;
+    bit [63:0] rows [$];
+
+    prepare_flag_playback(4'hF);
+    arm_and_start(4'b1010, "clamp_mbist, before MBIST", start);
+    place_repeated(4'b1010, start, 8, CLAMP_VECTOR);
+    wait_until(start + 20);
+    stop_channels(4'b1010);
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, c[0] ? CLAMPED : '0, "clamp_mbist, before MBIST");
+      expect_channel_flags(c);
+    end
+
+    script_patterns(4'hF);
+    place_repeated(4'hF, cycle + 1, MBIST_TIMEOUT, CLAMP_VECTOR);
+    mbist_en = 1'b1;
+    rise = cycle;
+    for (int c = 0; c < CHANNELS; c++)
+      channel_model[c].forget_memory();
+    wait_cycles(200);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, channel_model[c].flags, "clamp_mbist, while the run goes on");
+    wait_mbist_done(rise, done_at);
+    expect_value("clamp_mbist: mbist_fail", mbist_fail, 0);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, channel_model[c].flags, "clamp_mbist, run done");
+    mbist_en = 1'b0;
+    wait_cycles(40);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, channel_model[c].flags, "clamp_mbist, after MBIST mode");
+    judge();
+
+    // The flag works again once records and coefficients are loaded again.
+    for (int c = 0; c < CHANNELS; c++)
+      clear_channel_flags(c);
+    prepare_flag_playback(4'hF);
+    arm_and_start(4'hF, "clamp_mbist, after MBIST", start);
+    place_repeated(4'hF, start, 8, CLAMP_VECTOR);
+    wait_until(start + 20);
+    stop_channels(4'hF);
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, CLAMPED, "clamp_mbist, after MBIST");
+      expect_channel_flags(c);
+    end
+  endtask
+
+  // ENTRY INTO MBIST MODE
+  // With k the first cycle of MBIST mode, the vectors up to cycle k+7 are still played. Channels 0
+  // and 2 get a single clamping vector in cycle k+7, and channels 1 and 3 one in every cycle from
+  // k+8 on, into the SRAM march. k is found at the pins: every played vector has edge A enabled, so
+  // edge_out is nonzero up to cycle k and all zero from k+1.
+  task automatic test_clamp_mbist_entry();
+    localparam bit [19:0] PLAIN_VECTOR = {10'd0, 1'b1, 1'b0, 8'd0};   // edge A at BASE_A
+    localparam int VECTORS = 600;
+    localparam int SEARCH_CYCLES = 20;
+    longint start;
+    longint rise;
+    longint entered = -1;
+
+    prepare_flag_playback(4'hF);
+    arm_and_start(4'hF, "clamp_mbist_entry", start);
+    place_repeated(4'hF, start, VECTORS, PLAIN_VECTOR);
+    wait_until(start + 40);
+
+    mbist_en = 1'b1;
+    rise = cycle;
+    cut_playbacks(rise - LATENCY, rise + STOP_CYCLES);
+    for (int c = 0; c < CHANNELS; c++)
+      channel_model[c].forget_memory();
+
+    // first cycle of MBIST mode
+    for (int i = 0; i < SEARCH_CYCLES && entered < 0; i++) begin
+      int quiet = 0;
+      wait_cycles(1);
+      for (int c = 0; c < CHANNELS; c++)
+        if (edge_out[44*c +: 44] === 44'd0)
+          quiet++;
+      if (quiet == CHANNELS)
+        entered = cycle - 1;
+      else if (quiet != 0)
+        fail($sformatf("clamp_mbist_entry: edge_out of %0d channels fell to zero in cycle %0d, of the others not", quiet, cycle));
+    end
+    if (entered < 0) begin
+      fail($sformatf("clamp_mbist_entry: edge_out is not all zero within %0d cycles of the rise of mbist_en", SEARCH_CYCLES));
+      mbist_en = 1'b0;
+      return;
+    end
+    if (entered < rise + 2)
+      fail($sformatf("clamp_mbist_entry: MBIST mode began in cycle %0d, ahead of the synchronized mbist_en (pin raised in cycle %0d)",
+                     entered, rise));
+    $display("clamp_mbist_entry: MBIST mode began in cycle %0d, %0d cycles after mbist_en rose", entered, entered - rise);
+
+    place_repeated(4'b0101, entered + 7, 1, CLAMP_VECTOR);
+    place_repeated(4'b1010, entered + 8, VECTORS, CLAMP_VECTOR);
+    wait_until(entered + 12);
+    judge();
+    for (int c = 0; c < CHANNELS; c++) begin
+      expect_model_flags(c, '0, "clamp_mbist_entry, vectors seen at edge_out");
+      channel_model[c].flags = c[0] ? '0 : CLAMPED;
+      expect_flags(c, channel_model[c].flags, "clamp_mbist_entry, after cycle k+11");
+    end
+
+    wait_cycles(200);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, channel_model[c].flags, "clamp_mbist_entry, during the march");
+
+    // aborted run
+    mbist_en = 1'b0;
+    wait_cycles(40);
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flags(c, channel_model[c].flags, "clamp_mbist_entry, after MBIST mode");
+    expect_stopped("clamp_mbist_entry");
+    judge();
+  endtask
+
+  // CYCLE OF THE FLAG
+  // A ring read samples CH_FLAGS in one cycle somewhere between its header and its first data byte,
+  // so bit 3 is timed against the guard's flags, which it leads by three cycles. With the flag vectors
+  // ending in cycle n, a read sampled in cycle s gives bit 0 from s = n+3, bit 3 from n+4 and bit 1
+  // from n+5, so it can only read 0000, 0001, 1001 or 1011. The test moves n against the read until
+  // it has seen both 0001 and 1001, which fixes bit 3 to cycle n+4 against the guard. A lead of two
+  // cycles never reads 1001, and one of four never reads 0001.
+  task automatic test_clamp_timing();
+    localparam int TRIALS = 60;
+    longint start;
+    longint last;
+    longint frame_start;
+    int     delay = 20;
+    int     step = 8;
+    int     direction = 0;
+    bit     seen_before = 0;
+    bit     seen_first = 0;
+    int     seen [2**FLAGS];
+    ring_frame_t result;
+
+    prepare_flag_playback(4'b0001);
+    arm_and_start(4'b0001, "clamp_timing", start);
+    wait_until(start + 4);
+    for (int trial = 0; trial < TRIALS && !(seen_before && seen_first); trial++) begin
+      bit [FLAGS-1:0] value;
+      access(1, 1, REG_CH_FLAGS, 32'(4'b1011), result);
+      if (result.status != STATUS_ACK)
+        fail($sformatf("clamp_timing: CH_FLAGS clear has status %h", result.status));
+      wait_cycles(RESPONSE_CYCLES);
+
+      @(negedge ring_clk);
+      frame_start = cycle;
+      last = frame_start + delay;
+      place_flag_vectors(4'b0001, last);
+      access(1, 0, REG_CH_FLAGS, 0, result);
+      value = result.read_data[FLAGS-1:0];
+      seen[value]++;
+      if (result.status != STATUS_ACK || result.read_data[31:FLAGS] != 0) begin
+        fail($sformatf("clamp_timing: CH_FLAGS read has status %h and value %h", result.status, result.read_data));
+        break;
+      end
+      case (value)
+        4'b0000: walk(delay, step, direction, -1);
+        4'b0001: begin
+          seen_before = 1;
+          walk(delay, step, direction, -1);
+        end
+        4'b1001: begin
+          seen_first = 1;
+
+          // from the header at node 1 to the status word
+          if (last + 4 < result.status_cycle - int'(11 * RING_PERIOD / core_period) - 2 || last + 4 > result.status_cycle)
+            fail($sformatf("clamp_timing: a read whose status word entered in cycle %0d sampled cycle %0d", result.status_cycle,
+                           last + 4));
+          walk(delay, step, direction, 1);
+        end
+        4'b1011: walk(delay, step, direction, 1);
+        default: begin
+          fail($sformatf("clamp_timing: CH_FLAGS reads %b with the flag vectors ending %0d cycles after the read was sent, %s",
+                         value, delay, "expected 0000, 0001, 1001 or 1011"));
+          break;
+        end
+      endcase
+      wait_cycles(4);
+    end
+    if (!seen_before)
+      fail("clamp_timing: no read gave 0001, so bit 3 leads the guard's flags of its own vector by four cycles or more, not three");
+    if (!seen_first)
+      fail("clamp_timing: no read gave 1001, so bit 3 leads the guard's flags of its own vector by two cycles or less, not three");
+    if (!(seen_before && seen_first))
+      $display("clamp_timing: reads gave 0000 %0d times, 0001 %0d, 1001 %0d, 1011 %0d", seen[0], seen[1], seen[9], seen[11]);
+    stop_channels(4'b0001);
+    judge();
+    expect_model_flags(0, 4'b1011, "clamp_timing");
+    expect_channel_flags(0);
+  endtask
+
   // RUN
+  // +test takes a list such as "loops,rates", since the sign-off bench allows twelve runs. Each test
+  // starts from power-on.
+  task automatic run_test(string name);
+    case (name)
+      "workload":          test_workload();
+      "mbist":             test_mbist(0);
+      "mbist_fault":       test_mbist(1);
+      "loops":             test_loops();
+      "rates":             test_rates();
+      "guard":             test_guard();
+      "loads":             test_loads();
+      "core_reset":        test_core_reset();
+      "ring_reset":        test_ring_reset();
+      "mbist_play":        test_mbist_play();
+      "start":             test_start();
+      "ring_order":        test_ring_order();
+      "clamp_edges":       test_clamp_edges();
+      "clamp_bounds":      test_clamp_bounds();
+      "clamp_masked":      test_clamp_masked();
+      "clamp_flags":       test_clamp_flags();
+      "clamp_reset":       test_clamp_reset();
+      "clamp_mbist":       test_clamp_mbist();
+      "clamp_timing":      test_clamp_timing();
+      "clamp_mbist_entry": test_clamp_mbist_entry();
+      default:             fail($sformatf("no test named %s", name));
+    endcase
+  endtask
+
+  function automatic int all_errors();
+    return errors + host.errors + edge_check.errors;
+  endfunction
+
   initial begin
+    string names [$];
+    int    from = 0;
+
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    power_on();
-    case (test)
-      "workload":    test_workload();
-      "mbist":       test_mbist(0);
-      "mbist_fault": test_mbist(1);
-      "loops":       test_loops();
-      "rates":       test_rates();
-      "guard":       test_guard();
-      "loads":       test_loads();
-      "core_reset":  test_core_reset();
-      "ring_reset":  test_ring_reset();
-      "mbist_play":  test_mbist_play();
-      "start":       test_start();
-      "ring_order":  test_ring_order();
-      default:       fail($sformatf("no test named %s", test));
-    endcase
-    judge();
-    errors += host.errors + edge_check.errors;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        names.push_back(test.substr(from, i - 1));
+        from = i + 1;
+      end
+
+    foreach (names[t]) begin
+      int errors_before = all_errors();
+      if (t > 0) begin
+        script_patterns(4'hF);
+        for (int c = 0; c < CHANNELS; c++)
+          driver.mode[c] = PATTERN_ZERO;
+        extra_lead = 0;
+      end
+      power_on();
+      run_test(names[t]);
+      judge();
+      if (names.size() > 1)
+        $display("TEST %s %s", names[t], all_errors() == errors_before ? "PASS" : "FAIL");
+    end
     $display("FIGURE cycles %0d", cycle);
-    if (errors == 0)
+    if (all_errors() == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL %0d errors in %s", errors, test);
+      $display("BENCH FAIL %0d errors in %s", all_errors(), test);
     $finish;
   end
 
diff --git a/tb/jpe_tb_pkg.sv b/tb/jpe_tb_pkg.sv
index 8da0d8d..68555c2 100644
--- a/tb/jpe_tb_pkg.sv
+++ b/tb/jpe_tb_pkg.sv
@@ -51,7 +51,8 @@ package jpe_tb_pkg;
   localparam bit [31:0] LD_REFUSED      = 32'h0000_0100;
   localparam bit [31:0] LD_BUSY         = 32'h0000_0001;
 
-  localparam bit [31:0] ID_VALUE = 32'h4A50_0100;
+  localparam bit [3:0]  METAL_REVISION = 4'd1;
+  localparam bit [31:0] ID_VALUE = {16'h4A50, 8'h01, METAL_REVISION, 4'h0};
   localparam bit [31:0] KIND_TOP     = 32'd0;
   localparam bit [31:0] KIND_CHANNEL = 32'd1;
 
@@ -126,7 +127,7 @@ package jpe_tb_pkg;
     longint           stop;
     longint           first_output;
     int               edges;
-    bit [2:0]         flags;        // the model's flags once the playback has ended
+    bit [FLAGS-1:0]   flags;        // the model's flags once the playback has ended
     bit               every_edge;   // every played vector had both edges enabled
 
     function new(int channel, string name, jpe_channel_model model, longint start);
