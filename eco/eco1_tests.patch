diff -ruN a/tb/css_tb.sv b/tb/css_tb.sv
--- a/tb/css_tb.sv	2026-12-25 02:26:27.918508546 +0000
+++ b/tb/css_tb.sv	2026-12-25 03:25:47.134871229 +0000
@@ -96,6 +96,9 @@
 
   // Run settings
   string test_name;
+  string test_names [$];
+  int test_index;
+  int running_test = -1;
   int seed;
   real clk_period_ns;
   real hclk_period_ns;
@@ -105,6 +108,7 @@
   bit debug_trace;
 
   // Failure bookkeeping
+  bit run_stopping;
   int error_count;
   int note_count;
   int stripes_checked;
@@ -123,6 +127,14 @@
   endfunction
 
   task automatic finish_run();
+    // The next test of the run, where it names several, unless the watchdog ends the run
+    if (!run_stopping && test_index + 1 < test_names.size()) begin
+      test_index++;
+      $display("css_tb: test %s", test_names[test_index]);
+      restart_bench();
+      running_test = test_number(test_names[test_index]);
+      return;
+    end
     $display("summary: %0d stripes and %0d beats checked, %0d AHB transfers, %0d clk cycles, %0d idle clock gate windows",
              stripes_checked, beats_checked, ahb_transfer_count, clk_cycle, gate_windows);
     if (error_count == 0) begin
@@ -1229,6 +1241,7 @@
     wait (watchdog_cycles > 0);
     wait (clk_cycle > watchdog_cycles);
     fail($sformatf("watchdog: %0d clk cycles", watchdog_cycles));
+    run_stopping = 1'b1;
     finish_run();
   end
 
@@ -1321,6 +1334,7 @@
 
     if (!known_test(test_name)) begin
       fail({"unknown test ", test_name});
+      run_stopping = 1'b1;
       finish_run();
     end
     tests_may_start = 1'b1;
diff -ruN a/tb/css_tb_tests.svh b/tb/css_tb_tests.svh
--- a/tb/css_tb_tests.svh	2026-12-25 02:26:27.918681932 +0000
+++ b/tb/css_tb_tests.svh	2026-12-25 03:25:47.134342097 +0000
@@ -1357,17 +1357,516 @@
     finish_checks();
   endtask
 
-  // Each test runs in its own process
+  // Tests of functional ECO 1: interrupt events from the status transfer, and STATUS after both resets
+
+  function automatic void watchdog_from_now(longint cycles);
+    watchdog_cycles = clk_cycle + cycles;
+  endfunction
+
+  // The first beat of a stripe with both markers, a framing case that the block pads to one row pair
+  task automatic send_framing_case(case_data_t data, int index, output realtime taken_time);
+    longint accepted_before;
+    accepted_before = accepted_beats;
+    input_queue.push_back(pixel_beat(data, index, 1'b1, 1'b1));
+    while (accepted_beats == accepted_before) @(posedge clk);
+    taken_time = clk_rise_time;
+  endtask
+
+  // A count register and IRQ_STATUS read in alternate hclk cycles, in batches of 32 back to back, until the count has
+  // read `expected` and then `settle` more cycles have passed, or `limit` cycles. The interrupt event sets in the hclk
+  // cycle in which the register first shows the snapshot that raised the count, so no read of the old count may
+  // follow a read of the event, and no read of the clear bit may follow a read of the new count. Returns whether the
+  // count read `expected` and whether the event bit read 1.
+  task automatic watch_count_event(logic [11:0] address, int event_bit, int expected, int settle, int limit,
+                                   string what, output bit count_seen, output bit event_seen,
+                                   output int first_nonzero, output int first_read);
+    ahb_request_t requests [$];
+    ahb_response_t responses [$];
+    int first_count;
+    int first_event;
+    int old_count;
+    int clear_event;
+    int cycle;
+    int stop;
+    first_count = -1;
+    first_event = -1;
+    old_count = -1;
+    clear_event = -1;
+    first_nonzero = -1;
+    first_read = -1;
+    cycle = 0;
+    stop = limit;
+    while (cycle < stop) begin
+      requests.delete();
+      for (int i = 0; i < 32; i++) requests.push_back(read_request(i % 2 == 0 ? address : ADDR_IRQ_STATUS));
+      ahb_run(requests, responses);
+      foreach (responses[i]) begin
+        if (i % 2 == 0) begin
+          if (first_read < 0) first_read = responses[i].data[15:0];
+          if (first_nonzero < 0 && responses[i].data[15:0] != 0) first_nonzero = responses[i].data[15:0];
+          if (first_count < 0 && responses[i].data[15:0] == 16'(expected)) begin
+            first_count = cycle + i;
+            if (cycle + i + settle < stop) stop = cycle + i + settle;
+          end
+          if (first_count < 0) old_count = cycle + i;
+        end else begin
+          if (first_event < 0 && responses[i].data[event_bit]) first_event = cycle + i;
+          if (first_event < 0) clear_event = cycle + i;
+        end
+      end
+      // The next batch starts one cycle after this one's last data phase
+      cycle += 33;
+    end
+    count_seen = first_count >= 0;
+    event_seen = first_event >= 0;
+    if (debug_trace) $display("trace %0.3f %s: count %0d read from %0d, event from %0d", $realtime, what, expected,
+                              first_count, first_event);
+    // The copy lies after the last read of the old count and of the clear bit, and by the first read of either news
+    if (count_seen && event_seen && (first_event <= old_count || first_count <= clear_event)) begin
+      fail($sformatf("%s: IRQ_STATUS bit %0d first read 1 in hclk cycle %0d, the register first read %0d in cycle %0d",
+                     what, event_bit, first_event, expected, first_count));
+    end
+  endtask
+
+  // Framing case with an interrupt and a count that must both show
+  task automatic expect_framing_event(case_data_t data, int index, string what);
+    realtime taken_time;
+    bit count_seen;
+    bit event_seen;
+    int first_nonzero;
+    int first_read;
+    send_framing_case(data, index, taken_time);
+    watch_count_event(ADDR_FRAMING, 1, parser.errors, 4, 400, what, count_seen, event_seen, first_nonzero, first_read);
+    if (!count_seen) fail($sformatf("%s: FRAMING_ERRORS never reads %0d", what, parser.errors));
+    else if (!event_seen) fail($sformatf("%s: FRAMING_ERRORS reads %0d and IRQ_STATUS.FRAMING reads 0", what, parser.errors));
+    clear_interrupts();
+  endtask
+
+  // framing_reset: FRAMING_ERRORS at 2, then a compute reset long enough that the resend's request waits at the
+  // compute side, and a stripe's first beat with both markers waiting at the input. The set loads at the release and
+  // the case counts within a few clk cycles, ahead of the first snapshot after the reset, which then reads 1. Release
+  // 1.3 compared that with the 2 from before the reset and raised nothing.
+  task automatic test_framing_reset();
+    case_data_t data;
+    watchdog_from_now(150000);
+    load_case("commit_a", data);
+    power_on();
+    commit_set(data.coef);
+    clear_interrupts();
+    for (int round = 0; round < 4; round++) begin
+      realtime taken_time;
+      bit count_seen;
+      bit event_seen;
+      int first_nonzero;
+      int first_read;
+      string what;
+      what = $sformatf("round %0d, first case after a compute reset", round);
+      expect_framing_event(data, 64 * round + 1, $sformatf("round %0d, case before the compute reset", round));
+      expect_framing_event(data, 64 * round + 2, $sformatf("round %0d, second case before the compute reset", round));
+      wait_output_drained();
+      reset_flush_done = 1'b0;
+      fork
+        compute_reset_pulse(compute_reset_resend_ns() + (12 + round) * hclk_period_ns, 0.2 + 0.2 * round);
+        begin
+          wait (reset_flush_done);
+          input_queue.push_back(pixel_beat(data, 64 * round + 3, 1'b1, 1'b1));
+        end
+      join
+      watch_count_event(ADDR_FRAMING, 1, 1, 4, 400, what, count_seen, event_seen, first_nonzero, first_read);
+      if (!count_seen) fail($sformatf("%s: FRAMING_ERRORS never reads 1", what));
+      else if (!event_seen) fail($sformatf("%s: FRAMING_ERRORS reads 1 and IRQ_STATUS.FRAMING reads 0", what));
+      clear_interrupts();
+      wait_commit_done();
+    end
+    wait_output_drained();
+    expect_status_counts(stripes_done, parser.errors);
+    finish_checks();
+  endtask
+
+  // One status transfer in clk cycles, a request and an acknowledge both raised and dropped (Compute reset window)
+  function automatic int round_trip_cycles();
+    real trip_ns;
+    trip_ns = CONFIG_TMR ? 16.0 * (clk_period_ns + hclk_period_ns) : 6.0 * (clk_period_ns + hclk_period_ns);
+    return int'(trip_ns / clk_period_ns) + 1;
+  endfunction
+
+  // One framing case around an 8-cycle hresetn, with FRAMING_ERRORS and IRQ_STATUS read in alternate hclk cycles
+  // from before the reset to well after it. hresetn is first sampled low at the edge after the read numbered
+  // reset_reads has shown its cycle, so the reads up to that one see every copy made before the reset. The case is
+  // taken case_clk clk cycles after the reads start, or before them where case_clk is negative. It must be reported
+  // before the reset, by the count and the event in the same cycle, or after it. After the release the registers
+  // read 0 until the first copy, which reports the marks of the snapshot it copies, and a case already reported may
+  // be reported once more.
+  localparam int HRESET_CYCLES = 8;
+  localparam int HRESET_READS_AFTER = 80;
+
+  int unseen_copies;
+
+  task automatic hreset_case(case_data_t data, int index, int reset_reads, int case_clk, string what,
+                             inout int first_copy_events);
+    ahb_request_t requests [$];
+    ahb_response_t responses [$];
+    realtime taken_time;
+    int expected;
+    int released;
+    int count_before;
+    int event_before;
+    int first_read;
+    int count_after;
+    int event_after;
+    expected = parser.errors + 1;
+    wait_output_drained();
+    repeat (random_below(round_trip_cycles())) @(posedge clk);
+    if (case_clk < 0) send_framing_case(data, index, taken_time);
+    for (int i = 0; i < reset_reads + 1 + HRESET_CYCLES + HRESET_READS_AFTER; i++) begin
+      requests.push_back(read_request(i % 2 == 0 ? ADDR_FRAMING : ADDR_IRQ_STATUS));
+    end
+    hclk_align();
+    fork
+      ahb_run(requests, responses);
+      begin
+        repeat (reset_reads + 1) hclk_step();
+        fabric_reset_effects();
+        hresetn = 1'b0;
+        repeat (HRESET_CYCLES) hclk_step();
+        hresetn = 1'b1;
+      end
+      begin
+        if (case_clk >= 0) begin
+          repeat (case_clk) @(posedge clk);
+          send_framing_case(data, index, taken_time);
+        end
+      end
+    join
+
+    // Read i shows the copies up to the ith edge from the start, and the reset clears the data of read reset_reads + 1
+    released = reset_reads + 1 + HRESET_CYCLES;
+    count_before = -1;
+    event_before = -1;
+    first_read = -1;
+    count_after = -1;
+    event_after = -1;
+    foreach (responses[i]) begin
+      bit is_count;
+      is_count = i % 2 == 0;
+      if (i <= reset_reads) begin
+        if (is_count && responses[i].data[15:0] == 16'(expected) && count_before < 0) count_before = i;
+        if (!is_count && responses[i].data[1] && event_before < 0) event_before = i;
+      end else if (i >= released) begin
+        if (is_count && first_read < 0) first_read = responses[i].data[15:0];
+        if (is_count && responses[i].data[15:0] == 16'(expected) && count_after < 0) count_after = i;
+        if (!is_count && responses[i].data[1] && event_after < 0) event_after = i;
+      end
+    end
+    if (debug_trace) begin
+      $display("trace %s: count %0d before the reset from read %0d, event from %0d; after it the first read %0d, count from %0d, event from %0d (release at read %0d)",
+               what, expected, count_before, event_before, first_read, count_after, event_after, released);
+    end
+
+    // Before the reset: count and event together, where both reads fall before it
+    if (count_before >= 0 && count_before + 1 <= reset_reads && (event_before < 0 || event_before > count_before + 1)) begin
+      fail($sformatf("%s: FRAMING_ERRORS reads %0d before hresetn and IRQ_STATUS.FRAMING 0 after it", what, expected));
+    end
+    if (event_before >= 0 && event_before + 1 <= reset_reads && (count_before < 0 || count_before > event_before + 1)) begin
+      fail($sformatf("%s: IRQ_STATUS.FRAMING reads 1 before hresetn and FRAMING_ERRORS not %0d after it", what, expected));
+    end
+
+    // After the release
+    if (first_read != 0) fail($sformatf("%s: FRAMING_ERRORS reads %0d in the first read after hresetn", what, first_read));
+    if (count_after < 0) begin
+      fail($sformatf("%s: FRAMING_ERRORS never reads %0d after hresetn", what, expected));
+    end else if (count_before < 0 && event_before < 0 && event_after < 0) begin
+      // A copy at the last edge before hresetn sets the event for the one cycle whose read data the reset clears.
+      // On IHP the reset then catches the request still high and the snapshot is reported again. On ASAP7 it is
+      // not, so there the outcome is allowed where the case was taken ahead of the reads, early enough for that copy.
+      if (!CONFIG_TMR && reset_reads > 0) begin
+        unseen_copies++;
+      end else begin
+        fail($sformatf("%s: the case was lost, FRAMING_ERRORS reads %0d after hresetn and IRQ_STATUS.FRAMING reads 0",
+                       what, expected));
+      end
+    end else if (event_after >= 0 && (event_after > count_after + 1 || count_after > event_after + 1)) begin
+      fail($sformatf("%s: after hresetn IRQ_STATUS.FRAMING first reads 1 %0d hclk cycles after FRAMING_ERRORS first reads %0d",
+                     what, event_after - count_after, expected));
+    end
+    if (count_before < 0 && event_before < 0 && event_after >= 0) first_copy_events++;
+    clear_interrupts();
+  endtask
+
+  // framing_hreset: FRAMING_ERRORS at 1 or more, then a framing case at a random point of a status transfer, taken
+  // before an 8-cycle hresetn that starts up to one status transfer later, or taken in the reset or the first hclk
+  // cycles after it. No case may be lost. Each case follows a drained output, so that its count rises at the clk
+  // edge after the port takes it.
+  task automatic test_framing_hreset();
+    case_data_t data;
+    int ahead;
+    int behind;
+    int reported_after;
+    watchdog_from_now(400000);
+    load_case("commit_a", data);
+    power_on();
+    commit_set(data.coef);
+    clear_interrupts();
+    expect_framing_event(data, 1, "case ahead of the sweep");
+    ahead = int'(round_trip_cycles() * clk_period_ns / hclk_period_ns) + 3;
+    behind = int'((HRESET_CYCLES + 7) * hclk_period_ns / clk_period_ns);
+    reported_after = 0;
+    unseen_copies = 0;
+    for (int reads = 0; reads < ahead; reads++) begin
+      hreset_case(data, 2 + reads, reads, -1, $sformatf("case taken %0d hclk cycles ahead of hresetn", reads),
+                  reported_after);
+    end
+    for (int delay = 0; delay < behind; delay++) begin
+      hreset_case(data, 64 + delay, 0, delay, $sformatf("case taken %0d clk cycles into hresetn", delay),
+                  reported_after);
+    end
+    $display("framing_hreset: %0d cases, %0d reported only after hresetn, %0d neither seen before it nor reported after it",
+             ahead + behind, reported_after, unseen_copies);
+    if (reported_after == 0) fail("no case was reported only after hresetn, so the sweep missed its target");
+    wait_output_drained();
+    expect_status_counts(stripes_done, parser.errors);
+    finish_checks();
+  endtask
+
+  // From the interface specification: the address phase, counted from the first hclk edge at which both resets are
+  // released, from which SET_MISSING reads 1 (Resets), and the compute reset window of each level
+  function automatic int status_missing_phase();
+    return CONFIG_TMR ? 6 : 1;
+  endfunction
+
+  function automatic real framing_loss_window_ns();
+    if (CONFIG_TMR) return 403.81;
+    return clk_period_ns < 0.9 ? 27.58 : 28.21;
+  endfunction
+
+  // status_start: STATUS in each hclk cycle after both resets, rst_n at its minimum length and falling at 8 points of
+  // an hclk cycle, with a valid set committed before them. COMMIT_PENDING and COMMITTED_VALID read 0, and SET_MISSING
+  // reads 0 until the compute side's flag has crossed and 1 from then on. The release 1.3 RTL passes this too, since
+  // only the specification changed.
+  localparam int STATUS_READS = 24;
+
+  task automatic test_status_start();
+    case_data_t data;
+    int fabric_cycles;
+    int latest;
+    watchdog_from_now(150000);
+    load_case("commit_a", data);
+    power_on();
+    fabric_cycles = fabric_reset_minimum_cycles();
+    latest = 0;
+    for (int offset = 0; offset < 8; offset++) begin
+      ahb_request_t requests [$];
+      ahb_response_t responses [$];
+      int first_missing;
+      string reads;
+      commit_set(data.coef);
+      expect_status(3'b100, "before both resets");
+      hclk_align();
+      fabric_reset_effects();
+      reset_flush_done = 1'b0;
+      fork
+        fabric_reset_cycles(fabric_cycles);
+        begin
+          #(hclk_period_ns - DRIVE_DELAY + (offset + 0.5) / 8.0 * hclk_period_ns);
+          rst_n = 1'b0;
+          #(compute_reset_minimum_ns());
+          rst_n = 1'b1;
+        end
+      join
+      hclk_step();
+      for (int i = 0; i < STATUS_READS; i++) requests.push_back(read_request(ADDR_STATUS));
+      ahb_run(requests, responses);
+      first_missing = -1;
+      reads = "";
+      foreach (responses[i]) begin
+        reads = {reads, $sformatf("%0h", responses[i].data[2:0])};
+        if (responses[i].data[31:3] != 0 || responses[i].data[0] || responses[i].data[2]) begin
+          fail($sformatf("STATUS reads 0x%08h in address phase %0d after both resets", responses[i].data, i + 1));
+        end
+        if (responses[i].data[1] && first_missing < 0) first_missing = i + 1;
+        if (!responses[i].data[1] && first_missing >= 0) begin
+          fail($sformatf("SET_MISSING reads 0 in address phase %0d after both resets, after 1 in phase %0d", i + 1,
+                         first_missing));
+        end
+      end
+      $display("status_start: rst_n fall at %0d.5/8 hclk, STATUS in the address phases after both resets: %s",
+               offset, reads);
+      if (first_missing < 0 || first_missing > status_missing_phase()) begin
+        fail($sformatf("SET_MISSING reads 1 from address phase %0d after both resets, the specification gives %0d",
+                       first_missing, status_missing_phase()));
+      end
+      if (first_missing > latest) latest = first_missing;
+      wait_compute_flush();
+    end
+    $display("status_start: SET_MISSING reads 1 from address phase %0d after both resets at the latest", latest);
+    finish_checks();
+  endtask
+
+  // status_sweep: a compute reset in each clk cycle of a status transfer, with FRAMING_ERRORS at 1 and a framing case
+  // taken 0 to the window plus 8 clk cycles before rst_n falls. The case is reported with its count, or lost with it
+  // when the reset drops the request before the fabric side copies the snapshot that holds it. A case whose count
+  // rose earlier than the window before the fall must be reported. The count rises at the clk edge after the port
+  // takes the beat with the input idle, so the bench holds the window from the edge that took it plus 2 clk cycles.
+  task automatic test_status_sweep();
+    case_data_t data;
+    int sweep;
+    int lost;
+    int limit;
+    real latest_lost_ns;
+    watchdog_from_now(600000);
+    load_case("commit_a", data);
+    power_on();
+    commit_set(data.coef);
+    clear_interrupts();
+    sweep = int'(framing_loss_window_ns() / clk_period_ns) + 8;
+    limit = int'(framing_loss_window_ns() / hclk_period_ns) + 8;
+    lost = 0;
+    latest_lost_ns = -1.0;
+    for (int delay = 0; delay < sweep; delay++) begin
+      realtime taken_time;
+      realtime fall_time;
+      bit count_seen;
+      bit event_seen;
+      int first_nonzero;
+      int first_read;
+      string what;
+      what = $sformatf("case %0d clk cycles before rst_n", delay);
+      expect_framing_event(data, 2 * delay, $sformatf("case ahead of the one %0d clk cycles before rst_n", delay));
+      wait_output_drained();
+      repeat (random_below(round_trip_cycles())) @(posedge clk);
+      send_framing_case(data, 2 * delay + 1, taken_time);
+      reset_flush_done = 1'b0;
+      repeat (delay) @(posedge clk);
+      fork
+        begin
+          #(0.5 * clk_period_ns);
+          fall_time = $realtime;
+          rst_n = 1'b0;
+          #(compute_reset_minimum_ns());
+          rst_n = 1'b1;
+        end
+        watch_count_event(ADDR_FRAMING, 1, 2, 4, limit, what, count_seen, event_seen, first_nonzero, first_read);
+      join
+      if (count_seen != event_seen) begin
+        fail($sformatf("%s, taken %0.3f ns before the fall: FRAMING_ERRORS %s 2 and IRQ_STATUS.FRAMING %s 1", what,
+                       fall_time - taken_time, count_seen ? "reads" : "never reads", event_seen ? "reads" : "never reads"));
+      end
+      if (!event_seen) begin
+        lost++;
+        if (fall_time - taken_time > latest_lost_ns) latest_lost_ns = fall_time - taken_time;
+        if (fall_time - taken_time >= framing_loss_window_ns() + 2.0 * clk_period_ns) begin
+          fail($sformatf("%s: a case taken %0.3f ns before the fall of rst_n was lost, the window is %0.2f ns", what,
+                         fall_time - taken_time, framing_loss_window_ns()));
+        end
+      end
+      if (debug_trace) $display("trace %s: taken %0.3f ns before the fall, %s", what, fall_time - taken_time,
+                                event_seen ? "reported" : "lost");
+      wait_compute_flush();
+      expect_status_counts(0, 0);
+      clear_interrupts();
+    end
+    $display("status_sweep: %0d cases, %0d lost with their count, the latest taken %0.3f ns before the fall of rst_n",
+             sweep, lost, latest_lost_ns);
+    wait_commit_done();
+    finish_checks();
+  endtask
+
+  // Each test runs in its own process. A run may name several tests separated by commas, which then run one after
+  // another, each from its own power_on(). Only the first may be a released test: those set their watchdog from the
+  // start of the run, and hand over through finish_run().
   bit tests_may_start;
 
+  // Index of each test, which its process waits for
+  function automatic int test_number(string name);
+    case (name)
+      "workload": return 0;
+      "stalls": return 1;
+      "compute_reset": return 2;
+      "fabric_reset": return 3;
+      "both_resets": return 4;
+      "commits": return 5;
+      "half_written": return 6;
+      "reset_sweep": return 7;
+      "framing": return 8;
+      "registers": return 9;
+      "cases": return 10;
+      "test_mode": return 11;
+      "counters": return 12;
+      "framing_reset": return 13;
+      "framing_hreset": return 14;
+      "status_start": return 15;
+      "status_sweep": return 16;
+      default: return -1;
+    endcase
+  endfunction
+
   function automatic bit known_test(string name);
-    return name inside {"workload", "stalls", "compute_reset", "fabric_reset", "both_resets", "commits", "half_written", "reset_sweep", "framing", "registers", "cases", "test_mode",
-                        "counters"};
+    string rest;
+    rest = name;
+    test_names.delete();
+    while (rest.len() > 0) begin
+      int comma;
+      string single;
+      comma = -1;
+      for (int i = 0; i < rest.len(); i++) begin
+        if (rest[i] == ",") begin
+          comma = i;
+          break;
+        end
+      end
+      single = comma < 0 ? rest : rest.substr(0, comma - 1);
+      rest = comma < 0 ? "" : rest.substr(comma + 1, rest.len() - 1);
+      if (test_number(single) < 0 || (test_names.size() > 0 && test_number(single) < test_number("framing_reset"))) begin
+        return 1'b0;
+      end
+      test_names.push_back(single);
+    end
+    if (test_names.size() == 0) return 1'b0;
+    test_index = 0;
+    running_test = test_number(test_names[0]);
+    return 1'b1;
+  endfunction
+
+  // Bench state back to that of the run's start, ahead of the next test of a run
+  function automatic void restart_bench();
+    edge_checks_armed = 1'b0;
+    sets.delete();
+    matched_sets.delete();
+    staging = bt2020_coef;
+    definite_set = -1;
+    first_set_after_reset = 0;
+    committed_valid = 1'b0;
+    commit_outstanding = 1'b0;
+    last_matched_set = 0;
+    start_hold_check = 1'b0;
+    input_queue.delete();
+    input_presented = 1'b0;
+    input_valid_percent = 100;
+    output_ready_percent = 100;
+    input_hold = 1'b0;
+    input_drop = 1'b0;
+    expected_stripes.delete();
+    output_current.delete();
+    stripes_done = 0;
+    output_beats = 0;
+    parser = new();
+    reference_out.delete();
+    reference_index = 0;
+    reference_enabled = 1'b0;
+    outputs_trusted = 1'b0;
+    compute_reset_seen = 1'b0;
+    reset_flush_done = 1'b0;
+    previous_m_stalled = 1'b0;
+    missing_seen_known = 1'b0;
   endfunction
 
+  task automatic next_test();
+    finish_run();
+  endtask
+
   initial begin
     wait (tests_may_start);
-    if (test_name == "workload") begin
+    if (test_names[0] == "workload") begin
       test_workload();
       finish_run();
     end
@@ -1375,7 +1874,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "stalls") begin
+    if (test_names[0] == "stalls") begin
       test_stalls();
       finish_run();
     end
@@ -1383,7 +1882,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "compute_reset") begin
+    if (test_names[0] == "compute_reset") begin
       test_compute_reset();
       finish_run();
     end
@@ -1391,7 +1890,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "fabric_reset") begin
+    if (test_names[0] == "fabric_reset") begin
       test_fabric_reset();
       finish_run();
     end
@@ -1399,7 +1898,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "both_resets") begin
+    if (test_names[0] == "both_resets") begin
       test_both_resets();
       finish_run();
     end
@@ -1407,7 +1906,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "commits") begin
+    if (test_names[0] == "commits") begin
       test_commits();
       finish_run();
     end
@@ -1415,7 +1914,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "half_written") begin
+    if (test_names[0] == "half_written") begin
       test_half_written();
       finish_run();
     end
@@ -1423,7 +1922,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "reset_sweep") begin
+    if (test_names[0] == "reset_sweep") begin
       test_reset_sweep();
       finish_run();
     end
@@ -1431,7 +1930,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "framing") begin
+    if (test_names[0] == "framing") begin
       test_framing();
       finish_run();
     end
@@ -1439,7 +1938,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "registers") begin
+    if (test_names[0] == "registers") begin
       test_registers();
       finish_run();
     end
@@ -1447,7 +1946,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "cases") begin
+    if (test_names[0] == "cases") begin
       test_cases();
       finish_run();
     end
@@ -1455,7 +1954,7 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "test_mode") begin
+    if (test_names[0] == "test_mode") begin
       test_test_mode();
       finish_run();
     end
@@ -1463,8 +1962,32 @@
 
   initial begin
     wait (tests_may_start);
-    if (test_name == "counters") begin
+    if (test_names[0] == "counters") begin
       test_counters();
       finish_run();
     end
   end
+
+  initial begin
+    wait (tests_may_start && running_test == 13);
+    test_framing_reset();
+    next_test();
+  end
+
+  initial begin
+    wait (tests_may_start && running_test == 14);
+    test_framing_hreset();
+    next_test();
+  end
+
+  initial begin
+    wait (tests_may_start && running_test == 15);
+    test_status_start();
+    next_test();
+  end
+
+  initial begin
+    wait (tests_may_start && running_test == 16);
+    test_status_sweep();
+    next_test();
+  end
diff -ruN a/tests/upset/css_upset_tb.sv b/tests/upset/css_upset_tb.sv
--- a/tests/upset/css_upset_tb.sv	2026-12-25 02:26:27.921670807 +0000
+++ b/tests/upset/css_upset_tb.sv	2026-12-25 03:25:55.444248973 +0000
@@ -61,7 +61,7 @@
 
   // Site numbers: units first, then the staging registers, then two per engine context, then each engine's slot
   // counter
-  localparam int UNIT_SITES = 54;
+  localparam int UNIT_SITES = 55;
   localparam int STAGING_BASE = UNIT_SITES;
   localparam int CONTEXT_BASE = STAGING_BASE + 16;
   localparam int SLOT_BASE = CONTEXT_BASE + 2 * ENGINES * STEP_CYCLES;
@@ -97,6 +97,7 @@
   localparam int SITE_SKID_VALID = 51;
   localparam int SITE_MAIN_MARKER = 52;
   localparam int SITE_OUTPUT_SKID_MARKER = 53;
+  localparam int SITE_PENDING = 54;
 
   // Whether a flip must count, judged when it is made
   typedef enum int {
@@ -450,6 +451,14 @@
   event flip_go;
   event agree_go;
 
+  // Held gate enables and flips at the gate cell's own edge, for the window test
+  int gate_hold_engine = -1;
+  logic gate_hold_value;
+  event gate_hold_go;
+  event gate_hold_end;
+  int edge_flip_engine = -1;
+  event edge_flip_go;
+
   // Every css_tmr_reg reports its path at the start, and each must be a flip site
   bind css_tmr_reg css_upset_census u_census ();
 
@@ -546,6 +555,7 @@
     describe(SITE_SKID_VALID, "u_packer.u_skid_valid", 0, COUNT_ALWAYS);
     describe(SITE_MAIN_MARKER, "u_packer.u_main_marker", 0, COUNT_ALWAYS);
     describe(SITE_OUTPUT_SKID_MARKER, "u_packer.u_skid_marker", 0, COUNT_ALWAYS);
+    describe(SITE_PENDING, "u_status_sync.u_pending", 0, COUNT_ALWAYS);
     for (int i = 0; i < 16; i++) begin
       describe(STAGING_BASE + i, $sformatf("u_regs.coefficient[%0d].u_staging", i), 1, COUNT_ALWAYS);
     end
@@ -617,6 +627,7 @@
       SITE_SKID_VALID: `FLIP_TMR(dut.u_packer.u_skid_valid.triple)
       SITE_MAIN_MARKER: `FLIP_TMR(dut.u_packer.u_main_marker.triple)
       SITE_OUTPUT_SKID_MARKER: `FLIP_TMR(dut.u_packer.u_skid_marker.triple)
+      SITE_PENDING: `FLIP_TMR(dut.u_status_sync.u_pending.triple)
       default: ;
     endcase
   end
@@ -670,6 +681,7 @@
     if (!`AGREE(dut.u_packer.u_skid_valid.triple)) sites_disagreeing++;
     if (!`AGREE(dut.u_packer.u_main_marker.triple)) sites_disagreeing++;
     if (!`AGREE(dut.u_packer.u_skid_marker.triple)) sites_disagreeing++;
+    if (!`AGREE(dut.u_status_sync.u_pending.triple)) sites_disagreeing++;
   end
 
   // Voted value of a stream site, which the s3 test waits on
@@ -738,6 +750,23 @@
       if (flip_index == SLOT_BASE + e) `FLIP_TMR(dut.gen_engine[e].u_engine.u_slot.triple)
     end
 
+    // The gate's enable held at the value it had, as if the gate had already sampled it for the next edge
+    always @(gate_hold_go) begin
+      if (gate_hold_engine == e) begin
+        gate_hold_value = dut.gen_engine[e].u_engine.loop_enable;
+        force dut.gen_engine[e].u_engine.loop_enable = 1'b0;
+      end
+    end
+
+    always @(gate_hold_end) begin
+      if (gate_hold_engine == e) release dut.gen_engine[e].u_engine.loop_enable;
+    end
+
+    // The rising clock at the gate cell itself, where its latch has closed
+    always @(posedge dut.gen_engine[e].u_engine.u_clock_gate.gate.CLK) begin
+      if (edge_flip_engine == e) ->edge_flip_go;
+    end
+
     always @(agree_go) begin
       if (!`AGREE(dut.gen_engine[e].u_engine.u_slot.triple)) sites_disagreeing++;
     end
@@ -771,7 +800,6 @@
   realtime first_counted_time;
 
   task automatic flip_site(int index, logic [2:0] copies, int bit_index = -1);
-    bit counts;
     if (site_fabric[index]) @(negedge hclk);
     else @(negedge clk);
 
@@ -780,6 +808,12 @@
       for (int i = 0; i < 400 && dut.u_status_sync.request !== 1'(site_flips[index] % 2 == 0); i++) @(negedge clk);
     end
     #(DRIVE_DELAY);
+    flip_now(index, copies, bit_index);
+  endtask
+
+  // One flip at the current time
+  task automatic flip_now(int index, logic [2:0] copies, int bit_index = -1);
+    bit counts;
     flip_index = index;
     flip_draw = bit_index < 0 ? next_random() : bit_index;
     flip_copies = copies;
@@ -1714,6 +1748,174 @@
              ENGINES + 2);
   endtask
 
+  // Compute upsets after a compute reset, and in an idle engine, where each must count exactly once
+  localparam int SITE_GUARD = 20;
+
+  // On silicon the engine's gate samples its enable this long before the gated registers' edge
+  localparam real GATE_WINDOW_NS = 0.9;
+
+  task automatic compute_reset();
+    @(posedge clk);
+    #(0.37 * CLK_PERIOD_NS);
+    rst_n = 1'b0;
+    #(12 * HCLK_PERIOD_NS);
+    rst_n = 1'b1;
+    repeat (200) @(posedge clk);
+  endtask
+
+  // UPSETS and IRQ_STATUS once the status transfer has carried the last flip
+  task automatic settled_status(output logic [31:0] upsets, output logic [31:0] irq_status);
+    repeat (100) @(posedge hclk);
+    read_register(ADDR_UPSETS, upsets);
+    read_register(ADDR_IRQ_STATUS, irq_status);
+  endtask
+
+  task automatic expect_compute_upsets(int expected, bit expect_event, string what);
+    logic [31:0] upsets;
+    logic [31:0] irq_status;
+    settled_status(upsets, irq_status);
+    $display("%s: UPSETS 0x%08h, IRQ_STATUS 0x%0h", what, upsets, irq_status[2:0]);
+    if (upsets !== 32'(expected)) fail($sformatf("%s: UPSETS reads 0x%08h, expected 0x%08h", what, upsets, expected));
+    if (irq_status[2] !== expect_event) begin
+      fail($sformatf("%s: IRQ_STATUS.UPSET reads %0b, expected %0b", what, irq_status[2], expect_event));
+    end
+    if (irq_status[2]) write_register(ADDR_IRQ_STATUS, 32'd4);
+  endtask
+
+  // Whether every triplicated register agrees, just after an edge
+  task automatic expect_agreement(bit expected, string what);
+    #(DRIVE_DELAY);
+    sites_disagreeing = 0;
+    ->agree_go;
+    #(DRIVE_DELAY);
+    if ((sites_disagreeing == 0) !== expected) begin
+      fail($sformatf("%s: %0d registers hold disagreeing copies", what, sites_disagreeing));
+    end
+  endtask
+
+  function automatic int engine_site(int engine, int choice);
+    case (choice)
+      0: return SLOT_BASE + engine;
+      1: return CONTEXT_BASE + 2 * (engine * STEP_CYCLES);
+      default: return CONTEXT_BASE + 2 * (engine * STEP_CYCLES + STEP_CYCLES - 1) + 1;
+    endcase
+  endfunction
+
+  // Test upset_reset: with UPSETS[15:0] at 1 or more, a compute reset, then one flip k clk cycles after the release
+  // for k from 8 to 47. A flip from the sixteenth cycle on counts, and up to the guard's 31 cycles it lands in the
+  // first snapshot after the reset, which release 1.3 compared with the count from before the reset.
+  task automatic test_upset_reset();
+    logic [31:0] upsets;
+    logic [31:0] irq_status;
+    int counted;
+    load_case("workload");
+    write_set(coef_main);
+    commit_and_wait(400);
+    flip_site(SITE_GUARD, one_copy());
+    expect_compute_upsets(1, 1'b1, "first flip after the resets");
+    counted = 0;
+    for (int k = 8; k < 48; k++) begin
+      @(posedge clk);
+      #(0.37 * CLK_PERIOD_NS);
+      rst_n = 1'b0;
+      #(12 * HCLK_PERIOD_NS);
+      rst_n = 1'b1;
+      repeat (k) @(posedge clk);
+      flip_site(SITE_GUARD, one_copy());
+      settled_status(upsets, irq_status);
+      $display("upset_reset: flip %0d clk cycles after the release: UPSETS 0x%08h, IRQ_STATUS 0x%0h", k, upsets,
+               irq_status[2:0]);
+      if (upsets === 32'd1) begin
+        counted++;
+        if (irq_status[2] !== 1'b1) begin
+          fail($sformatf("flip %0d clk cycles after a compute reset: UPSETS[15:0] reads 1 and IRQ_STATUS.UPSET 0", k));
+        end
+      end else if (upsets === 32'd0 && k < 24) begin
+        if (irq_status[2] !== 1'b0) fail($sformatf("flip %0d clk cycles after a compute reset: IRQ_STATUS.UPSET set with UPSETS at 0", k));
+        flip_site(SITE_GUARD, one_copy());
+        expect_compute_upsets(1, 1'b1, $sformatf("flip after the one %0d clk cycles after the release", k));
+      end else begin
+        fail($sformatf("flip %0d clk cycles after a compute reset: UPSETS reads 0x%08h", k, upsets));
+      end
+      if (irq_status[2]) write_register(ADDR_IRQ_STATUS, 32'd4);
+    end
+    $display("upset_reset: %0d of 40 flips after a compute reset counted", counted);
+    if (counted < 20) fail("too few flips after the compute resets counted");
+  endtask
+
+  // Test idle: single flips in the idle engines, each corrected at the first clk edge and counted once
+  task automatic test_idle();
+    int count;
+    load_case("workload");
+    write_set(coef_main);
+    commit_and_wait(400);
+    repeat (100) @(posedge clk);
+    count = 0;
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      for (int choice = 0; choice < 3; choice++) begin
+        int site;
+        site = engine_site(engine, choice);
+        flip_site(site, one_copy());
+        @(posedge clk);
+        expect_agreement(1'b1, $sformatf("%s at the first clk edge after the flip", site_name[site]));
+        count++;
+        expect_compute_upsets(count, 1'b1, $sformatf("idle flip of %s", site_name[site]));
+      end
+    end
+  endtask
+
+  // Test window: flips in the idle engines after the gate has sampled its enable for an edge and before that edge.
+  // In RTL the gate's latch closes at the edge itself, so the window is made in two ways. The enable is held at 0
+  // for the last GATE_WINDOW_NS before the edge and the flip lands halfway through, so that flops on the free clock
+  // see it at the edge while the gate does not, as on silicon. Or the flip lands in the edge's own time step, after
+  // the rising clock has closed the latch, where the closed gate makes no gated edge. Either way the gate passes the
+  // next edge, which corrects the copies, and the flip counts once.
+  task automatic test_window();
+    int count;
+    load_case("workload");
+    write_set(coef_main);
+    commit_and_wait(400);
+    repeat (100) @(posedge clk);
+    count = 0;
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      for (int choice = 0; choice < 3; choice++) begin
+        int site;
+        site = engine_site(engine, choice);
+
+        // Enable held through the window
+        @(negedge clk);
+        #(CLK_PERIOD_NS / 2.0 - GATE_WINDOW_NS);
+        gate_hold_engine = engine;
+        ->gate_hold_go;
+        #(DRIVE_DELAY);
+        if (gate_hold_value !== 1'b0) fail($sformatf("engine %0d is not idle: its gate enable is %b", engine, gate_hold_value));
+        #(GATE_WINDOW_NS / 2.0);
+        flip_now(site, one_copy());
+        @(posedge clk);
+        #(DRIVE_DELAY);
+        ->gate_hold_end;
+        expect_agreement(1'b0, $sformatf("%s, flipped in the window, at the edge whose enable was sampled before it",
+                                         site_name[site]));
+        @(posedge clk);
+        expect_agreement(1'b1, $sformatf("%s, flipped in the window, at the next edge", site_name[site]));
+        count++;
+        expect_compute_upsets(count, 1'b1, $sformatf("flip of %s with the enable held", site_name[site]));
+
+        // Flip in the edge's time step
+        edge_flip_engine = engine;
+        @(edge_flip_go);
+        edge_flip_engine = -1;
+        flip_now(site, one_copy());
+        #(DRIVE_DELAY);
+        expect_agreement(1'b0, $sformatf("%s, flipped at the edge, after that edge", site_name[site]));
+        @(posedge clk);
+        expect_agreement(1'b1, $sformatf("%s, flipped at the edge, at the next edge", site_name[site]));
+        count++;
+        expect_compute_upsets(count, 1'b1, $sformatf("flip of %s at the edge", site_name[site]));
+      end
+    end
+  endtask
+
   // Run
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "inject";
@@ -1757,6 +1959,9 @@
       "s3": test_s3();
       "resend": test_resend();
       "stages": test_stages();
+      "upset_reset": test_upset_reset();
+      "idle": test_idle();
+      "window": test_window();
       default: fail({"unknown test ", test_name});
     endcase
 
diff -ruN a/tests/upset/run.sh b/tests/upset/run.sh
--- a/tests/upset/run.sh	2026-12-25 02:26:27.921725710 +0000
+++ b/tests/upset/run.sh	2026-12-25 02:31:19.785782351 +0000
@@ -2,7 +2,22 @@
 # Upset injection simulation of css_ihp
 
 set -u
-cd "$(dirname "$0")/../.."
+
+# The bench's own tree is the one this script lies in, which is a patched copy below build/ for an ECO. Design
+# files and tools/ are read from the repository root above it.
+source_dir=$(cd "$(dirname "$0")/../.." && pwd)
+root=$source_dir
+while [ ! -f "$root/tools/tools.mk" ] && [ "$root" != / ]; do root=$(dirname "$root"); done
+if [ ! -f "$root/tools/tools.mk" ]; then
+  echo "no repository root with tools/tools.mk above $source_dir"
+  echo "UPSET FAIL"
+  exit 2
+fi
+cd "$root"
+source_dir=${source_dir#"$root"}
+source_dir=${source_dir#/}
+source_dir=${source_dir:-.}
+design=${UPSET_DESIGN:-designs/css_ihp.json}
 
 tests=()
 seed=1
@@ -19,10 +34,11 @@
     --s3-site) plusargs+=("+s3_site=$2"); shift 2 ;;
     --resend-short) plusargs+=("+resend_short=$2"); shift 2 ;;
     --package) package=$2; shift 2 ;;
+    --design) design=$2; shift 2 ;;
     --four-state-only) verilator_run=0; shift ;;
     *)
-      echo "usage: $0 [--test inject|s4|s3|resend|stages]... [--seed N] [--double] [--s3-site all|SITE]" \
-        "[--resend-short N] [--package FILE] [--four-state-only]"
+      echo "usage: $0 [--test inject|s4|s3|resend|stages|upset_reset|idle|window]... [--seed N] [--double]" \
+        "[--s3-site all|SITE] [--resend-short N] [--package FILE] [--design FILE] [--four-state-only]"
       echo "s3 sites: input-skid-last front-end decimator-end input-skid-first input-first decimator-first" \
         "packer-last packer-sent input-ready input-valid input-grant front-valid decimator-filtered decimator-odd" \
         "upsampler-source upsampler target-delay target-place target-select dispatch-difference dispatch packer" \
@@ -33,7 +49,7 @@
   esac
 done
 
-[ ${#tests[@]} -eq 0 ] && tests=(inject s4 s3 resend stages)
+[ ${#tests[@]} -eq 0 ] && tests=(inject s4 s3 resend stages upset_reset idle window)
 
 verdict() {
   echo "$1"
@@ -43,14 +59,24 @@
 }
 
 # Design and bench files
-rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/css_ihp.json"))["files"]))') \
-  || verdict "cannot read designs/css_ihp.json" FAIL
+# --design FILE (or UPSET_DESIGN) takes the RTL from another design file, such as an ECO's
+rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
+  || verdict "cannot read $design" FAIL
 # --package runs the design with another product package in place of the level's
 if [ -n "$package" ]; then
-  echo "$rtl" | grep -q "rtl/product/ihp_pkg.sv" || verdict "no product package in designs/css_ihp.json" FAIL
-  rtl=${rtl//rtl\/product\/ihp_pkg.sv/$package}
+  replaced=
+  for file in $rtl; do
+    case "$file" in
+      rtl/product/ihp_pkg.sv|*/rtl/product/ihp_pkg.sv) file=$package; replaced=1 ;;
+    esac
+    packaged="${packaged:-} $file"
+  done
+  [ -n "$replaced" ] || verdict "no product package in $design" FAIL
+  rtl=$packaged
 fi
-files="$rtl tb/models/css_clock_probe_pkg.sv tb/models/sg13g2_slgcp_1.sv tests/upset/css_upset_census.sv tests/upset/css_upset_tb.sv"
+files="$rtl $source_dir/tb/models/css_clock_probe_pkg.sv $source_dir/tb/models/sg13g2_slgcp_1.sv"
+files="$files $source_dir/tests/upset/css_upset_census.sv $source_dir/tests/upset/css_upset_tb.sv"
+plusargs+=("+cases=$source_dir/tests/cases")
 for file in $files; do
   [ -f "$file" ] || verdict "missing file $file" FAIL
 done
