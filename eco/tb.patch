diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/*.hex"
+      "build/eco/cases/*.hex"
     ],
     "seconds": 40,
     "plusargs": [
@@ -79,7 +79,7 @@
       "+test=reset_aud +seed=4",
       "+test=reset_sweep +seed=5",
       "+test=idle_config +seed=6",
-      "+test=windows +seed=7"
+      "+test=windows +seed=7 +then=ded_stop"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/wto_tb.sv b/tb/wto_tb.sv
--- a/tb/wto_tb.sv
+++ b/tb/wto_tb.sv
@@ -24,7 +24,7 @@
   localparam logic [15:0] PARAM_RAW = 16'h4000;
   localparam logic [15:0] TABLE_RAW = 16'h8000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5754_4F01;
+  localparam logic [31:0] ID_VALUE = 32'h5754_4F02;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -620,8 +620,8 @@
     for (int i = 0; i < CASE_WORDS; i++) begin
       case_words[i] = {4'hF, 60'h0};
     end
-    $readmemh({"tests/cases/", name, ".hex"}, case_words);
-    if (case_words[0][63:60] != 4'h6) stop($sformatf("tests/cases/%s.hex is missing or does not begin with its bus count",
+    $readmemh({"build/eco/cases/", name, ".hex"}, case_words);
+    if (case_words[0][63:60] != 4'h6) stop($sformatf("build/eco/cases/%s.hex is missing or does not begin with its bus count",
                                                      name));
   endtask
 
@@ -767,8 +767,15 @@
       "reset_sweep": test_reset_sweep();
       "idle_config": test_idle_config();
       "windows": test_windows();
+      "ded_stop": test_ded_stop();
       default: fail($sformatf("unknown test %s", test));
     endcase
+    if ($value$plusargs("then=%s", test)) begin
+      case (test)
+        "ded_stop": test_ded_stop();
+        default: fail($sformatf("unknown test %s", test));
+      endcase
+    end
     finish_run();
   end
 
diff -ruN a/tb/wto_tb_tests.svh b/tb/wto_tb_tests.svh
--- a/tb/wto_tb_tests.svh
+++ b/tb/wto_tb_tests.svh
@@ -911,7 +911,7 @@
     logic decimator_active;
     logic commit_waiting;
     write_ok(CTRL, 32'hFFFF_FFFF);
-    expect_read(CTRL, 1, 32'hFFFF_FFFF, "CTRL");
+    expect_read(CTRL, 3, 32'hFFFF_FFFF, "CTRL");
     restart_stream();
     paced(1, "stopped");
     check_zero_answer(0, "stopped");
@@ -1085,7 +1085,7 @@
 
     // read-write registers
     write_ok(CTRL, 32'hFFFF_FFFF);
-    expect_read(CTRL, 1, 32'hFFFF_FFFF, "CTRL");
+    expect_read(CTRL, 3, 32'hFFFF_FFFF, "CTRL");
     write_ok(CTRL, 0);
     expect_read(CTRL, 0, 32'hFFFF_FFFF, "CTRL");
     write_ok(TABLE_VALID, 32'h3);
@@ -1251,3 +1251,209 @@
     end
   endtask
 
+  // double errors and CTRL.DED_STOP
+
+  // eight words a tick, so a voice reads one table word in exactly one tick of every frame
+  localparam int DED_INCREMENT = 1 << 20;
+
+  function automatic logic [31:0] ded_location(input int bank, input int k);
+    return 32'h8000_0000 | 32'(bank << 10) | 32'(k);
+  endfunction
+
+  task automatic good_word(input int bank, input int k);
+    table_word(0, bank, k, ramp_sample(bank, 2 * k), ramp_sample(bank, 2 * k + 1), ramp_sample(bank, 2 * k + 2));
+  endtask
+
+  task automatic bad_word(input int bank, input int k);
+    logic [63:0] word;
+    int n;
+    word = encode(19'(ramp_sample(bank, 2 * k)), 19'(ramp_sample(bank, 2 * k + 1)), 19'(ramp_sample(bank, 2 * k + 2)));
+    word ^= 64'h3;
+    n = (bank << 7) | k;
+    post_ok(TABLE_DATA0, word[31:0]);
+    post_ok(TABLE_DATA1, word[63:32]);
+    post_ok(TABLE_WRITE, 32'h8000_0000 | 32'(n));
+    expect_read(TABLE_RAW + 16'(8 * n), word[31:0], 32'hFFFF_FFFF, "raw word with a double error");
+    expect_read(TABLE_RAW + 16'(8 * n + 4), word[63:32], 32'hFFFF_FFFF, "raw word with a double error");
+  endtask
+
+  // voice v reads word k of frames 0 and 1 in the given tick of every frame, and other words in the rest
+  task automatic ded_voice(input int v, input int k, input int tick);
+    logic [23:0] start;
+    start = {7'(k - 8 * (tick + 1)), 17'h10000};
+    set_voice(v, word0(DED_INCREMENT, 0, 0, 0), word1(16'h4000, 0), word2(32768, 4096), word3(4096, 0));
+    commit();
+    write_ok(PHASE + 16'(4 * v), {8'h00, start});
+    expect_read(PHASE + 16'(4 * v), {8'h00, start}, 32'hFFFF_FFFF, "phase before the frames");
+  endtask
+
+  task automatic retire_voice(input int v);
+    post_ok(voice_word(v, 0), word0(DED_INCREMENT, 0, 1, 0));
+    commit();
+  endtask
+
+  task automatic ded_stop_register();
+    logic [31:0] written [8];
+    logic [31:0] expected [8];
+    written = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hFFFF_FFFD, 32'h0};
+    expected = '{32'h2, 32'h3, 32'h1, 32'h0, 32'h3, 32'h2, 32'h1, 32'h0};
+    expect_read(CTRL, 0, 32'hFFFF_FFFF, "CTRL after core reset");
+    for (int i = 0; i < 8; i++) begin
+      write_ok(CTRL, written[i]);
+      expect_read(CTRL, expected[i], 32'hFFFF_FFFF, $sformatf("CTRL after writing 0x%08h", written[i]));
+    end
+
+    // kept by a fabric reset, cleared by a core reset
+    write_ok(CTRL, 32'h2);
+    hresetn = 0;
+    #(FABRIC_RESET_NS + random_below(20));
+    hresetn = 1;
+    #(1000.0);
+    expect_read(CTRL, 2, 32'hFFFF_FFFF, "DED_STOP after a fabric reset");
+    write_ok(CTRL, 32'h3);
+    core_reset_pulse(CORE_RESET_NS);
+    wait_core_ready("core reset with DED_STOP set");
+    restart_stream();
+    model_reset();
+    expect_read(CTRL, 0, 32'hFFFF_FFFF, "CTRL after a core reset with DED_STOP and STOP set");
+  endtask
+
+  // three requests back to back, the first frame reading a double error in the given tick and slot
+  task automatic ded_frames(input int v, input int tick, input int bank, input int k, input logic ded_stop,
+                            input int started, input string what);
+    logic [31:0] control;
+    logic frame_active;
+    logic decimator_active;
+    logic commit_waiting;
+    int first;
+    int frames_before;
+    int frames;
+    int queued;
+    int count;
+    control = {30'h0, ded_stop, 1'b0};
+    ded_voice(v, k, tick);
+    write_ok(CTRL, control);
+    write_ok(DED_COUNT, 0);
+
+    // the access engine's reads are not checked
+    bad_word(bank, k);
+    expect_read(CTRL, control, 32'hFFFF_FFFF, {what, ": raw read of the word"});
+    expect_read(DED_COUNT, 0, 32'hFFFF, {what, ": raw read of the word"});
+
+    read_count(FRAME_COUNT, frames_before);
+    first = audio.requests + audio.pending;
+    audio.forbid = 0;
+    for (int r = first; r < first + 3; r++) begin
+      if (r > 0) wait_started(r, 100000.0, what);
+      audio.request(1);
+      audio.wait_issued();
+    end
+
+    // the answer to the third request carries the first frame, which always finishes
+    wait_done(first + 3, 100000.0, what);
+    wait_lane_idle(60000.0, what, queued);
+    read_count(FRAME_COUNT, frames);
+    if (frames - frames_before != started) begin
+      fail($sformatf("%s: %0d frames started of 3 requested, expected %0d", what, frames - frames_before, started));
+    end
+    if (queued != 3 - started) fail($sformatf("%s: %0d requests queued, expected %0d", what, queued, 3 - started));
+    read_count(DED_COUNT, count);
+    note($sformatf("%s: %0d of 3 frames started, %0d queued, DED_COUNT %0d", what, frames - frames_before, queued,
+                   count));
+    if (count != started) fail($sformatf("%s: DED_COUNT %0d, expected %0d", what, count, started));
+    expect_read(CTRL, ded_stop ? 32'h3 : 32'h0, 32'hFFFF_FFFF, what);
+    expect_read(DED_ADDRESS, ded_location(bank, k), 32'hFFFF_FFFF, what);
+
+    // nothing more starts while STOP stays set
+    #(30000.0);
+    read_status(frame_active, decimator_active, commit_waiting, queued);
+    read_count(FRAME_COUNT, frames);
+    if (frame_active || frames - frames_before != started || queued != 3 - started) begin
+      fail($sformatf("%s: lane %0d, %0d frames started and %0d queued after a further 30 us", what, frame_active,
+                     frames - frames_before, queued));
+    end
+
+    // repair, clear STOP, and the queued frames and later requests run
+    good_word(bank, k);
+    write_ok(CTRL, control);
+    expect_read(CTRL, control, 32'hFFFF_FFFF, {what, ": STOP cleared"});
+    wait_idle(100000.0, what);
+    read_count(FRAME_COUNT, frames);
+    if (frames - frames_before != 3) begin
+      fail($sformatf("%s: %0d frames after STOP was cleared, expected 3", what, frames - frames_before));
+    end
+    paced_from(first + 3, 2, what);
+    wait_idle(100000.0, what);
+    read_count(FRAME_COUNT, frames);
+    if (frames - frames_before != 5) begin
+      fail($sformatf("%s: %0d frames after two more requests, expected 5", what, frames - frames_before));
+    end
+    read_count(DED_COUNT, count);
+    if (count != started) fail($sformatf("%s: DED_COUNT %0d after the repair, expected %0d", what, count, started));
+    retire_voice(v);
+  endtask
+
+  // every voice reads two bad words in every tick, 3,840 counts a frame, so 18 frames saturate DED_COUNT
+  task automatic ded_saturated();
+    int first;
+    int frames_before;
+    int frames;
+    int queued;
+    for (int v = 0; v < 120; v++) begin
+      set_voice(v, word0(0, 0, 0, 0), word1(16'h4000, 0), word2(32768, 4096), word3(4096, 0));
+    end
+    commit();
+    for (int v = 0; v < 120; v++) begin
+      post_ok(PHASE + 16'(4 * v), 0);
+    end
+    bad_word(0, 0);
+    bad_word(1, 0);
+    write_ok(CTRL, 0);
+    write_ok(DED_COUNT, 0);
+    paced(18, "saturation");
+    wait_idle(100000.0, "saturation");
+    expect_read(DED_COUNT, 32'hFFFF, 32'hFFFF, "DED_COUNT saturated");
+
+    // a saturated count still sets STOP
+    write_ok(CTRL, 32'h2);
+    read_count(FRAME_COUNT, frames_before);
+    first = audio.requests + audio.pending;
+    for (int r = first; r < first + 2; r++) begin
+      wait_started(r, 100000.0, "saturated");
+      audio.request(1);
+      audio.wait_issued();
+    end
+    wait_done(first + 2, 100000.0, "saturated");
+    wait_lane_idle(60000.0, "saturated", queued);
+    read_count(FRAME_COUNT, frames);
+    if (frames - frames_before != 1 || queued != 1) begin
+      fail($sformatf("saturated DED_COUNT: %0d of 2 frames started, %0d queued, expected 1 and 1",
+                     frames - frames_before, queued));
+    end
+    expect_read(CTRL, 32'h3, 32'hFFFF_FFFF, "saturated DED_COUNT");
+    expect_read(DED_COUNT, 32'hFFFF, 32'hFFFF, "saturated DED_COUNT");
+  endtask
+
+  task automatic test_ded_stop();
+    if (!running) begin
+      find_buses();
+      set_buses(buses);
+      start_up(1);
+    end
+    fresh_core();
+    ded_stop_register();
+    for (int k = 0; k < 128; k++) begin
+      good_word(0, k);
+      good_word(1, k);
+    end
+    post_ok(TABLE_VALID, 32'h1);
+
+    // STOP is 1 from 13 cycles after the voice issues and the next frame is decided when voice 119 of tick 15
+    // issues, so voice 106 is the last one whose error holds back the next frame
+    ded_frames(30, 7, 0, 40, 0, 3, "DED_STOP clear");
+    ded_frames(30, 7, 0, 41, 1, 1, "double error in tick 7");
+    ded_frames(106, 15, 1, 42, 1, 1, "double error at voice 106 of tick 15");
+    ded_frames(107, 15, 0, 43, 1, 2, "double error at voice 107 of tick 15");
+    ded_frames(119, 15, 0, 44, 1, 2, "double error at voice 119 of tick 15");
+    ded_saturated();
+  endtask
