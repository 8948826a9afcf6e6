// Top-level bench of css_top, one test per run; the design file defines HCLK_PERIOD_NS

module css_tb;

  import css_product_pkg::*;
  import css_reference_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_STRIPES = 12'h018;
  localparam logic [11:0] ADDR_FRAMING = 12'h01C;
  localparam logic [11:0] ADDR_UPSETS = 12'h020;
  localparam logic [11:0] ADDR_COEF = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4353_5301;

  localparam realtime DRIVE_DELAY = 0.001;

  // Edges of clk after rst_n falls within which both handshake outputs must be low
  localparam int RESET_EDGES = 4;

  // DUT ports
  logic clk;
  logic rst_n;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [53:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [39:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  css_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real clk_period_ns;
  real hclk_period_ns;
  real clk_phase_ns;
  real hclk_phase_ns;
  longint unsigned random_state;
  bit debug_trace;

  // Failure bookkeeping
  int error_count;
  int note_count;
  int stripes_checked;
  longint beats_checked;
  int ahb_transfer_count;
  int gate_windows;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 40) $display("NOTE %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    $display("summary: %0d stripes and %0d beats checked, %0d AHB transfers, %0d clk cycles, %0d idle clock gate windows",
             stripes_checked, beats_checked, ahb_transfer_count, clk_cycle, gate_windows);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Seeded generator, independent of the simulator's own
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(next_random() % limit);
  endfunction

  // Clocks
  realtime clk_rise_time;
  realtime hclk_rise_time;
  longint clk_cycle;
  longint hclk_cycle;

  initial begin
    longint edge_count;
    clk = 1'b0;
    clk_rise_time = -1.0;
    clk_cycle = 0;
    edge_count = 0;
    wait (clk_period_ns > 0.0);
    forever begin
      realtime next_time;
      edge_count++;
      next_time = clk_phase_ns + edge_count * clk_period_ns / 2.0;
      #(next_time - $realtime);
      if (edge_count % 2 == 1) begin
        clk_rise_time = $realtime;
        clk_cycle++;
        clk = 1'b1;
      end else begin
        clk = 1'b0;
      end
    end
  end

  initial begin
    longint edge_count;
    hclk = 1'b0;
    hclk_rise_time = -1.0;
    hclk_cycle = 0;
    edge_count = 0;
    wait (hclk_period_ns > 0.0);
    forever begin
      realtime next_time;
      edge_count++;
      next_time = hclk_phase_ns + edge_count * hclk_period_ns / 2.0;
      #(next_time - $realtime);
      if (edge_count % 2 == 1) begin
        hclk_rise_time = $realtime;
        hclk_cycle++;
        hclk = 1'b1;
      end else begin
        hclk = 1'b0;
      end
    end
  end

  // Outputs change only at their clock's rising edge
  bit edge_checks_armed;

  always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tuser or m_axis_tlast) begin
    if (edge_checks_armed && $realtime != clk_rise_time) begin
      fail($sformatf("stream output changed away from a clk edge (tready %0b tvalid %0b)", s_axis_tready, m_axis_tvalid));
    end
  end

  always @(hreadyout or hresp or hrdata or irq) begin
    if (edge_checks_armed && $realtime != hclk_rise_time) begin
      fail($sformatf("AHB output changed away from an hclk edge (hreadyout %0b hresp %0b irq %0b)", hreadyout, hresp, irq));
    end
  end

  // Coefficient sets in commit order; the staging copy mirrors what software wrote
  coef_set_t sets [$];
  coef_set_t staging;
  int definite_set;
  int first_set_after_reset;
  bit committed_valid;
  bit commit_outstanding;
  int last_matched_set;
  int matched_sets [$];
  realtime commit_issued_time;

  // Time for a commit's request to reach the stream side: two hclk edges and a synchronizer with margin
  function automatic real commit_reach_ns();
    return 2.0 * hclk_period_ns + 10.0 * clk_period_ns;
  endfunction

  // Stream state
  logic [55:0] input_queue [$];
  bit input_presented;
  logic [55:0] input_beat;
  int input_valid_percent;
  int output_ready_percent;
  bit input_hold;
  longint accepted_beats;
  longint presented_tuser_cycle;
  longint longest_start_wait;

  stripe_reference reference;
  coef_set_t bt2020_coef;
  coef_set_t bt709_coef;
  framing_parser parser;
  stripe_record expected_stripes [$];
  logic [42:0] output_current [$];
  int stripes_done;
  longint output_beats;
  bit outputs_trusted;

  logic [42:0] reference_out [$];
  int reference_index;
  bit reference_enabled;

  longint first_luma_cycle;
  longint last_luma_cycle;
  longint luma_pixels;
  longint first_luma_pixels;

  // Compute reset bookkeeping seen from the stream side
  int edges_low;
  int edges_high;
  bit compute_reset_seen;
  int latest_ready_edge;
  int first_ready_edge;
  bit input_drop;
  bit reset_flush_done;

  // Samples taken at the falling edge, valid for the next rising edge
  logic sample_s_valid;
  logic sample_s_ready;
  logic sample_m_valid;
  logic sample_m_ready;
  logic [42:0] sample_m_beat;
  logic previous_m_stalled;
  logic [42:0] previous_m_beat;

  function automatic logic [42:0] output_word();
    return {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  endfunction

  function automatic int stripe_length(stripe_record stripe);
    return 12 * stripe.rows;
  endfunction

  function automatic string beat_text(logic [42:0] beat);
    return $sformatf("%011h", beat);
  endfunction

  // Expected beats of a stripe under each allowed set; returns the first match or -1
  function automatic int match_stripe(stripe_record stripe, int rows, logic [42:0] seen [$], int count,
                                      output string detail);
    logic [53:0] pixels [$];
    int lowest;
    int highest;
    int best_prefix;
    lowest = stripe.lowest_set;
    if (last_matched_set > lowest) lowest = last_matched_set;
    highest = sets.size() - 1;
    detail = "";
    best_prefix = -1;
    for (int p = 0; p < rows * STRIPE_WIDTH; p++) pixels.push_back(stripe.pixels[p]);
    if (lowest > highest) begin
      detail = $sformatf("no coefficient set may apply (lowest %0d, committed %0d)", lowest, highest);
      return -1;
    end
    for (int candidate = lowest; candidate <= highest; candidate++) begin
      logic [42:0] beats [$];
      int prefix;
      reference.stripe_beats(pixels, rows, sets[candidate], beats);
      prefix = 0;
      while (prefix < count && beats[prefix] === seen[prefix]) prefix++;
      if (prefix == count) return candidate;
      if (prefix > best_prefix) begin
        best_prefix = prefix;
        detail = $sformatf("set %0d beat %0d of %0d: expected %s seen %s", candidate, prefix, count,
                           beat_text(beats[prefix]), beat_text(seen[prefix]));
      end
    end
    return -1;
  endfunction

  function automatic void check_stripe(stripe_record stripe, logic [42:0] seen [$]);
    int matched;
    string detail;
    matched = match_stripe(stripe, stripe.rows, seen, seen.size(), detail);
    if (matched < 0) begin
      fail($sformatf("output stripe %0d (%0d rows) matches no allowed set: %s", stripes_done, stripe.rows, detail));
      return;
    end
    stripes_checked++;
    beats_checked += seen.size();
    if (matched > stripe.highest_set) begin
      note($sformatf("stripe %0d used set %0d, committed after its first beat", stripes_done, matched));
    end
    last_matched_set = matched;
    matched_sets.push_back(matched);
  endfunction

  // Beats of a stripe cut by a compute reset: rows whose chroma neighbours had all arrived
  function automatic void check_partial_stripe(stripe_record stripe, logic [42:0] seen [$]);
    int rows;
    int count;
    int matched;
    string detail;
    if (stripe.closed) begin
      rows = stripe.rows;
      count = stripe_length(stripe);
    end else begin
      rows = (stripe.pixels.size() / (2 * STRIPE_WIDTH)) * 2;
      count = (rows >= 4) ? BEATS_PER_ROW_PAIR * (rows / 2 - 1) : 0;
    end
    if (count > seen.size()) count = seen.size();
    if (count == 0) return;
    matched = match_stripe(stripe, rows, seen, count, detail);
    if (matched < 0) fail($sformatf("stripe cut by reset, %0d beats checked: %s", count, detail));
  endfunction

  function automatic void check_complete_stripes();
    while (expected_stripes.size() > 0 && expected_stripes[0].closed
           && output_current.size() >= stripe_length(expected_stripes[0])) begin
      logic [42:0] seen [$];
      int length;
      length = stripe_length(expected_stripes[0]);
      for (int b = 0; b < length; b++) seen.push_back(output_current.pop_front());
      check_stripe(expected_stripes[0], seen);
      void'(expected_stripes.pop_front());
      stripes_done++;
    end
  endfunction

  function automatic void receive_output(logic [42:0] beat);
    output_beats++;
    if (reference_enabled) begin
      if (reference_index >= reference_out.size()) begin
        fail($sformatf("output beat %0d beyond the case files: %s", reference_index, beat_text(beat)));
      end else if (beat !== reference_out[reference_index]) begin
        fail($sformatf("output beat %0d differs from the case file: expected %s seen %s", reference_index,
                       beat_text(reference_out[reference_index]), beat_text(beat)));
      end
      reference_index++;
    end
    if (!beat[41]) begin
      if (first_luma_cycle < 0) begin
        first_luma_cycle = clk_cycle;
        first_luma_pixels = luma_pixels + 4;
      end
      last_luma_cycle = clk_cycle;
      luma_pixels += 4;
    end
    if (expected_stripes.size() == 0) begin
      fail($sformatf("output beat %s with no stripe sent", beat_text(beat)));
      return;
    end
    output_current.push_back(beat);
    check_complete_stripes();
  endfunction

  // While a load that the compute side has seen waits, a stripe's first beat is taken only after the previous
  // stripe has left the engines. With the output never stalled, the first row of that stripe's last row pair has
  // then left the output.
  bit start_hold_check;
  int start_holds_checked;

  function automatic void check_start_hold();
    int beats_out;
    if (!commit_outstanding || $realtime - commit_issued_time <= commit_reach_ns()) return;
    start_holds_checked++;
    if (expected_stripes.size() == 0) return;
    if (expected_stripes.size() > 1 || !expected_stripes[0].closed) begin
      fail($sformatf("stripe start taken during a load with %0d stripes still in flight", expected_stripes.size()));
      return;
    end
    beats_out = output_current.size();
    if (beats_out < stripe_length(expected_stripes[0]) - 16) begin
      fail($sformatf("stripe start taken during a load before the stripe ahead left the engines (%0d of %0d beats out)",
                     beats_out, stripe_length(expected_stripes[0])));
    end
  endfunction

  function automatic int lowest_set_now();
    return (definite_set >= 0) ? definite_set : first_set_after_reset;
  endfunction

  function automatic void accept_input(logic [55:0] beat);
    stripe_record started;
    accepted_beats++;
    if (beat[54] && presented_tuser_cycle >= 0 && clk_cycle - presented_tuser_cycle > longest_start_wait) begin
      longest_start_wait = clk_cycle - presented_tuser_cycle;
    end
    if (beat[54] && start_hold_check) check_start_hold();
    started = parser.push(beat, lowest_set_now(), sets.size() - 1);

    // A stripe start waits while a load is wanted, so once the request has crossed the new set applies
    if (started != null && commit_outstanding && $realtime - commit_issued_time > commit_reach_ns()) begin
      started.lowest_set = sets.size() - 1;
    end
    if (started != null) begin
      expected_stripes.push_back(started);
      if (debug_trace) $display("trace %0.3f stripe start, lowest set %0d, %0d sets", $realtime, started.lowest_set,
                                sets.size());
    end
    check_complete_stripes();
  endfunction

  // Logic behind the ports is reset: in-flight pixels are lost, the set is refetched if the fabric holds one
  function automatic void flush_for_compute_reset();
    if (debug_trace) $display("trace %0.3f flush, committed valid %0b, %0d sets", $realtime, committed_valid, sets.size());
    if (expected_stripes.size() > 0 && output_current.size() > 0) begin
      check_partial_stripe(expected_stripes[0], output_current);
    end
    expected_stripes.delete();
    output_current.delete();
    parser.restart();
    parser.errors = 0;
    stripes_done = 0;
    if (committed_valid) definite_set = sets.size() - 1;
    else definite_set = -1;
    first_set_after_reset = sets.size();
    if (definite_set >= 0 && definite_set > last_matched_set) last_matched_set = definite_set;
    if (definite_set < 0) last_matched_set = sets.size();
  endfunction

  // Stream driver and monitor, one pass per clk cycle
  always begin
    @(negedge clk);
    sample_s_valid = s_axis_tvalid;
    sample_s_ready = s_axis_tready;
    sample_m_valid = m_axis_tvalid;
    sample_m_ready = m_axis_tready;
    sample_m_beat = output_word();

    @(posedge clk);
    if (!rst_n) begin
      if (edges_low < 0) edges_low = 0;
      edges_low++;
      edges_high = -1;
    end else begin
      if (edges_high < 0) edges_high = 0;
      edges_high++;
      edges_low = -1;
    end
    #(DRIVE_DELAY);

    if (debug_trace && (edges_low >= 1 || (edges_high >= 1 && edges_high <= 8))) begin
      $display("trace %0.3f low %0d high %0d s_valid %0b s_ready %0b m_valid %0b m_ready %0b", $realtime, edges_low,
               edges_high, sample_s_valid, sample_s_ready, sample_m_valid, sample_m_ready);
    end

    // Handshakes at the edge just passed
    if (compute_reset_seen && ((edges_low > RESET_EDGES) || (edges_high >= 1 && edges_high <= 2))) begin
      if (sample_s_valid && sample_s_ready) fail("input beat accepted while the compute logic is in reset");
      if (sample_m_valid && sample_m_ready) fail("output beat sent while the compute logic is in reset");
      if (edges_low > RESET_EDGES && (sample_s_ready || sample_m_valid)) begin
        fail($sformatf("handshake output high %0d clk edges into the compute reset", edges_low - 1));
      end
    end
    if (edges_low >= 1 && (sample_s_ready || sample_m_valid)) latest_ready_edge = edges_low - 1;
    if (edges_high >= 1 && first_ready_edge < 0 && sample_s_ready) first_ready_edge = edges_high - 1;

    // Output protocol: a stalled beat stays until taken, unless the block is being reset
    if (outputs_trusted && previous_m_stalled && edges_low < 0 && edges_high > RESET_EDGES) begin
      if (!sample_m_valid) fail("m_axis_tvalid fell before the beat was taken");
      else if (sample_m_beat !== previous_m_beat) fail("m_axis data changed while stalled");
    end
    previous_m_stalled = sample_m_valid && !sample_m_ready;
    previous_m_beat = sample_m_beat;

    if (sample_s_valid && sample_s_ready) begin
      if (!input_presented) fail("input beat accepted while the bench presented none");
      else if (outputs_trusted) accept_input(input_beat);
      input_presented = 1'b0;
    end
    if (sample_m_valid && sample_m_ready && outputs_trusted) receive_output(sample_m_beat);

    // The logic behind the ports is now in reset
    if (edges_low == RESET_EDGES + 1) begin
      if (outputs_trusted) flush_for_compute_reset();
      else outputs_trusted = 1'b1;
      compute_reset_seen = 1'b1;
      reset_flush_done = 1'b1;
    end

    // A reset upstream source withdraws its beat while the block is in reset
    if (input_drop && edges_low > RESET_EDGES) begin
      input_presented = 1'b0;
      input_queue.delete();
      input_drop = 1'b0;
    end

    // Next input beat
    if (!input_presented && !input_hold && input_queue.size() > 0 && random_below(100) < input_valid_percent) begin
      input_beat = input_queue.pop_front();
      input_presented = 1'b1;
      if (input_beat[54]) presented_tuser_cycle = clk_cycle;
    end
    s_axis_tvalid = input_presented;
    s_axis_tdata = input_presented ? input_beat[53:0] : 54'(next_random());
    s_axis_tuser = input_presented ? input_beat[54] : 1'b0;
    s_axis_tlast = input_presented ? input_beat[55] : 1'b0;
    m_axis_tready = (random_below(100) < output_ready_percent);
  end

  // AHB master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } ahb_request_t;

  typedef struct {
    bit error;
    logic [31:0] data;
    int cycles;
    bit protocol_fault;
  } ahb_response_t;

  logic sample_hreadyout;
  logic sample_hresp;
  logic [31:0] sample_hrdata;
  logic sample_irq;
  logic sample_hready;
  bit hready_hold;
  int fabric_reset_edges;

  assign hready = hreadyout & !hready_hold;

  always @(negedge hclk) begin
    sample_hreadyout = hreadyout;
    sample_hresp = hresp;
    sample_hrdata = hrdata;
    sample_irq = irq;
    sample_hready = hready;
    if (fabric_reset_edges > 0 && edge_checks_armed && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("hreadyout low or hresp ERROR during the fabric reset");
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) fabric_reset_edges++;
    else fabric_reset_edges = 0;
  end

  realtime aligned_time;

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
    aligned_time = $realtime;
  endtask

  task automatic hclk_align();
    if ($realtime != aligned_time) hclk_step();
  endtask

  task automatic hclk_wait(int cycles);
    hclk_align();
    repeat (cycles) hclk_step();
  endtask

  // IDLE with random address and controls, which the block must ignore
  task automatic ahb_idle_bus();
    logic [31:0] noise;
    noise = next_random();
    hsel = noise[0];
    htrans = 2'b00;
    haddr = noise[23:12];
    hwrite = noise[1];
    hsize = noise[4:2];
    hburst = 3'd0;
    hprot = 4'b0011;
  endtask

  // One process runs every AHB job, so the transfer loop is built once
  ahb_request_t ahb_job_requests [$];
  ahb_response_t ahb_job_responses [$];
  int ahb_jobs_requested;
  int ahb_jobs_done;

  initial begin
    ahb_jobs_requested = 0;
    ahb_jobs_done = 0;
    forever begin
      wait (ahb_jobs_requested != ahb_jobs_done);
      ahb_transfers(ahb_job_requests, ahb_job_responses);
      ahb_jobs_done++;
    end
  end

  // Back-to-back transfers; the first address phase starts in the current cycle
  task automatic ahb_run(input ahb_request_t requests [$], output ahb_response_t responses [$]);
    ahb_job_requests = requests;
    ahb_jobs_requested++;
    wait (ahb_jobs_done == ahb_jobs_requested);
    responses = ahb_job_responses;
  endtask

  task automatic ahb_transfers(input ahb_request_t requests [$], output ahb_response_t responses [$]);
    int address_index;
    int data_index;
    hclk_align();
    responses.delete();
    foreach (requests[i]) begin
      ahb_response_t empty;
      empty.error = 1'b0;
      empty.data = '0;
      empty.cycles = 0;
      empty.protocol_fault = 1'b0;
      responses.push_back(empty);
    end
    address_index = 0;
    data_index = -1;
    ahb_transfer_count += requests.size();
    while (address_index < requests.size() || data_index >= 0) begin
      if (address_index < requests.size()) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = requests[address_index].address;
        hwrite = requests[address_index].write;
        hsize = requests[address_index].size;
        hburst = 3'd0;
        hprot = 4'b0011;
      end else begin
        ahb_idle_bus();
      end
      if (data_index >= 0 && requests[data_index].write) hwdata = requests[data_index].data;
      else hwdata = next_random();
      hclk_step();

      if (data_index >= 0) begin
        responses[data_index].cycles++;
        if (sample_hreadyout) begin
          responses[data_index].data = sample_hrdata;
          if (sample_hresp) begin
            responses[data_index].error = 1'b1;
            if (responses[data_index].cycles != 2) responses[data_index].protocol_fault = 1'b1;
          end else if (responses[data_index].cycles != 1) begin
            responses[data_index].protocol_fault = 1'b1;
          end
          data_index = -1;
        end else if (!sample_hresp || responses[data_index].cycles > 1) begin
          responses[data_index].protocol_fault = 1'b1;
          if (responses[data_index].cycles > 16) begin
            fail("AHB data phase does not end");
            data_index = -1;
          end
        end
      end
      if (sample_hready && data_index < 0 && address_index < requests.size()) begin
        data_index = address_index;
        address_index++;
      end
    end
    ahb_idle_bus();
    hwdata = next_random();
    foreach (responses[i]) begin
      if (responses[i].protocol_fault) begin
        fail($sformatf("AHB response to %s 0x%03h is neither a zero-wait OKAY nor a two-cycle ERROR",
                       requests[i].write ? "write" : "read", requests[i].address));
      end
    end
  endtask

  function automatic ahb_request_t write_request(logic [11:0] address, logic [31:0] data);
    ahb_request_t request;
    request.write = 1'b1;
    request.address = address;
    request.data = data;
    request.size = 3'd2;
    return request;
  endfunction

  function automatic ahb_request_t read_request(logic [11:0] address);
    ahb_request_t request;
    request.write = 1'b0;
    request.address = address;
    request.data = '0;
    request.size = 3'd2;
    return request;
  endfunction

  task automatic ahb_access(input ahb_request_t request, output ahb_response_t response);
    ahb_request_t requests [$];
    ahb_response_t responses [$];
    requests.push_back(request);
    ahb_run(requests, responses);
    response = responses[0];
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    ahb_response_t response;
    ahb_access(write_request(address, data), response);
    if (response.error != expect_error) begin
      fail($sformatf("write 0x%08h to 0x%03h: %s response, expected %s", data, address,
                     response.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
    if (!response.error && address >= ADDR_COEF && address < ADDR_COEF + 64) begin
      staging[(address - ADDR_COEF) / 4] = data[15:0];
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    ahb_response_t response;
    ahb_access(read_request(address), response);
    if (response.error != expect_error) begin
      fail($sformatf("read of 0x%03h: %s response, expected %s", address, response.error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    end
    data = response.data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                                 string what = "");
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, data, expected,
                     mask));
    end
  endtask

  // Coefficients and commits
  task automatic write_set(coef_set_t set, int first = 0, int last = 15);
    for (int i = first; i <= last; i++) write_register(ADDR_COEF + 12'(4 * i), {16'h0000, set[i]});
  endtask

  task automatic issue_commit();
    ahb_response_t response;
    ahb_access(write_request(ADDR_CTRL, 32'h1), response);
    if (response.error) begin
      fail("CTRL.COMMIT refused with no commit pending");
      return;
    end
    sets.push_back(staging);
    committed_valid = 1'b1;
    commit_outstanding = 1'b1;
    commit_issued_time = $realtime;
    if (debug_trace) $display("trace %0.3f commit of set %0d", $realtime, sets.size() - 1);
  endtask

  // Polls STATUS until COMMIT_PENDING reads 0; the committed set then applies to every later stripe
  task automatic wait_commit_done(int limit_cycles = 20000);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      read_register(ADDR_STATUS, status);
      waited++;
      if (waited > limit_cycles) begin
        fail("COMMIT_PENDING never clears");
        return;
      end
    end while (status[0]);
    if (commit_outstanding) definite_set = sets.size() - 1;
    if (debug_trace) $display("trace %0.3f commit done, definite set %0d", $realtime, definite_set);
    commit_outstanding = 1'b0;
  endtask

  task automatic commit_set(coef_set_t set, bit wait_done = 1'b1);
    write_set(set);
    issue_commit();
    if (wait_done) wait_commit_done();
  endtask

  // Test cases from tests/cases
  logic [55:0] case_in_buffer [65536];
  logic [42:0] case_out_buffer [65536];
  logic [15:0] case_coef_buffer [16];
  logic [31:0] case_len_buffer [2];
  logic [31:0] case_errors_buffer [1];

  typedef struct {
    logic [55:0] inputs [$];
    logic [42:0] outputs [$];
    coef_set_t coef;
    int errors;
  } case_data_t;

  task automatic load_case(input string name, output case_data_t data);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 2; i++) case_len_buffer[i] = '0;
    $readmemh({base, ".len"}, case_len_buffer);
    $readmemh({base, ".errors"}, case_errors_buffer);
    $readmemh({base, ".coef"}, case_coef_buffer);
    if (case_len_buffer[0] == 0 || case_len_buffer[0] > 65536 || case_len_buffer[1] == 0
        || case_len_buffer[1] > 65536) begin
      fail($sformatf("case %s has no usable length file", name));
      finish_run();
    end
    $readmemh({base, ".in"}, case_in_buffer, 0, case_len_buffer[0] - 1);
    $readmemh({base, ".out"}, case_out_buffer, 0, case_len_buffer[1] - 1);
    data.inputs.delete();
    data.outputs.delete();
    for (int i = 0; i < case_len_buffer[0]; i++) data.inputs.push_back(case_in_buffer[i]);
    for (int i = 0; i < case_len_buffer[1]; i++) data.outputs.push_back(case_out_buffer[i]);
    for (int i = 0; i < 16; i++) data.coef[i] = case_coef_buffer[i];
    data.errors = case_errors_buffer[0];
    check_case_reference(name, data);
  endtask

  // The bench's reference must agree with the case files before it judges anything
  function automatic void check_case_reference(string name, case_data_t data);
    framing_parser case_parser;
    stripe_record case_stripes [$];
    int index;
    case_parser = new();
    index = 0;
    foreach (data.inputs[i]) begin
      stripe_record stripe;
      stripe = case_parser.push(data.inputs[i], 0, 0);
      if (stripe != null) case_stripes.push_back(stripe);
    end
    foreach (case_stripes[s]) begin
      logic [42:0] beats [$];
      if (!case_stripes[s].closed) begin
        fail($sformatf("case %s ends inside a stripe", name));
        return;
      end
      reference.stripe_beats(case_stripes[s].pixels, case_stripes[s].rows, data.coef, beats);
      foreach (beats[b]) begin
        if (index >= data.outputs.size() || beats[b] !== data.outputs[index]) begin
          fail($sformatf("bench reference disagrees with %s.out at beat %0d", name, index));
          return;
        end
        index++;
      end
    end
    if (index != data.outputs.size()) begin
      fail($sformatf("bench reference gives %0d beats for %s, file %0d", index, name, data.outputs.size()));
    end
    if (case_parser.errors != data.errors) begin
      fail($sformatf("bench reference counts %0d framing errors for %s, file %0d", case_parser.errors, name,
                     data.errors));
    end
  endfunction

  // Beats of one case split into stripes, each starting at a tuser beat
  function automatic void split_stripes(case_data_t data, output int starts [$]);
    starts.delete();
    foreach (data.inputs[i]) if (data.inputs[i][54]) starts.push_back(i);
  endfunction

  function automatic void queue_beats(case_data_t data, int first, int count);
    for (int i = first; i < first + count && i < data.inputs.size(); i++) input_queue.push_back(data.inputs[i]);
  endfunction

  // A stripe of the given rows taken from a case's pixels, framed cleanly
  function automatic void queue_stripe(case_data_t data, int first_pixel, int rows);
    for (int p = 0; p < rows * STRIPE_WIDTH; p++) begin
      logic [55:0] beat;
      beat = {2'b00, data.inputs[(first_pixel + p) % data.inputs.size()][53:0]};
      beat[54] = (p == 0);
      beat[55] = (p == rows * STRIPE_WIDTH - 1);
      input_queue.push_back(beat);
    end
  endfunction

  function automatic void use_reference(case_data_t data);
    foreach (data.outputs[i]) reference_out.push_back(data.outputs[i]);
    reference_enabled = 1'b1;
  endfunction

  function automatic void end_reference();
    if (reference_index != reference_out.size()) begin
      fail($sformatf("%0d of %0d case output beats seen", reference_index, reference_out.size()));
    end
    reference_enabled = 1'b0;
  endfunction

  // Waiting on the stream, polled at hclk
  task automatic wait_input_sent(int limit_cycles = 200000);
    longint start;
    hclk_align();
    start = clk_cycle;
    while (input_queue.size() > 0 || input_presented) begin
      hclk_step();
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("input not taken: %0d beats left", input_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(longint count);
    hclk_align();
    while (accepted_beats < count) hclk_step();
  endtask

  function automatic bit output_drained();
    return expected_stripes.size() == 0 && output_current.size() == 0;
  endfunction

  task automatic wait_output_drained(int limit_cycles = 100000);
    longint start;
    wait_input_sent(limit_cycles);
    start = clk_cycle;
    while (!output_drained() || (parser.open_stripe != null)) begin
      hclk_step();
      if (parser.open_stripe != null && input_queue.size() == 0 && !input_presented) begin
        fail("a stripe was left open by the bench");
        return;
      end
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("output does not drain: %0d stripes and %0d beats outstanding", expected_stripes.size(),
                       output_current.size()));
        return;
      end
    end
  endtask

  // Status registers follow the compute side through the crossing
  task automatic expect_status_counts(int stripes, int framing, int limit_cycles = 400);
    logic [31:0] stripe_count;
    logic [31:0] framing_count;
    int tries;
    tries = 0;
    do begin
      read_register(ADDR_STRIPES, stripe_count);
      read_register(ADDR_FRAMING, framing_count);
      tries++;
    end while ((stripe_count != stripes || framing_count[15:0] != framing) && tries < limit_cycles);
    if (stripe_count != stripes) fail($sformatf("STRIPES reads %0d, expected %0d", stripe_count, stripes));
    if (framing_count != framing) fail($sformatf("FRAMING_ERRORS reads %0d, expected %0d", framing_count, framing));
  endtask

  // Resets
  task automatic compute_reset_pulse(real low_ns, real offset_fraction = 0.37);
    @(posedge clk);
    #(offset_fraction * clk_period_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  function automatic real compute_reset_minimum_ns();
    real clk_side;
    real hclk_side;
    clk_side = 4.0 * clk_period_ns;
    hclk_side = 3.0 * hclk_period_ns;
    return (clk_side > hclk_side ? clk_side : hclk_side) + 0.25 * clk_period_ns;
  endfunction

  function automatic int fabric_reset_minimum_cycles();
    int cycles;
    cycles = 2;
    while (cycles * hclk_period_ns < 3.0 * clk_period_ns) cycles++;
    return cycles;
  endfunction

  // Fabric state the bench expects after hresetn
  function automatic void fabric_reset_effects();
    staging = bt2020_coef;
    committed_valid = 1'b0;
    commit_outstanding = 1'b0;
  endfunction

  // hresetn is synchronous: low for the given hclk edges, released in the cycle the caller continues in
  task automatic fabric_reset_cycles(int cycles);
    hclk_align();
    fabric_reset_effects();
    ahb_idle_bus();
    hresetn = 1'b0;
    repeat (cycles) hclk_step();
    hresetn = 1'b1;
  endtask

  // After a compute reset, waits until the flush has been applied
  task automatic wait_compute_flush();
    hclk_align();
    while (!reset_flush_done) hclk_step();
  endtask

  task automatic compute_reset_now(real low_ns = 0.0);
    if (low_ns == 0.0) low_ns = compute_reset_minimum_ns();
    reset_flush_done = 1'b0;
    compute_reset_pulse(low_ns, 0.2 + 0.6 * random_below(1000) / 1000.0);
    wait_compute_flush();
  endtask

  // Resend length (doc/plan.rst, Resets): rst_n low at least this long makes the resend of a valid committed set
  // start by the first hclk edge after the release. Five clk edges after the fall the compute state's first edge in
  // reset sets the missing flag (its launch flop takes the same value at that edge); the fabric sees it two hclk
  // edges later, six with the four-sample filter; one hclk cycle more where a commit or resend finishes as the reset
  // arrives; and with CONFIG_TMR four more for one upset in the handshake synchronizer or its launch flop. The bench
  // adds a quarter clk cycle, as for the minimum length. +resend_short=N makes it N hclk cycles shorter, to see the
  // checks fail.
  int resend_short_cycles;

  function automatic int missing_seen_edges();
    return CONFIG_TMR ? 6 : 2;
  endfunction

  function automatic real compute_reset_resend_ns();
    int hclk_cycles;
    hclk_cycles = missing_seen_edges() + 1 + (CONFIG_TMR ? 4 : 0) - resend_short_cycles;
    return 5.0 * clk_period_ns + hclk_cycles * hclk_period_ns + 0.25 * clk_period_ns;
  endfunction

  // Time of the hclk edge at which the fabric sees the missing flag that a compute reset falling now sets
  realtime missing_seen_time;
  bit missing_seen_known;

  task automatic watch_missing_flag();
    missing_seen_known = 1'b0;
    repeat (5) @(posedge clk);
    repeat (missing_seen_edges()) @(posedge hclk);
    missing_seen_time = $realtime;
    missing_seen_known = 1'b1;
  endtask

  // After a compute reset with a valid committed set, the resend starts one hclk edge after the fabric sees the
  // missing flag, which may be well after the release; COMMIT_PENDING reads 0 until then
  task automatic wait_resend_done();
    wait (missing_seen_known);
    hclk_wait(2);
    wait_commit_done();
  endtask

  // What a first-cycle write met
  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_EITHER, EXPECT_DERIVED} reset_write_expect_t;

  int first_write_okay;
  bit last_write_derived;
  real last_write_margin_ns;
  int first_write_error;
  int first_write_derived;
  int first_write_boundary;

  // rst_n falls now and rises low_ns later. In the first hclk cycle after the release the bench writes COEF[0] (or
  // CTRL with COMMIT set) with a value that differs from the staging set, then reads the register back and STATUS.
  // An OKAY write is taken and an ERROR one changes nothing, with COMMIT_PENDING reading 1. EXPECT_DERIVED holds the
  // outcome to the plan's derivation for an idle handshake with a valid committed set: ERROR exactly when the fabric
  // sees the missing flag before the release. refused returns the response.
  task automatic compute_reset_first_write(real low_ns, reset_write_expect_t expected, string what, bit write_ctrl,
                                           output bit refused);
    ahb_request_t requests [$];
    ahb_response_t responses [$];
    logic [15:0] value;
    logic [31:0] status;
    realtime release_time;
    bit derived;
    value = staging[0] ^ (16'h0001 + 16'(random_below(65535)));
    reset_flush_done = 1'b0;
    rst_n = 1'b0;
    fork
      watch_missing_flag();
    join_none
    #(low_ns);
    rst_n = 1'b1;
    release_time = $realtime;
    hclk_step();
    if (write_ctrl) requests.push_back(write_request(ADDR_CTRL, 32'h1));
    else requests.push_back(write_request(ADDR_COEF, {16'h0000, value}));
    requests.push_back(read_request(write_ctrl ? ADDR_CTRL : ADDR_COEF));
    requests.push_back(read_request(ADDR_STATUS));
    ahb_run(requests, responses);
    refused = responses[0].error;
    status = responses[2].data;
    if (responses[1].error || responses[2].error) fail($sformatf("%s: read in the first cycles after the release refused", what));
    if (refused) begin
      first_write_error++;
      if (!write_ctrl && responses[1].data !== {16'h0000, staging[0]}) begin
        fail($sformatf("%s: refused COEF[0] write changed it: reads 0x%08h, held 0x%04h", what, responses[1].data,
                       staging[0]));
      end
      // A commit in flight may finish between the write and the STATUS read; a resend cannot
      if (status[0] !== 1'b1 && !commit_outstanding) begin
        fail($sformatf("%s: write refused with COMMIT_PENDING reading 0 and no commit in flight (STATUS 0x%08h)", what,
                       status));
      end
    end else begin
      first_write_okay++;
      if (write_ctrl) begin
        sets.push_back(staging);
        committed_valid = 1'b1;
        commit_outstanding = 1'b1;
        commit_issued_time = $realtime;
      end else begin
        if (responses[1].data !== {16'h0000, value}) begin
          fail($sformatf("%s: COEF[0] write taken but reads 0x%08h, wrote 0x%04h", what, responses[1].data, value));
        end
        staging[0] = value;
      end
    end
    wait (missing_seen_known);
    derived = committed_valid && missing_seen_time < release_time;
    last_write_derived = derived;
    last_write_margin_ns = release_time - missing_seen_time;
    if (debug_trace) begin
      $display("trace %0.3f %s: %s, fabric sees the missing flag %0.3f ns before the release", $realtime, what,
               refused ? "ERROR" : "OKAY", release_time - missing_seen_time);
    end
    case (expected)
      EXPECT_OKAY: if (refused) fail($sformatf("%s: first-cycle write got ERROR, expected OKAY", what));
      EXPECT_ERROR: if (!refused) fail($sformatf("%s: first-cycle write got OKAY, expected ERROR", what));
      EXPECT_DERIVED: begin
        if (last_write_margin_ns < 0.005 && last_write_margin_ns > -0.005) begin
          // Within 5 ps of the edge either order may show in simulation
          first_write_boundary++;
        end else if (refused != derived) begin
          fail($sformatf("%s: first-cycle write got %s, the derivation gives %s (missing flag seen %0.3f ns before the release)",
                         what, refused ? "ERROR" : "OKAY", derived ? "ERROR" : "OKAY", release_time - missing_seen_time));
        end else begin
          first_write_derived++;
        end
      end
      default: ;
    endcase
    wait_compute_flush();
  endtask

  // Run start: both resets, then the bench trusts outputs
  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_idle_bus();
    hwdata = '0;
    hready_hold = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge hclk);
    repeat (8) @(posedge clk);
    hclk_step();
    hresetn = 1'b1;
    #(0.3 * clk_period_ns);
    rst_n = 1'b1;
    hclk_step();
    wait_compute_flush();
    repeat (8) hclk_step();
    edge_checks_armed = 1'b1;
  endtask

  // Clock gates, seen through the bench's models of the kit's gate cell, which count the edges they let through.
  // Netlists take their cells from the library, so there no gate reports and these checks are left out.
  localparam int CLOCK_GATES = ENGINES + 3;

  // Gated clock edges over a window of idle cycles: none with test_mode low, one in every cycle with it high. An
  // engine's gate must close once its last context has retired, and a row buffer's once it is no longer written.
  task automatic check_idle_clock_gates(string what, int cycles = 48);
    longint start_edges [css_clock_probe_pkg::MAX_GATES];
    int gates;
    gates = css_clock_probe_pkg::gates;
    if (gates == 0) begin
      $display("clock gates: no gate model in this build, gated clocks not checked (%s)", what);
      return;
    end
    if (gates != CLOCK_GATES) begin
      fail($sformatf("%0d clock gates count edges, expected %0d", gates, CLOCK_GATES));
      return;
    end
    @(negedge clk);
    for (int g = 0; g < gates; g++) start_edges[g] = css_clock_probe_pkg::gated_edges[g];
    repeat (cycles) @(negedge clk);
    for (int g = 0; g < gates; g++) begin
      longint edges;
      edges = css_clock_probe_pkg::gated_edges[g] - start_edges[g];
      if (test_mode && edges != cycles) begin
        fail($sformatf("%s: %s let %0d of %0d clk edges through with test_mode high", what,
                       css_clock_probe_pkg::gate_names[g], edges, cycles));
      end else if (!test_mode && edges != 0) begin
        fail($sformatf("%s: %s let %0d clk edges through in %0d idle cycles", what, css_clock_probe_pkg::gate_names[g],
                       edges, cycles));
      end
    end
    gate_windows++;
  endtask

  // Final checks common to every run
  task automatic finish_checks(bit expect_counts = 1'b1);
    logic [31:0] upsets;
    wait_output_drained();
    if (reference_enabled && reference_index != reference_out.size()) begin
      fail($sformatf("%0d of %0d case output beats seen", reference_index, reference_out.size()));
    end
    check_idle_clock_gates("idle at the end of the run");
    if (expect_counts) expect_status_counts(stripes_done, parser.errors);
    read_register(ADDR_UPSETS, upsets);
    if (upsets != 0) fail($sformatf("UPSETS reads 0x%08h", upsets));
  endtask

  // Watchdog
  longint watchdog_cycles;

  initial begin
    wait (watchdog_cycles > 0);
    wait (clk_cycle > watchdog_cycles);
    fail($sformatf("watchdog: %0d clk cycles", watchdog_cycles));
    finish_run();
  end

  // Tests
  `include "css_tb_tests.svh"

  initial begin
    error_count = 0;
    note_count = 0;
    gate_windows = 0;
    tests_may_start = 1'b0;
    stripes_checked = 0;
    beats_checked = 0;
    ahb_transfer_count = 0;
    clk_period_ns = 0.0;
    hclk_period_ns = 0.0;
    watchdog_cycles = 0;
    edge_checks_armed = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    hwdata = '0;
    ahb_idle_bus();
    hready_hold = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fabric_reset_edges = 0;
    aligned_time = -1.0;
    first_write_okay = 0;
    first_write_error = 0;
    first_write_derived = 0;
    first_write_boundary = 0;
    missing_seen_known = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug_trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    if (!$value$plusargs("resend_short=%d", resend_short_cycles)) resend_short_cycles = 0;
    hclk_period_ns = `HCLK_PERIOD_NS;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    repeat (4) void'(next_random());
    clk_phase_ns = 0.0;
    hclk_phase_ns = (random_below(1000) / 1000.0) * hclk_period_ns;

    reference = new();
    bt2020_coef = bt2020_set();
    bt709_coef = bt709_set();
    parser = new();
    staging = bt2020_coef;
    definite_set = -1;
    first_set_after_reset = 0;
    committed_valid = 1'b0;
    commit_outstanding = 1'b0;
    last_matched_set = 0;
    start_hold_check = 1'b0;
    start_holds_checked = 0;
    input_presented = 1'b0;
    input_valid_percent = 100;
    output_ready_percent = 100;
    input_hold = 1'b0;
    accepted_beats = 0;
    stripes_done = 0;
    output_beats = 0;
    outputs_trusted = 1'b0;
    reference_index = 0;
    reference_enabled = 1'b0;
    first_luma_cycle = -1;
    last_luma_cycle = -1;
    luma_pixels = 0;
    first_luma_pixels = 0;
    edges_low = -1;
    edges_high = -1;
    compute_reset_seen = 1'b0;
    reset_flush_done = 1'b0;
    previous_m_stalled = 1'b0;
    presented_tuser_cycle = -1;
    longest_start_wait = 0;
    latest_ready_edge = -1;
    first_ready_edge = -1;
    input_drop = 1'b0;

    $display("css_tb: test %s seed %0d, clk %0.4f ns, hclk %0.4f ns, ENGINES %0d STEP_CYCLES %0d CONFIG_TMR %0d",
             test_name, seed, clk_period_ns, hclk_period_ns, ENGINES, STEP_CYCLES, CONFIG_TMR);

    if (!known_test(test_name)) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    tests_may_start = 1'b1;
  end

endmodule
