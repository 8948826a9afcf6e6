diff -ruN a/tb/css_tb.sv b/tb/css_tb.sv
--- a/tb/css_tb.sv	2026-12-25 12:46:56.593851882 +0000
+++ b/tb/css_tb.sv	2026-12-25 12:47:33.872119515 +0000
@@ -265,6 +265,10 @@
   int reference_index;
   bit reference_enabled;
 
+  // Output beats kept for a test that judges them itself
+  bit keep_output;
+  logic [42:0] kept_output [$];
+
   longint first_luma_cycle;
   longint last_luma_cycle;
   longint luma_pixels;
@@ -384,6 +388,7 @@
 
   function automatic void receive_output(logic [42:0] beat);
     output_beats++;
+    if (keep_output) kept_output.push_back(beat);
     if (reference_enabled) begin
       if (reference_index >= reference_out.size()) begin
         fail($sformatf("output beat %0d beyond the case files: %s", reference_index, beat_text(beat)));
@@ -1314,6 +1319,7 @@
     outputs_trusted = 1'b0;
     reference_index = 0;
     reference_enabled = 1'b0;
+    keep_output = 1'b0;
     first_luma_cycle = -1;
     last_luma_cycle = -1;
     luma_pixels = 0;
diff -ruN a/tb/css_tb_tests.svh b/tb/css_tb_tests.svh
--- a/tb/css_tb_tests.svh	2026-12-25 12:46:56.594505356 +0000
+++ b/tb/css_tb_tests.svh	2026-12-25 12:48:17.429458979 +0000
@@ -1771,6 +1771,173 @@
     finish_checks();
   endtask
 
+  // Tests of the decimator's saturation
+
+  // A stripe of two rows in one colour: sixteen luma beats, then eight chroma beats
+  function automatic void flat_stripe_beats(logic [9:0] luma, logic [9:0] blue, logic [9:0] red,
+                                            output logic [42:0] beats [$]);
+    beats.delete();
+    for (int b = 0; b < 16; b++) beats.push_back({2'b00, b == 0, luma, luma, luma, luma});
+    for (int b = 0; b < 8; b++) beats.push_back({b == 7, 2'b10, red, blue, red, blue});
+  endfunction
+
+  function automatic string samples_text(logic [42:0] beat);
+    if (beat[41]) begin
+      return $sformatf("Cb 0x%03h Cr 0x%03h Cb 0x%03h Cr 0x%03h", beat[9:0], beat[19:10], beat[29:20], beat[39:30]);
+    end
+    return $sformatf("Y' 0x%03h 0x%03h 0x%03h 0x%03h", beat[9:0], beat[19:10], beat[29:20], beat[39:30]);
+  endfunction
+
+  function automatic void report_flat_beat(string what, logic [42:0] seen, logic [42:0] expected, int index);
+    fail($sformatf("%s: %s beat %0d reads %s, expected %s (beat %s, expected %s)", what,
+                   expected[41] ? "chroma" : "luma", index, samples_text(seen), samples_text(expected),
+                   beat_text(seen), beat_text(expected)));
+  endfunction
+
+  // One stripe of two rows in the given pixel, with the set last committed. Its beats must equal the worked values,
+  // and the monitor also holds them to the bench's reference.
+  task automatic flat_stripe(string what, logic [53:0] pixel, logic [9:0] luma, logic [9:0] blue, logic [9:0] red);
+    logic [53:0] pixels [$];
+    logic [42:0] expected [$];
+    logic [42:0] modelled [$];
+    int first_luma;
+    int first_chroma;
+    int wrong;
+    flat_stripe_beats(luma, blue, red, expected);
+
+    // The bench's reference must agree with the worked values before the block is judged
+    for (int p = 0; p < 2 * STRIPE_WIDTH; p++) pixels.push_back(pixel);
+    reference.stripe_beats(pixels, 2, sets[sets.size() - 1], modelled);
+    foreach (expected[b]) begin
+      if (modelled[b] !== expected[b]) begin
+        fail($sformatf("%s: bench reference gives beat %0d as %s, worked value %s", what, b, beat_text(modelled[b]),
+                       beat_text(expected[b])));
+        break;
+      end
+    end
+
+    kept_output.delete();
+    keep_output = 1'b1;
+    for (int p = 0; p < 2 * STRIPE_WIDTH; p++) input_queue.push_back({p == 2 * STRIPE_WIDTH - 1, p == 0, pixel});
+    wait_output_drained();
+    keep_output = 1'b0;
+
+    if (kept_output.size() != expected.size()) begin
+      fail($sformatf("%s: %0d output beats, expected %0d", what, kept_output.size(), expected.size()));
+    end
+    first_luma = -1;
+    first_chroma = -1;
+    wrong = 0;
+    foreach (kept_output[b]) begin
+      if (b < expected.size() && kept_output[b] !== expected[b]) begin
+        wrong++;
+        if (expected[b][41] && first_chroma < 0) first_chroma = b;
+        if (!expected[b][41] && first_luma < 0) first_luma = b;
+      end
+    end
+    if (first_luma >= 0) report_flat_beat(what, kept_output[first_luma], expected[first_luma], first_luma);
+    if (first_chroma >= 0) report_flat_beat(what, kept_output[first_chroma], expected[first_chroma], first_chroma);
+    if (wrong > 0) fail($sformatf("%s: %0d of %0d beats differ from the worked values", what, wrong, expected.size()));
+    $display("saturation: %s, %0d beats, %0d differ", what, kept_output.size(), wrong);
+  endtask
+
+  // saturation: two-row stripes of one colour under the reset set (BT.2020), committed unchanged. Full-scale red gives
+  // C4r = 4094 in every pixel (M_VR = 0x2000 on E = 32736), so Ch is 16376 in both rows and the decimated Cr rounds
+  // to (32752 + 16) >> 5 = 1024, which saturates to 1023. Full-scale blue does the same to Cb, and R = 0x3FF00 too.
+  // R = 0x3F000 gives C4r = 4091 and rounds to 1023 without saturating. The luma codes follow from the saturated
+  // chroma. Release 1.4 sent a rounded 1024 as 0 and chose the luma for it.
+  task automatic test_saturation();
+    watchdog_from_now(60000);
+    power_on();
+    expect_set_in_staging(bt2020_coef, "after both resets");
+    issue_commit();
+    wait_commit_done();
+    flat_stripe("full-scale red", {18'h0, 18'h0, 18'h3FFFF}, 10'h10D, 10'h171, 10'h3FF);
+    flat_stripe("full-scale blue", {18'h3FFFF, 18'h0, 18'h0}, 10'h03E, 10'h3FF, 10'h1D7);
+    flat_stripe("red 0x3FF00", {18'h0, 18'h0, 18'h3FF00}, 10'h10D, 10'h171, 10'h3FF);
+    flat_stripe("red 0x3F000", {18'h0, 18'h0, 18'h3F000}, 10'h10C, 10'h172, 10'h3FF);
+    finish_checks();
+    if (stripes_done != 4) fail($sformatf("%0d stripes out of 4", stripes_done));
+  endtask
+
+  // chroma_random: sets whose Cb and Cr rows take any 16-bit value, over BT.2020 and BT.709 sets, each followed by
+  // stripes of two and four rows. Pixels come in runs of a colour whose components are mostly zero or near full
+  // scale, so that C4 and the decimated sums reach both ends of their range. The bench's reference checks every
+  // stripe. The stimulus comes from a generator of its own with a fixed seed, so it is the same wherever the test
+  // stands in a run.
+  localparam int CHROMA_RANDOM_SETS = 6;
+
+  longint unsigned chroma_state;
+
+  function automatic int unsigned chroma_random();
+    chroma_state ^= chroma_state << 13;
+    chroma_state ^= chroma_state >> 7;
+    chroma_state ^= chroma_state << 17;
+    return chroma_state[31:0];
+  endfunction
+
+  function automatic logic [17:0] chroma_component();
+    case (chroma_random() % 4)
+      0: return 18'h0;
+      1: return 18'h3FFFF;
+      2: return 18'h3FFFF - 18'(chroma_random() % 8192);
+      default: return 18'(chroma_random());
+    endcase
+  endfunction
+
+  // Queues a stripe of random pixels and counts the decimated samples that the reference puts at each end of the range
+  function automatic void queue_chroma_stripe(int rows, coef_set_t set, inout int full, inout int empty,
+                                              inout int samples);
+    logic [53:0] pixels [$];
+    logic [53:0] colour;
+    logic [42:0] modelled [$];
+    for (int p = 0; p < rows * STRIPE_WIDTH; p++) begin
+      if (p == 0 || (p % 4 == 0 && chroma_random() % 2 == 0)) begin
+        colour = {chroma_component(), chroma_component(), chroma_component()};
+      end
+      pixels.push_back(colour);
+      input_queue.push_back({p == rows * STRIPE_WIDTH - 1, p == 0, colour});
+    end
+    reference.stripe_beats(pixels, rows, set, modelled);
+    foreach (modelled[b]) begin
+      if (modelled[b][41]) begin
+        for (int k = 0; k < 4; k++) begin
+          if (modelled[b][10 * k +: 10] == 10'h3FF) full++;
+          if (modelled[b][10 * k +: 10] == 10'h000) empty++;
+          samples++;
+        end
+      end
+    end
+  endfunction
+
+  task automatic test_chroma_random();
+    int full;
+    int empty;
+    int samples;
+    watchdog_from_now(80000);
+    chroma_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'd11;
+    power_on();
+    full = 0;
+    empty = 0;
+    samples = 0;
+    for (int s = 0; s < CHROMA_RANDOM_SETS; s++) begin
+      coef_set_t set;
+      set = (s % 2 == 0) ? bt2020_coef : bt709_coef;
+      for (int i = 3; i <= 8; i++) set[i] = 16'(chroma_random());
+      commit_set(set);
+      queue_chroma_stripe(2, set, full, empty, samples);
+      queue_chroma_stripe(4, set, full, empty, samples);
+      wait_output_drained();
+    end
+    $display("chroma_random: %0d sets, %0d chroma samples, %0d at 1023 and %0d at 0 in the reference",
+             CHROMA_RANDOM_SETS, samples, full, empty);
+    if (full == 0 || empty == 0) fail("the random sets left the chroma short of an end of its range");
+    finish_checks();
+    if (stripes_done != 2 * CHROMA_RANDOM_SETS) begin
+      fail($sformatf("%0d stripes out of %0d", stripes_done, 2 * CHROMA_RANDOM_SETS));
+    end
+  endtask
+
   // Each test runs in its own process. A run may name several tests separated by commas, which then run one after
   // another, each from its own power_on(). Only the first may be a released test: those set their watchdog from the
   // start of the run, and hand over through finish_run().
@@ -1796,6 +1963,8 @@
       "framing_hreset": return 14;
       "status_start": return 15;
       "status_sweep": return 16;
+      "saturation": return 17;
+      "chroma_random": return 18;
       default: return -1;
     endcase
   endfunction
@@ -1858,6 +2027,8 @@
     reset_flush_done = 1'b0;
     previous_m_stalled = 1'b0;
     missing_seen_known = 1'b0;
+    keep_output = 1'b0;
+    kept_output.delete();
   endfunction
 
   task automatic next_test();
@@ -1991,3 +2162,15 @@
     test_status_sweep();
     next_test();
   end
+
+  initial begin
+    wait (tests_may_start && running_test == 17);
+    test_saturation();
+    next_test();
+  end
+
+  initial begin
+    wait (tests_may_start && running_test == 18);
+    test_chroma_random();
+    next_test();
+  end
