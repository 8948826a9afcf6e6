// Tests of css_tb, included inside the bench module

  // Shared steps

  task automatic clear_interrupts();
    write_register(ADDR_IRQ_STATUS, 32'h7);
  endtask

  // A commit that meets a resend is refused while that handshake is pending, so software retries it
  task automatic commit_until_accepted(output int refusals);
    ahb_response_t response;
    refusals = 0;
    forever begin
      ahb_access(write_request(ADDR_CTRL, 32'h1), response);
      if (!response.error) break;
      refusals++;
      if (refusals > 200) begin
        fail("CTRL.COMMIT refused for 200 tries");
        return;
      end
    end
    sets.push_back(staging);
    committed_valid = 1'b1;
    commit_outstanding = 1'b1;
    commit_issued_time = $realtime;
  endtask

  task automatic expect_irq(bit expected, string what);
    hclk_wait(2);
    if (sample_irq !== expected) fail($sformatf("irq is %0b, expected %0b (%s)", sample_irq, expected, what));
  endtask

  task automatic expect_status(logic [2:0] expected, string what, int limit_reads = 200);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
    end while (status[2:0] !== expected && reads < limit_reads);
    if (status !== {29'd0, expected}) fail($sformatf("STATUS reads 0x%08h, expected 0x%08h (%s)", status, expected, what));
  endtask

  task automatic expect_set_in_staging(coef_set_t expected, string what);
    for (int i = 0; i < 16; i++) begin
      expect_register(ADDR_COEF + 12'(4 * i), {16'h0000, expected[i]}, 32'hFFFF_FFFF, $sformatf("COEF[%0d] %s", i, what));
    end
  endtask

  // Write and read in back-to-back cycles, the write's address phase in the current cycle
  task automatic write_then_read(logic [11:0] address, logic [31:0] data, string what);
    ahb_request_t requests [$];
    ahb_response_t responses [$];
    requests.push_back(write_request(address, data));
    requests.push_back(read_request(address));
    ahb_run(requests, responses);
    if (responses[0].error || responses[1].error) fail($sformatf("access in the first cycle after %s refused", what));
    if (responses[1].data !== data) begin
      fail($sformatf("first-cycle write after %s: 0x%03h reads 0x%08h, wrote 0x%08h", what, address, responses[1].data,
                     data));
    end
    if (address >= ADDR_COEF && address < ADDR_COEF + 64 && !responses[0].error) begin
      staging[(address - ADDR_COEF) / 4] = data[15:0];
    end
  endtask

  // Input and output valid/ready change every few hundred cycles between light and heavy stalls
  bit stall_pattern_running;

  task automatic run_stall_pattern();
    int choices [4] = '{15, 50, 85, 100};
    while (stall_pattern_running) begin
      input_valid_percent = choices[random_below(4)];
      output_ready_percent = choices[random_below(4)];
      repeat (50 + random_below(300)) begin
        @(posedge clk);
        if (!stall_pattern_running) break;
      end
    end
    input_valid_percent = 100;
    output_ready_percent = 100;
  endtask

  // Handshake length of a commit with the stream idle, in hclk cycles after the CTRL write
  task automatic measure_commit_cycles(coef_set_t set, output int cycles);
    ahb_request_t requests [$];
    ahb_response_t responses [$];
    write_set(set);
    requests.push_back(write_request(ADDR_CTRL, 32'h1));
    for (int i = 0; i < 60; i++) requests.push_back(read_request(ADDR_STATUS));
    ahb_run(requests, responses);
    sets.push_back(staging);
    committed_valid = 1'b1;
    cycles = -1;
    for (int i = 1; i < responses.size(); i++) begin
      if (!responses[i].data[0]) begin
        cycles = i;
        break;
      end
    end
    if (responses[0].error || cycles < 0) begin
      fail("commit handshake does not finish within 60 hclk cycles");
      cycles = 20;
    end
    definite_set = sets.size() - 1;
    $display("commit handshake with the stream idle: COMMIT_PENDING reads 0 %0d hclk cycles after the write", cycles);
  endtask

  // Both resets at their minimum lengths; rst_n falls offset_ns after hresetn is first sampled low
  task automatic both_resets(real offset_ns);
    int fabric_cycles;
    fabric_cycles = fabric_reset_minimum_cycles();
    hclk_align();
    fabric_reset_effects();
    input_drop = 1'b1;
    reset_flush_done = 1'b0;
    fork
      begin
        fabric_reset_cycles(fabric_cycles);
        write_then_read(ADDR_IRQ_ENABLE, 32'h5, "the fabric reset");
        write_register(ADDR_IRQ_ENABLE, 32'h0);
      end
      begin
        #(hclk_period_ns - DRIVE_DELAY + offset_ns);
        rst_n = 1'b0;
        #(compute_reset_minimum_ns());
        rst_n = 1'b1;
      end
    join
    wait_compute_flush();
  endtask

  // After both resets: the block is at its reset state and waits for a commit
  task automatic check_after_both_resets(bit full);
    expect_status(3'b010, "after both resets", 400);
    if (full) begin
      expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "after both resets");
      expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "after both resets");
      expect_set_in_staging(bt2020_coef, "after both resets");
    end
    expect_status_counts(0, 0);
  endtask

  // Run 1: sustained throughput over the workload case
  task automatic test_workload();
    case_data_t work;
    longint cycles;
    longint pixels;
    watchdog_cycles = 120000;
    load_case("workload", work);
    power_on();
    commit_set(work.coef);
    clear_interrupts();
    use_reference(work);
    queue_beats(work, 0, work.inputs.size());
    wait_input_sent();
    wait_output_drained();
    cycles = last_luma_cycle - first_luma_cycle;
    pixels = luma_pixels - first_luma_pixels;
    if (pixels <= 0) begin
      fail("no output pixels to measure");
    end else begin
      $display("workload: %0d output pixels over %0d clk cycles after the first", pixels, cycles);
      $display("FIGURE cycles_per_pixel %0.2f", real'(cycles) / real'(pixels));

      // Each engine retires 0.1 pixel per cycle, so a slower run has lost an engine or a loop slot
      if (real'(cycles) / real'(pixels) > 1.01 * 10.0 / real'(ENGINES)) begin
        fail($sformatf("%0.2f cycles per pixel, %0d engines give %0.2f", real'(cycles) / real'(pixels), ENGINES,
                       10.0 / real'(ENGINES)));
      end
    end
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "after the workload");
    finish_checks();
    if (stripes_done != 4) fail($sformatf("%0d stripes out of 4", stripes_done));
  endtask

  // Run 2: random stalls on both streams
  task automatic test_stalls();
    case_data_t first;
    case_data_t second;
    watchdog_cycles = 150000;
    load_case("commit_a", first);
    load_case("extremes", second);
    power_on();
    commit_set(first.coef);
    if (second.coef != first.coef) fail("stall cases need one coefficient set");
    use_reference(first);
    use_reference(second);
    stall_pattern_running = 1'b1;
    fork
      run_stall_pattern();
    join_none
    queue_beats(first, 0, first.inputs.size());
    queue_beats(second, 0, second.inputs.size());
    wait_output_drained();
    stall_pattern_running = 1'b0;
    finish_checks();
    if (stripes_done != 7) fail($sformatf("%0d stripes out of 7", stripes_done));
  endtask

  // Compute reset asserted where both handshakes of the input are high
  task automatic compute_reset_with_beat_taken();
    bit asserted;
    asserted = 1'b0;
    reset_flush_done = 1'b0;
    while (!asserted) begin
      @(posedge clk);
      #(0.37 * clk_period_ns);
      if (s_axis_tvalid && s_axis_tready && m_axis_tvalid) begin
        rst_n = 1'b0;
        asserted = 1'b1;
      end
    end
    latest_ready_edge = -1;
    #(compute_reset_minimum_ns());
    first_ready_edge = -1;
    rst_n = 1'b1;
  endtask

  // The fall of rst_n at 16 offsets across one hclk period, not tied to clk, at the minimum and at the resend
  // length, each with the first-cycle COEF[0] write; the stream is idle and a valid set is committed. Prints each
  // outcome with the derivation's and the counts.
  function automatic string outcome_name(bit refused);
    return refused ? "ERROR" : "OKAY";
  endfunction

  task automatic compute_reset_phase_sweep(reset_write_expect_t expect_minimum, reset_write_expect_t expect_resend);
    int counts [2][2];
    string length_names [2] = '{"minimum", "resend"};
    counts = '{'{0, 0}, '{0, 0}};
    for (int length = 0; length < 2; length++) begin
      for (int offset = 0; offset < 16; offset++) begin
        bit refused;
        hclk_align();
        #((offset + 0.5) / 16.0 * hclk_period_ns - DRIVE_DELAY);
        compute_reset_first_write(length == 0 ? compute_reset_minimum_ns() : compute_reset_resend_ns(),
                                  length == 0 ? expect_minimum : expect_resend,
                                  $sformatf("%s length, fall at %0d.5/16 hclk", length_names[length], offset), 1'b0, refused);
        counts[length][refused]++;
        $display("phase sweep: %s length %0.3f ns, fall at %0d.5/16 of hclk: %s, derivation %s, missing flag seen %0.3f ns before the release",
                 length_names[length], length == 0 ? compute_reset_minimum_ns() : compute_reset_resend_ns(), offset,
                 outcome_name(refused), outcome_name(last_write_derived), last_write_margin_ns);
        wait_resend_done();
      end
    end
    $display("phase sweep counts: minimum length %0d OKAY %0d ERROR, resend length %0d OKAY %0d ERROR", counts[0][0],
             counts[0][1], counts[1][0], counts[1][1]);
  endtask

  // Run 3: compute reset alone in mid-traffic, and accesses in the first cycle after it
  task automatic test_compute_reset();
    case_data_t work;
    int starts [$];
    logic [31:0] status;
    int handshake_cycles;
    int handshake_clk_cycles;
    bit refused;
    longint accepted_before;
    watchdog_cycles = 400000;
    load_case("workload", work);
    split_stripes(work, starts);
    power_on();
    commit_set(work.coef);
    compute_reset_phase_sweep(EXPECT_DERIVED, EXPECT_ERROR);

    // A commit in the first cycle after a reset of the resend length is refused and starts nothing
    write_set(bt709_coef);
    if (staging == sets[sets.size() - 1]) fail("the staging set equals the committed one, so a wrong commit would not show");
    clear_interrupts();
    hclk_align();
    #(0.3 * hclk_period_ns);
    compute_reset_first_write(compute_reset_resend_ns(), EXPECT_ERROR, "CTRL commit after a reset of the resend length",
                              1'b1, refused);
    wait_resend_done();
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1, "after a refused commit and the resend");
    queue_stripe(work, 0, 2);
    wait_output_drained();
    if (stripes_done != 1 || last_matched_set != sets.size() - 1) fail("the resend did not load the committed set");

    // Resend length in each clk cycle of a commit's handshake, rst_n falling just after a clk edge
    measure_commit_cycles(work.coef, handshake_cycles);
    handshake_clk_cycles = int'((handshake_cycles + 2) * hclk_period_ns / clk_period_ns) + 1;
    for (int cycle = 0; cycle <= handshake_clk_cycles; cycle++) begin
      write_set(cycle % 2 == 0 ? bt709_coef : work.coef);
      issue_commit();
      repeat (cycle + 1) @(posedge clk);
      #(0.05 * clk_period_ns);
      compute_reset_first_write(compute_reset_resend_ns(), EXPECT_ERROR,
                                $sformatf("resend length, %0d clk cycles into a commit", cycle), 1'b0, refused);
      wait_resend_done();
    end
    $display("resend length over a commit: %0d resets in %0d clk cycles of a %0d hclk cycle handshake", handshake_clk_cycles + 1,
             handshake_clk_cycles + 1, handshake_cycles);
    queue_stripe(work, 64, 2);
    wait_output_drained();
    if (last_matched_set != sets.size() - 1) fail("the last set committed across the resets was not applied");

    // rst_n alone at its minimum length from random start states
    for (int iteration = 0; iteration < 6; iteration++) begin
      int action;
      stall_pattern_running = 1'b1;
      fork
        run_stall_pattern();
      join_none
      queue_stripe(work, random_below(768), 2 * (1 + random_below(4)));
      if (random_below(2) == 1) queue_stripe(work, random_below(768), 2);
      hclk_wait(random_below(120));
      action = random_below(3);
      if (action == 0) begin
        write_set(random_below(2) == 1 ? bt709_coef : work.coef, 0, random_below(16));
      end else if (action == 1) begin
        write_set(random_below(2) == 1 ? bt709_coef : work.coef);
        issue_commit();
      end
      hclk_wait(random_below(150));
      stall_pattern_running = 1'b0;
      input_drop = 1'b1;
      @(posedge clk);
      #((0.05 + 0.9 * random_below(1000) / 1000.0) * clk_period_ns);
      compute_reset_first_write(compute_reset_minimum_ns(), EXPECT_EITHER,
                                $sformatf("random start %0d, minimum length", iteration), random_below(3) == 0, refused);
      wait_resend_done();
      expect_status(3'b100, $sformatf("random start %0d, after the resend", iteration), 400);
      queue_stripe(work, random_below(768), 2);
      wait_output_drained();
      if (stripes_done != 1) fail($sformatf("random start %0d: %0d stripes after the reset", iteration, stripes_done));
      if (last_matched_set != sets.size() - 1) fail($sformatf("random start %0d: the committed set was not applied", iteration));
    end
    $display("first-cycle writes after a compute reset: %0d OKAY, %0d ERROR, %0d as derived, %0d within 5 ps of the edge",
             first_write_okay, first_write_error, first_write_derived, first_write_boundary);

    write_register(ADDR_IRQ_ENABLE, 32'h7);
    clear_interrupts();

    // Reset in the middle of stripe 1
    accepted_before = accepted_beats;
    queue_beats(work, 0, work.inputs.size());
    wait_accepted(accepted_before + starts[1] + 200);
    compute_reset_with_beat_taken();
    hclk_step();
    write_then_read(ADDR_IRQ_ENABLE, 32'h3, "the compute reset");
    wait_compute_flush();
    wait_output_drained();
    $display("compute reset: handshake outputs last high after clk edge %0d of rst_n low, s_axis_tready high again after edge %0d of rst_n high",
             latest_ready_edge, first_ready_edge);
    if (stripes_done != 2) fail($sformatf("%0d stripes after the reset, expected 2", stripes_done));
    expect_status_counts(2, 0);
    expect_status(3'b100, "after the refetch");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "a refetch raises no interrupt");

    // Reset while the next stripe's first beat waits, so it is the first beat after release
    input_hold = 1'b1;
    queue_beats(work, starts[2], starts[3] - starts[2]);
    hclk_wait(20);
    reset_flush_done = 1'b0;
    latest_ready_edge = -1;
    first_ready_edge = -1;
    fork
      begin
        @(posedge clk);
        #(0.61 * clk_period_ns);
        compute_reset_first_write(compute_reset_minimum_ns(), EXPECT_EITHER, "minimum length with the input waiting",
                                  1'b0, refused);
      end
      begin
        wait (edges_low > RESET_EDGES);
        first_ready_edge = -1;
        input_hold = 1'b0;
      end
    join
    read_register(ADDR_STATUS, status);
    wait_compute_flush();
    wait_output_drained();
    $display("compute reset with the input idle: s_axis_tready last high after clk edge %0d of rst_n low, high again after edge %0d of rst_n high",
             latest_ready_edge, first_ready_edge);
    if (latest_ready_edge < 0 || latest_ready_edge >= RESET_EDGES) fail("s_axis_tready does not fall in time for the compute reset");
    if (stripes_done != 1) fail($sformatf("stripe presented through the reset: %0d stripes out, expected 1", stripes_done));
    if (accepted_beats == 0) fail("no beat accepted");
    finish_checks();
  endtask

  // Run 4: fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    case_data_t work;
    int starts [$];
    int fabric_cycles;
    logic [31:0] value;
    bit refused;
    watchdog_cycles = 150000;
    load_case("workload", work);
    split_stripes(work, starts);
    power_on();
    commit_set(work.coef);
    write_set(bt709_coef);
    write_register(ADDR_IRQ_ENABLE, 32'h7);
    expect_register(ADDR_IRQ_ENABLE, 32'h7);

    queue_beats(work, 0, work.inputs.size());
    wait_accepted(starts[1] + 300);
    fabric_cycles = fabric_reset_minimum_cycles();
    fabric_reset_cycles(fabric_cycles);
    write_then_read(ADDR_COEF + 12'h00C, 32'h0000_1234, "the fabric reset");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "after the fabric reset");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "after the fabric reset");
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "after the fabric reset");
    expect_status(3'b000, "after the fabric reset");
    write_register(ADDR_COEF + 12'h00C, {16'h0000, bt2020_coef[3]});
    expect_set_in_staging(bt2020_coef, "after the fabric reset");
    if (expected_stripes.size() == 0 || accepted_beats >= work.inputs.size()) fail("stream was not running through the fabric reset");
    wait_output_drained();
    if (stripes_done != 4) fail($sformatf("%0d stripes out of 4 across the fabric reset", stripes_done));
    expect_status_counts(4, 0);

    // Compute reset with no committed copy left: no resend, a first-cycle write is taken, the block waits for software
    hclk_align();
    #(0.45 * hclk_period_ns);
    compute_reset_first_write(compute_reset_resend_ns(), EXPECT_OKAY, "resend length with no committed set", 1'b0, refused);
    expect_status(3'b010, "compute reset after the fabric reset");
    value = 32'(output_beats);
    queue_stripe(work, 0, 4);
    hclk_wait(200);
    if (output_beats != longint'(value)) fail("output sent with no coefficient set loaded");
    expect_status(3'b010, "waiting for a commit");
    commit_set(bt709_coef);
    wait_output_drained();
    if (stripes_done != 1) fail($sformatf("%0d stripes after the commit, expected 1", stripes_done));
    finish_checks();
  endtask

  // Run 5: both resets together at minimum length, from random states and over a commit handshake
  task automatic test_both_resets();
    case_data_t data_a;
    case_data_t data_b;
    int handshake_cycles;
    watchdog_cycles = 200000;
    load_case("commit_a", data_a);
    load_case("commit_b", data_b);
    power_on();
    commit_set(data_a.coef);

    // Random start states
    for (int iteration = 0; iteration < 6; iteration++) begin
      int action;
      stall_pattern_running = 1'b1;
      fork
        run_stall_pattern();
      join_none
      queue_stripe(data_a, random_below(768), 2 * (1 + random_below(4)));
      if (random_below(2) == 1) queue_stripe(data_a, random_below(768), 2);
      hclk_wait(random_below(120));
      action = random_below(3);
      if (action == 0) begin
        write_set(random_below(2) == 1 ? data_b.coef : data_a.coef, 0, random_below(16));
      end else if (action == 1) begin
        write_set(random_below(2) == 1 ? data_b.coef : data_a.coef);
        issue_commit();
      end
      hclk_wait(random_below(150));
      stall_pattern_running = 1'b0;
      both_resets(random_below(1000) / 1000.0 * hclk_period_ns);
      check_after_both_resets(1'b1);
      commit_set(random_below(2) == 1 ? data_b.coef : data_a.coef);
      queue_stripe(data_a, random_below(768), 2);
      wait_output_drained();
      if (stripes_done != 1) fail($sformatf("random start %0d: %0d stripes after the resets", iteration, stripes_done));
    end

    // Every hclk cycle of a commit handshake
    measure_commit_cycles(data_b.coef, handshake_cycles);
    for (int cycle = 0; cycle <= handshake_cycles + 1; cycle++) begin
      write_set(cycle % 2 == 0 ? data_a.coef : data_b.coef);
      issue_commit();
      hclk_wait(cycle);
      both_resets(random_below(1000) / 1000.0 * hclk_period_ns);
      check_after_both_resets(1'b0);
      commit_set(cycle % 2 == 0 ? data_b.coef : data_a.coef);
      queue_stripe(data_a, 32 * cycle, 2);
      wait_output_drained();
    end
    finish_checks();
  endtask

  // Run 6: commits in every phase of a stripe and of the drain
  task automatic test_commits();
    case_data_t data_a;
    case_data_t data_b;
    int starts [$];
    int phases [9] = '{0, 1, 31, 32, 100, 128, 192, 254, 255};
    int drain_waits [4] = '{0, 10, 40, 120};
    int hold_phases [2] = '{40, 191};
    int full_heights [5] = '{6, 8, 10, 12, 14};
    int full_seen [2];
    longint base;
    watchdog_cycles = 250000;
    load_case("commit_a", data_a);
    load_case("commit_b", data_b);
    split_stripes(data_a, starts);
    power_on();
    commit_set(data_a.coef);
    clear_interrupts();

    // Stripes back to back, a commit inside every other one
    base = accepted_beats;
    for (int s = 0; s < 19; s++) queue_beats(data_a, starts[s % 3], 256);
    for (int s = 0; s < 9; s++) begin
      longint target;
      target = base + 512 * s + phases[s];
      if (accepted_beats > target) note($sformatf("commit %0d: stripe phase %0d already passed", s, phases[s]));
      write_set(s % 2 == 0 ? data_b.coef : data_a.coef);
      wait_accepted(target);
      issue_commit();
      wait_commit_done();
      expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, "after a commit");
      clear_interrupts();
    end
    wait_output_drained();

    // Commits while the last stripe drains with the input idle
    for (int d = 0; d < 4; d++) begin
      write_set(d % 2 == 0 ? data_b.coef : data_a.coef);
      queue_stripe(data_a, 128 * d, 4);
      wait_input_sent();
      hclk_wait(drain_waits[d]);
      issue_commit();
      wait_commit_done();
    end
    // A stripe's first beat in each clk cycle after each hclk edge of a commit, with the pipeline empty. The
    // request leaves on an hclk edge and arrives a fixed number of clk cycles later, so counting from that edge
    // meets the arrival in every cycle whatever the phase of the clocks. The stripes start in the random colours,
    // whose first pixels show a target made with the other set's weights.
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      for (int cycle = 0; cycle < 12; cycle++) begin
        write_set(cycle % 2 == 0 ? data_b.coef : data_a.coef);
        input_hold = 1'b1;
        queue_stripe(data_a, 32 * (cycle % 8), 2);
        hclk_align();
        fork
          issue_commit();
          begin
            repeat (edge_count) @(posedge hclk);
            repeat (cycle) @(posedge clk);
            input_hold = 1'b0;
          end
        join
        wait_commit_done();
        wait_output_drained();
      end
    end
    for (int cycle = 0; cycle < 28; cycle++) begin
      logic [55:0] last_beat;
      write_set(cycle % 2 == 0 ? data_b.coef : data_a.coef);
      queue_stripe(data_a, 64 * cycle + 32, 2);
      last_beat = input_queue.pop_back();
      wait_input_sent();
      hclk_wait(2);
      fork
        issue_commit();
        begin
          repeat (cycle) @(posedge clk);
          input_queue.push_back(last_beat);
        end
      join
      wait_commit_done();
      wait_output_drained();
    end

    // A seen load holds the next stripe's first beat at the port. The last beat of the stripe before comes on its
    // own, with room in the input, so that a beat right behind it would be taken at once.
    foreach (hold_phases[i]) begin
      logic [55:0] last_beat;
      longint accepted_before;
      write_set(i % 2 == 0 ? data_b.coef : data_a.coef);
      accepted_before = accepted_beats;
      queue_stripe(data_a, 0, 6);
      last_beat = input_queue.pop_back();
      wait_accepted(accepted_before + hold_phases[i]);
      issue_commit();
      wait_input_sent();
      hclk_wait(20);
      start_hold_check = 1'b1;
      input_queue.push_back(last_beat);
      queue_stripe(data_a, 256, 2);
      wait_accepted(accepted_before + 193);
      start_hold_check = 1'b0;
      wait_commit_done();
      wait_output_drained();
    end

    // The same with the last beat waiting in the full input buffer behind the beat before it. With the output
    // stalled the engines stop taking pixels, and with no load wanted s_axis_tready is low only while both input
    // buffer entries hold a beat, so the ports show when the last beat has entered behind a waiting beat. The output
    // is let go one beat at a time until the last beat is in, and the state counts if s_axis_tready then stays low.
    // The commit follows while the state holds, and the next stripe's first beat must wait for the load.
    // Each luma beat that leaves lets four more pixels in, so the last beat enters behind a waiting beat only where
    // the stripe's length and the count taken before the first stop agree modulo four. The bench ends the stripe
    // up to three beats early to meet that, which is a framing error that the block pads. The last beat takes the
    // entry given by the count of beats accepted since the reset, so a discarded beat ahead of every other stripe
    // moves it to the other entry, and each entry must be seen holding it.
    full_seen = '{0, 0};
    for (int attempt = 0; attempt < 2 * $size(full_heights) && (full_seen[0] < 2 || full_seen[1] < 2); attempt++) begin
      longint accepted_before;
      int height;
      int length;
      int entry;
      int pulses;
      bit held;
      height = full_heights[(attempt / 2) % $size(full_heights)];
      if (attempt % 2 == 1) begin
        input_queue.push_back(pixel_beat(data_a, 7, 1'b0, 1'b0));
        wait_input_sent();
      end
      write_set(attempt % 2 == 0 ? data_b.coef : data_a.coef);
      output_ready_percent = 0;
      accepted_before = accepted_beats;
      queue_stripe(data_a, 0, height);
      length = STRIPE_WIDTH * height;
      pulses = 0;
      forever begin
        longint accepted_seen;
        do begin
          accepted_seen = accepted_beats;
          repeat (40) @(posedge clk);
        end while (accepted_beats != accepted_seen);
        if (input_queue.size() == 0 && !input_presented) break;

        // At the first stop, the length that ends on a whole step of four
        if (pulses == 0) begin
          int taken;
          int last;
          taken = int'(accepted_beats - accepted_before);
          length -= (length - taken) % 4;
          last = length - 1 - (taken + 1);
          if (last >= 0 && last < input_queue.size()) begin
            input_queue[last][55] = 1'b1;
            while (input_queue.size() > last + 1) void'(input_queue.pop_back());
          end else begin
            length = STRIPE_WIDTH * height;
          end
        end
        if (pulses >= 1000) begin
          fail($sformatf("stripe of %0d rows not taken with the output let go a beat at a time", height));
          break;
        end
        @(posedge clk);
        output_ready_percent = 100;
        @(posedge clk);
        output_ready_percent = 0;
        pulses++;
      end
      entry = int'((accepted_beats - 1) % 2);
      held = 1'b1;
      repeat (100) begin
        @(negedge clk);
        if (s_axis_tready) held = 1'b0;
      end
      if (debug_trace) begin
        $display("trace full buffer: %0d rows, %0d beats, entry %0d, %0d output beats let go, %s", height, length, entry,
                 pulses, held ? "held" : "missed");
      end
      if (held) begin
        full_seen[entry]++;
        issue_commit();
        #(3.0 * commit_reach_ns());
        if (s_axis_tready) fail("the full input buffer emptied while the output was stalled");
        start_hold_check = 1'b1;
        queue_stripe(data_a, 256, 2);
        output_ready_percent = 100;
        wait_accepted(accepted_before + length + 1);
        start_hold_check = 1'b0;
        wait_commit_done();
      end else begin
        output_ready_percent = 100;
      end
      wait_output_drained();
    end
    output_ready_percent = 100;
    $display("commits: the last beat of a stripe waited in the full input buffer %0d times in entry 0 and %0d in entry 1",
             full_seen[0], full_seen[1]);
    if (full_seen[0] == 0 || full_seen[1] == 0) begin
      fail("the full input buffer with the last beat in each entry was not reached");
    end
    if (start_holds_checked != $size(hold_phases) + full_seen[0] + full_seen[1]) begin
      fail($sformatf("%0d stripe starts checked behind a load", start_holds_checked));
    end

    queue_stripe(data_a, 0, 2);
    wait_output_drained();
    $display("commits: a stripe's first beat waited at most %0d clk cycles", longest_start_wait);
    if (last_matched_set != sets.size() - 1) fail("the last committed set was not applied");
    finish_checks();
  endtask

  // Run 7: compute reset with a staging set half written
  task automatic test_half_written();
    case_data_t data_a;
    case_data_t data_b;
    int starts [$];
    logic [31:0] status;
    int reads;
    coef_set_t half;
    watchdog_cycles = 150000;
    load_case("commit_a", data_a);
    load_case("commit_b", data_b);
    split_stripes(data_a, starts);
    power_on();
    commit_set(data_a.coef);
    clear_interrupts();

    queue_beats(data_a, 0, data_a.inputs.size());
    wait_accepted(300);
    write_set(data_b.coef, 0, 7);
    compute_reset_now();
    expect_status(3'b100, "after the refetch", 400);
    half = data_a.coef;
    for (int i = 0; i < 8; i++) half[i] = data_b.coef[i];
    expect_set_in_staging(half, "half written across the compute reset");
    wait_output_drained();
    if (stripes_done != 1) fail($sformatf("%0d stripes after the reset, expected 1", stripes_done));
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "a refetch raises no interrupt");

    // Finishing the set and committing it applies it
    write_set(data_b.coef, 8, 15);
    issue_commit();
    wait_commit_done();
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "after the commit");
    queue_beats(data_a, starts[0], starts[1]);
    wait_output_drained();
    if (last_matched_set != sets.size() - 1) fail("the completed set was not applied");
    finish_checks();
  endtask

  // Run 8: fabric reset over a commit, compute reset over status and commit transfers
  task automatic test_reset_sweep();
    case_data_t data_a;
    case_data_t data_b;
    int handshake_cycles;
    int handshake_clk_cycles;
    int fabric_cycles;
    int status_cycles;
    int total_refusals;
    watchdog_cycles = 600000;
    load_case("commit_a", data_a);
    load_case("commit_b", data_b);
    power_on();
    commit_set(data_a.coef);
    fabric_cycles = fabric_reset_minimum_cycles();
    measure_commit_cycles(data_b.coef, handshake_cycles);

    // Fabric reset in each hclk cycle of a commit; a stripe after it must use one whole set
    for (int cycle = 0; cycle <= handshake_cycles + 1; cycle++) begin
      write_set(cycle % 2 == 0 ? data_a.coef : data_b.coef);
      issue_commit();
      hclk_wait(cycle);
      fabric_reset_cycles(fabric_cycles);
      wait_commit_done();
      queue_stripe(data_a, 64 * cycle, 2);
      wait_output_drained();
      commit_set(cycle % 2 == 0 ? data_b.coef : data_a.coef);
      queue_stripe(data_a, 64 * cycle + 32, 2);
      wait_output_drained();
    end

    // The same with a stripe in flight, so the load waits for the drain
    for (int cycle = 0; cycle <= handshake_cycles + 1; cycle += 3) begin
      longint accepted_before;
      write_set(cycle % 2 == 0 ? data_a.coef : data_b.coef);
      accepted_before = accepted_beats;
      queue_stripe(data_a, 64 * cycle, 4);
      wait_accepted(accepted_before + 20);
      issue_commit();
      hclk_wait(cycle);
      fabric_reset_cycles(fabric_cycles);
      wait_commit_done();
      queue_stripe(data_a, 64 * cycle, 2);
      wait_output_drained();
      commit_set(cycle % 2 == 0 ? data_b.coef : data_a.coef);
    end

    // Compute reset in each clk cycle of a status transfer
    status_cycles = int'((4.0 * hclk_period_ns + 4.0 * clk_period_ns) / clk_period_ns) + 4;
    compute_reset_now();
    wait_commit_done();
    expect_status(3'b100, "before the status sweep");
    for (int cycle = 0; cycle < status_cycles; cycle++) begin
      logic [55:0] beat;
      logic [31:0] stripes_seen;
      logic [31:0] framing_seen;
      bit cleared;
      beat = {2'b11, data_a.inputs[cycle][53:0]};
      input_queue.push_back(beat);
      beat = {2'b00, data_a.inputs[cycle + 1][53:0]};
      input_queue.push_back(beat);
      wait_output_drained();
      expect_status_counts(1, 2);
      hclk_align();
      reset_flush_done = 1'b0;
      repeat (cycle) @(posedge clk);
      compute_reset_pulse(compute_reset_minimum_ns(), 0.5);
      hclk_align();
      cleared = 1'b0;
      for (int read = 0; read < 12; read++) begin
        read_register(ADDR_STRIPES, stripes_seen);
        read_register(ADDR_FRAMING, framing_seen);
        if (!(stripes_seen == 1 && !cleared) && stripes_seen != 0) fail($sformatf("STRIPES reads %0d across a compute reset", stripes_seen));
        if (!(framing_seen == 2 && !cleared) && framing_seen != 0) fail($sformatf("FRAMING_ERRORS reads %0d across a compute reset", framing_seen));
        if (stripes_seen == 0 && framing_seen == 0) cleared = 1'b1;
      end
      wait_compute_flush();
      expect_status_counts(0, 0);
      expect_status(3'b100, "after a compute reset over a status transfer");
    end

    // Commit in each hclk cycle around a compute reset and its resend
    total_refusals = 0;
    for (int cycle = 0; cycle < 18; cycle++) begin
      int refusals;
      logic [31:0] irq_status;
      clear_interrupts();
      write_set(cycle % 2 == 0 ? data_a.coef : data_b.coef);
      reset_flush_done = 1'b0;
      fork
        compute_reset_pulse(compute_reset_minimum_ns(), 0.5);
        begin
          hclk_wait(cycle);
          commit_until_accepted(refusals);
          total_refusals += refusals;
        end
      join
      wait_compute_flush();
      wait_commit_done();
      read_register(ADDR_IRQ_STATUS, irq_status);
      if (irq_status[0] !== 1'b1) fail($sformatf("commit %0d hclk cycles into a compute reset: no COMMIT_DONE", cycle));
      expect_status(3'b100, "after a commit that met a resend");
      queue_stripe(data_a, 32 * cycle, 2);
      wait_output_drained();
      if (last_matched_set != sets.size() - 1) fail($sformatf("commit %0d hclk cycles into a compute reset not applied", cycle));
    end

    $display("reset sweep: %0d commits refused while a resend was pending", total_refusals);

    // Compute reset in each clk cycle of a commit's whole handshake, with a first-cycle write
    first_write_okay = 0;
    first_write_error = 0;
    handshake_clk_cycles = int'((handshake_cycles + 2) * hclk_period_ns / clk_period_ns) + 1;
    for (int cycle = 0; cycle <= handshake_clk_cycles; cycle++) begin
      bit refused;
      write_set(cycle % 2 == 0 ? data_b.coef : data_a.coef);
      issue_commit();
      repeat (cycle + 1) @(posedge clk);
      #(0.5 * clk_period_ns);
      compute_reset_first_write(compute_reset_minimum_ns(), EXPECT_EITHER,
                                $sformatf("minimum length, %0d clk cycles into a commit", cycle), cycle % 3 == 2, refused);
      wait_resend_done();
      expect_status(3'b100, "after a compute reset over a commit");
      queue_stripe(data_a, 32 * cycle, 2);
      wait_output_drained();
      if (last_matched_set != sets.size() - 1) fail("the set committed across a compute reset was not applied");
    end
    $display("minimum length over a commit: %0d resets in %0d clk cycles of a %0d hclk cycle handshake, first-cycle writes %0d OKAY %0d ERROR",
             handshake_clk_cycles + 1, handshake_clk_cycles + 1, handshake_cycles, first_write_okay, first_write_error);
    finish_checks();
  endtask

  function automatic logic [55:0] pixel_beat(case_data_t data, int index, bit user, bit last);
    return {last, user, data.inputs[index % data.inputs.size()][53:0]};
  endfunction

  function automatic void queue_generated_framing(case_data_t data);
    // tlast on a discarded beat, inside a run
    input_queue.push_back(pixel_beat(data, 1, 1'b0, 1'b1));
    input_queue.push_back(pixel_beat(data, 2, 1'b0, 1'b0));
    // tuser with tlast while a stripe is open, then twice more alone
    for (int i = 0; i < 40; i++) input_queue.push_back(pixel_beat(data, 3 + i, i == 0, 1'b0));
    for (int i = 0; i < 3; i++) input_queue.push_back(pixel_beat(data, 50 + i, 1'b1, 1'b1));
    // tlast on the first beat of a row pair
    for (int i = 0; i <= 64; i++) input_queue.push_back(pixel_beat(data, 60 + i, i == 0, i == 64));
    // tlast at the end of an odd row, then at column 31 of an even row
    for (int i = 0; i < 64; i++) input_queue.push_back(pixel_beat(data, 130 + i, i == 0, i == 63));
    for (int i = 0; i < 96; i++) input_queue.push_back(pixel_beat(data, 200 + i, i == 0, i == 95));
    // tuser at the start of the second row and at a row pair boundary
    for (int i = 0; i < 32; i++) input_queue.push_back(pixel_beat(data, 300 + i, i == 0, 1'b0));
    for (int i = 0; i < 128; i++) input_queue.push_back(pixel_beat(data, 340 + i, i == 0, 1'b0));
    // a discarded run of one beat between clean stripes
    for (int i = 0; i < 64; i++) input_queue.push_back(pixel_beat(data, 10 + i, i == 0, i == 63));
    input_queue.push_back(pixel_beat(data, 5, 1'b0, 1'b0));
    for (int i = 0; i < 128; i++) input_queue.push_back(pixel_beat(data, 80 + i, i == 0, i == 127));
  endfunction

  // Upstream restart in mid-stripe with a commit pending at the cut, or written while the cut row pair is padded.
  // The cut stripe keeps the set it started with and the next stripe takes the new one.
  task automatic restart_with_commit(case_data_t data, coef_set_t set, int cut, bit commit_in_padding);
    int old_set;
    int matched_before;
    int errors_before;
    longint accepted_before;
    realtime cut_time;
    int padding;
    old_set = sets.size() - 1;
    matched_before = matched_sets.size();
    errors_before = parser.errors;
    accepted_before = accepted_beats;
    padding = (2 * STRIPE_WIDTH - cut % (2 * STRIPE_WIDTH)) % (2 * STRIPE_WIDTH);
    write_set(set);
    for (int p = 0; p < cut; p++) input_queue.push_back(pixel_beat(data, p, p == 0, 1'b0));
    if (!commit_in_padding) begin
      wait_input_sent();
      issue_commit();
      hclk_wait(20);
      expect_status(3'b101, "pending at the cut", 1);
    end
    queue_stripe(data, 64 + cut, 2);
    if (commit_in_padding) begin
      wait_accepted(accepted_before + cut + 1);
      cut_time = $realtime;
      issue_commit();
      // The padding takes a cycle per zero pixel at least, and the commit must be seen within it
      if (commit_issued_time + commit_reach_ns() + hclk_period_ns - cut_time >= padding * clk_period_ns) begin
        fail($sformatf("commit written too late for a padding of %0d pixels", padding));
      end
    end
    wait_commit_done();
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1, "COMMIT_DONE after the cut");
    wait_output_drained();
    if (parser.errors != errors_before + 1) begin
      fail($sformatf("cut after %0d pixels: %0d framing errors in the bench", cut, parser.errors - errors_before));
    end
    expect_status_counts(stripes_done, parser.errors);
    if (matched_sets.size() != matched_before + 2) begin
      fail($sformatf("cut after %0d pixels: %0d stripes out, expected 2", cut, matched_sets.size() - matched_before));
    end else if (matched_sets[matched_before] != old_set || matched_sets[matched_before + 1] != sets.size() - 1) begin
      fail($sformatf("cut after %0d pixels: stripes used sets %0d and %0d, expected %0d and %0d", cut,
                     matched_sets[matched_before], matched_sets[matched_before + 1], old_set, sets.size() - 1));
    end
    clear_interrupts();
  endtask

  // Run 9: framing errors, their interrupt, and restarts in mid-stripe over a commit
  task automatic test_framing();
    case_data_t framing;
    case_data_t colours;
    case_data_t data_b;
    watchdog_cycles = 150000;
    load_case("framing", framing);
    load_case("commit_a", colours);
    load_case("commit_b", data_b);
    power_on();
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    commit_set(framing.coef);
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "after the commit");
    expect_irq(1'b0, "COMMIT_DONE not enabled");
    clear_interrupts();

    use_reference(framing);
    queue_beats(framing, 0, framing.inputs.size());
    wait_output_drained();
    if (parser.errors != framing.errors) fail("bench framing count differs from the case");
    expect_status_counts(stripes_done, framing.errors);
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "after framing errors");
    expect_irq(1'b1, "FRAMING enabled and raised");
    write_register(ADDR_IRQ_STATUS, 32'h5);
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "W1C of other bits");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "after W1C");
    expect_irq(1'b0, "FRAMING cleared");

    // Again with stalls; the leading beats now count, as no reset precedes them
    use_reference(framing);
    stall_pattern_running = 1'b1;
    fork
      run_stall_pattern();
    join_none
    queue_beats(framing, 0, framing.inputs.size());
    wait_output_drained();
    stall_pattern_running = 1'b0;
    if (parser.errors != 2 * framing.errors + 1) fail($sformatf("bench counts %0d framing errors", parser.errors));
    expect_status_counts(stripes_done, parser.errors);
    expect_irq(1'b1, "FRAMING raised again");
    write_register(ADDR_IRQ_ENABLE, 32'h5);
    expect_irq(1'b0, "FRAMING disabled");

    // Framing cases the case file leaves out, with stalls
    end_reference();
    stall_pattern_running = 1'b1;
    fork
      run_stall_pattern();
    join_none
    queue_generated_framing(framing);
    wait_output_drained();
    stall_pattern_running = 1'b0;
    expect_status_counts(stripes_done, parser.errors);

    // Restart in a row pair and at its boundary, the commit before the cut or during the padding
    restart_with_commit(colours, data_b.coef, 168, 1'b0);
    restart_with_commit(colours, colours.coef, 192, 1'b0);
    restart_with_commit(colours, data_b.coef, 129, 1'b1);
    restart_with_commit(colours, colours.coef, 1, 1'b1);
    finish_checks();
  endtask

  // Run 10: every register
  task automatic test_registers();
    logic [11:0] unmapped [14] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h080, 12'h084,
                                   12'h0C0, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_STRIPES, ADDR_FRAMING, ADDR_UPSETS};
    logic [31:0] config_value;
    coef_set_t pattern;
    case_data_t data_a;
    ahb_request_t request;
    ahb_response_t response;
    watchdog_cycles = 100000;
    load_case("commit_a", data_a);
    power_on();

    // Reset values
    config_value = {23'd0, 1'(CONFIG_TMR), 4'(STEP_CYCLES), 4'(ENGINES)};
    expect_status(3'b010, "after reset");
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(ADDR_CONFIG, config_value, 32'hFFFF_FFFF, "CONFIG");
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_register(ADDR_STRIPES, 32'h0, 32'hFFFF_FFFF, "STRIPES");
    expect_register(ADDR_FRAMING, 32'h0, 32'hFFFF_FFFF, "FRAMING_ERRORS");
    expect_register(ADDR_UPSETS, 32'h0, 32'hFFFF_FFFF, "UPSETS");
    expect_set_in_staging(bt2020_coef, "reset value");
    if (irq !== 1'b0) fail("irq high after reset");

    // Writes to read-only registers are ignored
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_register(ADDR_CONFIG, config_value, 32'hFFFF_FFFF, "CONFIG after a write");
    expect_status(3'b010, "after a write");
    expect_register(ADDR_STRIPES, 32'h0, 32'hFFFF_FFFF, "STRIPES after a write");
    expect_register(ADDR_FRAMING, 32'h0, 32'hFFFF_FFFF, "FRAMING_ERRORS after a write");
    expect_register(ADDR_UPSETS, 32'h0, 32'hFFFF_FFFF, "UPSETS after a write");

    // Read and write
    for (int i = 0; i < 16; i++) begin
      pattern[i] = 16'h5A5A ^ 16'(i * 16'h1111);
      write_register(ADDR_COEF + 12'(4 * i), {16'hFFFF, pattern[i]});
    end
    expect_set_in_staging(pattern, "pattern");
    for (int i = 0; i < 16; i++) write_register(ADDR_COEF + 12'(4 * i), {16'hFFFF, ~pattern[i]});
    for (int i = 0; i < 16; i++) pattern[i] = ~pattern[i];
    expect_set_in_staging(pattern, "inverted pattern");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE all ones");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0 to COMMIT");
    expect_status(3'b010, "CTRL write of 0 starts no commit");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "W1C with nothing set");

    // ERROR responses change nothing
    foreach (unmapped[i]) begin
      logic [31:0] ignored;
      write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      read_register(unmapped[i], ignored, 1'b1);
    end
    for (int size = 0; size < 2; size++) begin
      request = write_request(ADDR_COEF, 32'h0000_1111);
      request.size = 3'(size);
      ahb_access(request, response);
      if (!response.error) fail($sformatf("COEF write with hsize %0d accepted", size));
      request = write_request(ADDR_IRQ_ENABLE, 32'h7);
      request.size = 3'(size);
      ahb_access(request, response);
      if (!response.error) fail($sformatf("IRQ_ENABLE write with hsize %0d accepted", size));
      request = write_request(ADDR_CTRL, 32'h1);
      request.size = 3'(size);
      ahb_access(request, response);
      if (!response.error) fail($sformatf("CTRL write with hsize %0d accepted", size));
      request = read_request(ADDR_ID);
      request.size = 3'(size);
      ahb_access(request, response);
      if (!response.error) fail($sformatf("ID read with hsize %0d accepted", size));
    end
    // Word accesses off a word boundary are not in the map
    for (int offset = 1; offset < 4; offset++) begin
      logic [31:0] ignored;
      write_register(ADDR_COEF + 12'(offset), 32'h0000_1111, 1'b1);
      write_register(ADDR_IRQ_ENABLE + 12'(offset), 32'h7, 1'b1);
      write_register(ADDR_CTRL + 12'(offset), 32'h1, 1'b1);
      read_register(ADDR_ID + 12'(offset), ignored, 1'b1);
    end
    expect_set_in_staging(pattern, "after ERROR responses");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "after ERROR responses");
    expect_status(3'b010, "after ERROR responses");

    // No transfer without hsel, or with htrans IDLE
    hclk_align();
    hsel = 1'b0;
    htrans = 2'b10;
    haddr = ADDR_COEF;
    hwrite = 1'b1;
    hclk_step();
    ahb_idle_bus();
    hwdata = 32'h0000_2222;
    hclk_step();
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = ADDR_COEF + 12'h004;
    hwrite = 1'b1;
    hclk_step();
    ahb_idle_bus();
    hwdata = 32'h0000_3333;
    hclk_step();
    expect_set_in_staging(pattern, "after transfers not addressed to the block");

    // An address phase held by hready low is taken once, when hready rises
    hclk_align();
    hready_hold = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_COEF + 12'h008;
    hwrite = 1'b1;
    hsize = 3'd2;
    hwdata = 32'h0000_4444;
    hclk_step();
    hclk_step();
    hready_hold = 1'b0;
    hclk_step();
    ahb_idle_bus();
    hwdata = 32'h0000_5555;
    hclk_step();
    hwdata = 32'h0000_6666;
    hclk_step();
    pattern[2] = 16'h5555;
    staging[2] = 16'h5555;
    expect_set_in_staging(pattern, "after an address phase held by hready");

    // A commit with the input idle and no stripe ever sent completes. Its set differs from the reset values, and the
    // first stripe must use it.
    commit_set(bt709_coef);
    expect_status(3'b100, "after the first commit");
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "COMMIT_DONE");
    expect_irq(1'b0, "COMMIT_DONE not enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "COMMIT_DONE enabled");
    write_register(ADDR_IRQ_STATUS, 32'h6);
    expect_irq(1'b1, "W1C of other bits");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "COMMIT_DONE cleared");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "after W1C");

    begin
      logic [55:0] last_beat;
      // A commit held pending by an open stripe
      queue_stripe(data_a, 64, 2);
      last_beat = input_queue.pop_back();
      wait_input_sent();
      write_set(data_a.coef);
      issue_commit();
      expect_register(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL while pending");
      expect_status(3'b101, "while pending");
      write_register(ADDR_COEF + 12'h010, 32'h0000_7777, 1'b1);
      write_register(ADDR_CTRL, 32'h1, 1'b1);
      expect_set_in_staging(data_a.coef, "after refused writes while pending");
      hclk_wait(100);
      expect_status(3'b101, "pending while a stripe is open");
      input_queue.push_back(last_beat);
    end
    wait_commit_done();
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "COMMIT_DONE after the pending commit");
    expect_irq(1'b1, "COMMIT_DONE enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "interrupts disabled");
    expect_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the commit");
    queue_stripe(data_a, 128, 2);
    wait_output_drained();
    if (matched_sets.size() != 2) fail($sformatf("%0d stripes out of 2", matched_sets.size()));
    else if (matched_sets[0] != 0 || matched_sets[1] != 1) begin
      fail($sformatf("stripes used sets %0d and %0d, expected 0 and 1", matched_sets[0], matched_sets[1]));
    end
    finish_checks();
  endtask

  // Run 11: extreme pixels and BT.709, stripe heights 2, 4 and 6
  task automatic test_cases();
    case_data_t extremes;
    case_data_t bt709;
    watchdog_cycles = 150000;
    load_case("extremes", extremes);
    load_case("bt709", bt709);
    power_on();
    commit_set(extremes.coef);
    use_reference(extremes);
    queue_beats(extremes, 0, extremes.inputs.size());
    wait_output_drained();
    commit_set(bt709.coef);
    use_reference(bt709);
    queue_beats(bt709, 0, bt709.inputs.size());
    wait_output_drained();
    end_reference();

    // BT.709 pixels in short stripes
    queue_stripe(bt709, 0, 2);
    queue_stripe(bt709, 64, 6);
    queue_stripe(bt709, 256, 4);
    queue_stripe(extremes, 0, 2);
    wait_output_drained();

    // Sets with their low and middle bits changed, so every coefficient bit takes both values
    for (int variant = 0; variant < 5; variant++) begin
      coef_set_t changed;
      for (int i = 0; i < 16; i++) begin
        case (variant)
          0: changed[i] = bt2020_coef[i] ^ 16'h00FF;
          1: changed[i] = bt709_coef[i] ^ 16'h0F00;
          2: changed[i] = bt2020_coef[i] ^ 16'h0A5A;
          default: changed[i] = bt709_coef[i];
        endcase
      end
      // Largest weights, where the weighted sums reach their top bits
      if (variant == 3) begin
        changed[13] = 16'hFFFF;
        changed[14] = 16'hFFFF;
        changed[15] = 16'hFFFF;
      end
      if (variant == 4) begin
        changed[13] = 16'h8000;
        changed[14] = 16'hFFFF;
        changed[15] = 16'h0001;
      end
      commit_set(changed);
      queue_stripe(bt709, 128 * variant, 2);
      queue_stripe(extremes, 64 * variant, 2);
      wait_output_drained();
      if (last_matched_set != sets.size() - 1) fail($sformatf("changed set %0d not applied", variant));
    end
    finish_checks();
    if (stripes_done != 20) fail($sformatf("%0d stripes out of 20", stripes_done));
  endtask

  // Run 12: test_mode bypasses the compute reset synchronizer and opens every clock gate
  task automatic test_test_mode();
    case_data_t data_a;
    int starts [$];
    watchdog_cycles = 120000;
    load_case("commit_a", data_a);
    split_stripes(data_a, starts);
    power_on();
    commit_set(data_a.coef);
    clear_interrupts();
    check_idle_clock_gates("idle before test_mode");

    // Every gate open while idle, and the stream unchanged through open gates
    @(negedge clk);
    test_mode = 1'b1;
    check_idle_clock_gates("idle with test_mode high");
    use_reference(data_a);
    queue_beats(data_a, 0, data_a.inputs.size());
    wait_output_drained();
    end_reference();
    if (stripes_done != starts.size()) fail($sformatf("%0d stripes out of %0d with test_mode high", stripes_done, starts.size()));

    // Compute reset in mid-stripe, after which the stream goes on
    queue_beats(data_a, 0, data_a.inputs.size());
    wait_accepted(accepted_beats + starts[1] + 100);
    compute_reset_with_beat_taken();
    wait_compute_flush();
    wait_output_drained();
    if (stripes_done != 1) fail($sformatf("%0d stripes after the reset, expected 1", stripes_done));
    expect_status(3'b100, "after the refetch with test_mode high");

    // Compute reset with the input idle, where s_axis_tready stays high until the reset acts. Without the
    // synchronizer it falls at the first clk edge.
    hclk_wait(10);
    if (!s_axis_tready) fail("s_axis_tready low with the input idle");
    latest_ready_edge = -1;
    reset_flush_done = 1'b0;
    compute_reset_pulse(compute_reset_minimum_ns(), 0.37);
    wait_compute_flush();
    $display("test_mode: s_axis_tready last high after clk edge %0d of rst_n low", latest_ready_edge);
    if (latest_ready_edge != 0) begin
      fail($sformatf("s_axis_tready still high after clk edge %0d of rst_n low with test_mode high", latest_ready_edge));
    end
    expect_status(3'b100, "after the second refetch with test_mode high");
    queue_stripe(data_a, 64, 2);
    wait_output_drained();
    check_idle_clock_gates("idle after a reset with test_mode high");

    // Back to functional operation, where the gates close again
    @(negedge clk);
    test_mode = 1'b0;
    queue_stripe(data_a, 0, 4);
    wait_output_drained();
    finish_checks();
  endtask

  // Saturation of FRAMING_ERRORS and the carry of STRIPES into its upper half, outside the design file's runs: they
  // take 65,537 row pairs, some 14 million clk cycles with three engines. Each row pair follows a discarded beat and
  // is opened and closed by one beat with both markers, which the block pads, so it counts two errors.
  function automatic void queue_error_pairs(case_data_t data, int pairs);
    for (int i = 0; i < pairs; i++) begin
      input_queue.push_back(pixel_beat(data, 2 * i, 1'b0, 1'b0));
      input_queue.push_back(pixel_beat(data, 2 * i + 1, 1'b1, 1'b1));
    end
  endfunction

  task automatic send_error_pairs(case_data_t data, int pairs);
    while (pairs > 0) begin
      int chunk;
      chunk = pairs < 256 ? pairs : 256;
      queue_error_pairs(data, chunk);
      pairs -= chunk;
      while (input_queue.size() > 128) hclk_step();
    end
    wait_output_drained(2000000);
  endtask

  task automatic test_counters();
    case_data_t framing;
    logic [31:0] value;
    watchdog_cycles = 40000000;
    load_case("framing", framing);
    power_on();
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    commit_set(framing.coef);
    clear_interrupts();

    // Up to one below the top, where the count is still exact
    send_error_pairs(framing, 32767);
    $display("counters: %0d stripes, %0d framing errors in the bench", stripes_done, parser.errors);
    if (parser.errors != 65533) fail($sformatf("bench counts %0d framing errors, expected 65533", parser.errors));
    expect_status_counts(stripes_done, 65533);
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "after 65533 framing errors");
    clear_interrupts();

    // The count stops at 0xFFFF, and FRAMING sets only while it still rises
    send_error_pairs(framing, 1);
    expect_status_counts(stripes_done, 65535);
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "at 0xFFFF framing errors");
    expect_irq(1'b1, "FRAMING raised at the top");
    clear_interrupts();
    expect_irq(1'b0, "FRAMING cleared at the top");
    send_error_pairs(framing, 3);
    expect_status_counts(stripes_done, 65535);
    read_register(ADDR_FRAMING, value);
    if (value !== 32'h0000_FFFF) fail($sformatf("FRAMING_ERRORS reads 0x%08h after saturation", value));
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "no rise past 0xFFFF");
    expect_irq(1'b0, "no FRAMING interrupt past 0xFFFF");

    // STRIPES up to the top of its lower half and across it
    send_error_pairs(framing, 65535 - stripes_done);
    expect_status_counts(65535, 65535);
    send_error_pairs(framing, 2);
    expect_status_counts(65537, 65535);
    $display("counters: STRIPES at %0d, FRAMING_ERRORS held at 0xFFFF", stripes_done);

    // A compute reset clears it
    compute_reset_now();
    expect_status(3'b100, "after the reset at saturation", 400);
    expect_status_counts(0, 0);
    queue_stripe(framing, 0, 2);
    finish_checks();
  endtask

  // Each test runs in its own process
  bit tests_may_start;

  function automatic bit known_test(string name);
    return name inside {"workload", "stalls", "compute_reset", "fabric_reset", "both_resets", "commits", "half_written", "reset_sweep", "framing", "registers", "cases", "test_mode",
                        "counters"};
  endfunction

  initial begin
    wait (tests_may_start);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "compute_reset") begin
      test_compute_reset();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "both_resets") begin
      test_both_resets();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "commits") begin
      test_commits();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "half_written") begin
      test_half_written();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "framing") begin
      test_framing();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "cases") begin
      test_cases();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "test_mode") begin
      test_test_mode();
      finish_run();
    end
  end

  initial begin
    wait (tests_may_start);
    if (test_name == "counters") begin
      test_counters();
      finish_run();
    end
  end
