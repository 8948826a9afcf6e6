// Upset injection simulation of the triplicated level, reaching into the design by hierarchy

`define FLIP_TMR(PATH) \
  begin \
    flip_width = $bits(PATH.copy_0); \
    flip_bit = flip_draw % flip_width; \
    if (flip_copies[0]) begin \
      flip_value_0 = 256'(PATH.copy_0) ^ (256'd1 << flip_bit); \
      force PATH.copy_0 = flip_value_0; \
    end \
    if (flip_copies[1]) begin \
      flip_value_1 = 256'(PATH.copy_1) ^ (256'd1 << flip_bit); \
      force PATH.copy_1 = flip_value_1; \
    end \
    if (flip_copies[2]) begin \
      flip_value_2 = 256'(PATH.copy_2) ^ (256'd1 << flip_bit); \
      force PATH.copy_2 = flip_value_2; \
    end \
    #(FLIP_HOLD); \
    if (flip_copies[0]) release PATH.copy_0; \
    if (flip_copies[1]) release PATH.copy_1; \
    if (flip_copies[2]) release PATH.copy_2; \
  end

`define FLIP_PLAIN(PATH) \
  begin \
    flip_width = $bits(PATH); \
    flip_bit = flip_draw % flip_width; \
    flip_value = 256'(PATH) ^ (256'd1 << flip_bit); \
    force PATH = flip_value; \
    #(FLIP_HOLD); \
    release PATH; \
  end

`define AGREE(PATH) ((PATH.copy_0 === PATH.copy_1) && (PATH.copy_0 === PATH.copy_2))

module css_upset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import css_product_pkg::*;
  import css_latency_pkg::*;

  localparam real CLK_PERIOD_NS = 5.7143;
  localparam real HCLK_PERIOD_NS = 13.3333;
  localparam realtime DRIVE_DELAY = 0.001;
  localparam realtime FLIP_HOLD = 0.001;

  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_STRIPES = 12'h018;
  localparam logic [11:0] ADDR_FRAMING = 12'h01C;
  localparam logic [11:0] ADDR_UPSETS = 12'h020;
  localparam logic [11:0] ADDR_COEF = 12'h040;

  localparam int MAX_IN = 4096;
  localparam int MAX_OUT = 2048;

  // Site numbers: units first, then the staging registers, then two per engine context, then each engine's slot
  // counter
  localparam int UNIT_SITES = 54;
  localparam int STAGING_BASE = UNIT_SITES;
  localparam int CONTEXT_BASE = STAGING_BASE + 16;
  localparam int SLOT_BASE = CONTEXT_BASE + 2 * ENGINES * STEP_CYCLES;
  localparam int SITES = SLOT_BASE + ENGINES;
  localparam int SITE_COMMITTED = 5;
  localparam int SITE_SNAPSHOT = 8;
  localparam int SITE_SHADOW = 18;
  localparam int SITE_HELD = 22;
  localparam int SITE_INPUT = 25;
  localparam int SITE_UPSAMPLER = 27;
  localparam int SITE_TARGET = 28;
  localparam int SITE_DISPATCH = 29;
  localparam int SITE_PACKER = 30;
  localparam int SITE_READY = 31;
  localparam int SITE_FRONT_VALID = 32;
  localparam int SITE_GRANT = 33;
  localparam int SITE_FRONT_TAG = 34;
  localparam int SITE_SKID_MARKER = 35;
  localparam int SITE_FRONT_CHAIN = 37;
  localparam int SITE_FRONT_CHAIN_TAG = 38;
  localparam int SITE_FILTERED = 39;
  localparam int SITE_FILTERED_TAG = 40;
  localparam int SITE_DECIMATED = 41;
  localparam int SITE_DECIMATED_TAG = 42;
  localparam int SITE_UPSAMPLED = 43;
  localparam int SITE_TARGET_DELAY = 44;
  localparam int SITE_TARGET_PLACES = 45;
  localparam int SITE_TARGET_SELECT = 46;
  localparam int SITE_DISPATCH_VALID = 47;
  localparam int SITE_CODE_VALID = 48;
  localparam int SITE_STRIPE_SENT = 49;
  localparam int SITE_MAIN_VALID = 50;
  localparam int SITE_SKID_VALID = 51;
  localparam int SITE_MAIN_MARKER = 52;
  localparam int SITE_OUTPUT_SKID_MARKER = 53;

  // Whether a flip must count, judged when it is made
  typedef enum int {
    COUNT_ALWAYS,
    COUNT_NEVER,
    COUNT_WHILE_VALID,
    COUNT_WHILE_LOADED,
    COUNT_WHILE_OFFERED,
    COUNT_WHILE_HELD
  } count_rule_t;

  // Ports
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
  logic [31:0] hwdata;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic [7:0] scan_out;

  css_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (3'd0),
    .hprot         (4'b0011),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Run settings and bookkeeping
  string test_name;
  string cases_dir;
  int seed;
  int input_gap_percent;
  int output_stall_percent;
  bit double_flip;
  string s3_site;
  bit trace;
  int error_count;
  longint unsigned random_state;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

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
  longint clk_cycle;

  initial begin
    clk = 1'b0;
    clk_cycle = 0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
      if (clk) clk_cycle++;
    end
  end

  // The fabric clock starts out of phase with the compute clock
  initial begin
    hclk = 1'b0;
    #(1.7);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // Case files
  logic [55:0] in_beats [MAX_IN];
  logic [42:0] out_beats [MAX_OUT];
  logic [42:0] out_other [MAX_OUT];
  logic [15:0] coef_main [16];
  logic [15:0] coef_other [16];
  logic [31:0] case_length [2];
  logic [31:0] case_errors [1];
  int in_count;
  int out_count;
  int case_stripes;
  int beat_stripe [MAX_OUT];

  task automatic load_case(string name);
    int fd;
    fd = $fopen({cases_dir, "/", name, ".len"}, "r");
    if (fd == 0) begin
      $display("ERROR case %s not found in %s", name, cases_dir);
      $display("TEST %s FAIL", test_name);
      $finish;
    end
    $fclose(fd);
    $readmemh({cases_dir, "/", name, ".len"}, case_length);
    $readmemh({cases_dir, "/", name, ".errors"}, case_errors);
    $readmemh({cases_dir, "/", name, ".coef"}, coef_main);
    in_count = case_length[0];
    out_count = case_length[1];
    if (in_count > MAX_IN || out_count > MAX_OUT) begin
      $display("ERROR case %s is longer than the bench holds", name);
      $display("TEST %s FAIL", test_name);
      $finish;
    end
    $readmemh({cases_dir, "/", name, ".in"}, in_beats, 0, in_count - 1);
    $readmemh({cases_dir, "/", name, ".out"}, out_beats, 0, out_count - 1);
    case_stripes = 0;
    for (int i = 0; i < out_count; i++) begin
      beat_stripe[i] = case_stripes;
      if (out_beats[i][42]) case_stripes++;
    end
  endtask

  // Stream driver and checker
  // Handshakes are sampled at the falling edge, where both flops' outputs hold until the next rising edge.
  int in_index;
  int out_index;
  int stripe_ends;
  bit stream_on;
  bit sample_in_fire;
  bit sample_out_fire;
  logic [42:0] sample_out_beat;
  longint last_output_cycle;
  int first_bad_beat;
  int wrong_beats;
  int stripe_wrong [MAX_OUT];
  int out_limit_other;

  function automatic logic [42:0] expected_beat(int index);
    if (index >= out_limit_other) return out_other[index];
    return out_beats[index];
  endfunction

  always @(negedge clk) begin
    sample_in_fire = s_axis_tvalid && s_axis_tready;
    sample_out_fire = m_axis_tvalid && m_axis_tready;
    sample_out_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  bit presented;

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (sample_in_fire) begin
      in_index++;
      presented = 1'b0;
    end
    if (sample_out_fire) begin
      last_output_cycle = clk_cycle;
      if (out_index >= out_count) begin
        fail($sformatf("output beat %0d beyond the case: %011h", out_index, sample_out_beat));
      end else if (sample_out_beat !== expected_beat(out_index)) begin
        if (first_bad_beat < 0) first_bad_beat = out_index;
        wrong_beats++;
        stripe_wrong[beat_stripe[out_index]]++;
        if (wrong_beats <= 5) begin
          fail($sformatf("output beat %0d: expected %011h seen %011h", out_index, expected_beat(out_index),
                         sample_out_beat));
        end
      end
      if (sample_out_beat[42]) stripe_ends++;
      out_index++;
    end
    // A presented beat stays until taken, as the stream protocol asks
    if (!presented && stream_on && in_index < in_count && random_below(100) >= input_gap_percent) presented = 1'b1;
    if (presented) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = in_beats[in_index][53:0];
      s_axis_tuser = in_beats[in_index][54];
      s_axis_tlast = in_beats[in_index][55];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 54'(next_random());
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
    end
    m_axis_tready = random_below(100) >= output_stall_percent;
  end

  // Waits until every expected beat has left, or no beat has left for a long time
  task automatic wait_stream_end(output bit finished);
    forever begin
      @(posedge clk);
      if (out_index >= out_count) begin
        finished = 1'b1;
        return;
      end
      if (clk_cycle - last_output_cycle > 20000) begin
        finished = 1'b0;
        return;
      end
    end
  endtask

  // AHB master, one transfer at a time
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int cycles;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'(next_random());
    cycles = 0;
    forever begin
      @(negedge hclk);
      cycles++;
      if (hreadyout === 1'b1) break;
      if (cycles > 8) begin
        fail($sformatf("AHB data phase at 0x%03h does not end", address));
        break;
      end
    end
    error = hresp;
    read_data = hrdata;
    @(posedge hclk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write 0x%08h to 0x%03h answered ERROR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("read of 0x%03h answered ERROR", address));
  endtask

  task automatic write_set(logic [15:0] set [16]);
    for (int i = 0; i < 16; i++) write_register(ADDR_COEF + 12'(4 * i), {16'd0, set[i]});
  endtask

  // Commit and wait for COMMIT_DONE, which is then cleared
  task automatic commit_and_wait(int attempts);
    logic [31:0] value;
    write_register(ADDR_CTRL, 32'd1);
    for (int i = 0; i < attempts; i++) begin
      read_register(ADDR_IRQ_STATUS, value);
      if (value[0]) begin
        write_register(ADDR_IRQ_STATUS, 32'd1);
        return;
      end
    end
    fail("COMMIT_DONE never set");
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    stream_on = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    repeat (8) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    #(3.1);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  // Flip sites
  // A site is one css_tmr_reg (a single copy flips) or one plain stage of the compute reset synchronizer.
  string site_name [SITES];
  bit site_fabric [SITES];
  count_rule_t site_rule [SITES];
  int site_flips [SITES];
  int site_counted [SITES];
  int site_width [SITES];

  int flip_index;
  int unsigned flip_draw;
  logic [2:0] flip_copies;
  int flip_width;
  int flip_bit;
  logic [255:0] flip_value;
  logic [255:0] flip_value_0;
  logic [255:0] flip_value_1;
  logic [255:0] flip_value_2;
  int sites_disagreeing;
  event flip_go;
  event agree_go;

  // Every css_tmr_reg reports its path at the start, and each must be a flip site
  bind css_tmr_reg css_upset_census u_census ();

  string census [$];

  function automatic void census_add(string path);
    census.push_back(path);
  endfunction

  task automatic check_census();
    string prefix;
    string suffix;
    int known;
    prefix = "css_upset_tb.dut.";
    suffix = ".u_census";
    known = 0;
    foreach (census[i]) begin
      string path;
      bit found;
      path = census[i];
      if (path.len() > prefix.len() + suffix.len() && path.substr(0, prefix.len() - 1) == prefix
          && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
        path = path.substr(prefix.len(), path.len() - suffix.len() - 1);
      end
      found = 1'b0;
      for (int site = 0; site < SITES; site++) begin
        if (site_name[site] == path) found = 1'b1;
      end
      if (found) known++;
      else fail($sformatf("css_tmr_reg instance %s has no flip site", path));
    end
    $display("%0d css_tmr_reg instances in the design, %0d of them flip sites", census.size(), known);
    if (census.size() == 0) fail("no css_tmr_reg instance reported itself");
  endtask

  function automatic void describe(int index, string name, bit fabric, count_rule_t rule);
    site_name[index] = name;
    site_fabric[index] = fabric;
    site_rule[index] = rule;
  endfunction

  initial begin
    describe(0, "u_regs.u_bus_state", 1, COUNT_ALWAYS);
    describe(1, "u_regs.u_fabric_upsets", 1, COUNT_ALWAYS);
    describe(2, "u_regs.u_irq", 1, COUNT_ALWAYS);
    describe(3, "u_config_sync.u_fabric_sync.filter.u_state", 1, COUNT_ALWAYS);
    describe(4, "u_config_sync.u_fabric_state", 1, COUNT_ALWAYS);
    describe(5, "u_config_sync.u_committed", 1, COUNT_WHILE_VALID);
    describe(6, "u_status_sync.u_fabric_sync.filter.u_state", 1, COUNT_ALWAYS);
    describe(7, "u_status_sync.u_fabric_state", 1, COUNT_ALWAYS);
    describe(8, "u_status_sync.u_fabric_snapshot", 1, COUNT_ALWAYS);
    describe(9, "u_reset_sync.u_state", 0, COUNT_ALWAYS);
    describe(10, "u_reset_sync.triple.chain[0].u_sync.first_stage", 0, COUNT_NEVER);
    describe(11, "u_reset_sync.triple.chain[0].u_sync.second_stage", 0, COUNT_NEVER);
    describe(12, "u_reset_sync.triple.chain[1].u_sync.first_stage", 0, COUNT_NEVER);
    describe(13, "u_reset_sync.triple.chain[1].u_sync.second_stage", 0, COUNT_NEVER);
    describe(14, "u_reset_sync.triple.chain[2].u_sync.first_stage", 0, COUNT_NEVER);
    describe(15, "u_reset_sync.triple.chain[2].u_sync.second_stage", 0, COUNT_NEVER);
    describe(16, "u_config_sync.u_compute_sync.filter.u_state", 0, COUNT_ALWAYS);
    describe(17, "u_config_sync.u_compute_state", 0, COUNT_ALWAYS);
    describe(18, "u_config_sync.u_shadow", 0, COUNT_WHILE_LOADED);
    describe(19, "u_status_sync.u_compute_sync.filter.u_state", 0, COUNT_ALWAYS);
    describe(20, "u_status_sync.u_guard", 0, COUNT_ALWAYS);
    describe(21, "u_status_sync.u_request", 0, COUNT_ALWAYS);
    describe(22, "u_status_sync.u_held", 0, COUNT_WHILE_OFFERED);
    describe(23, "u_front_flush", 0, COUNT_ALWAYS);
    describe(24, "u_upset_count", 0, COUNT_ALWAYS);
    describe(25, "u_axis_in.u_control", 0, COUNT_ALWAYS);
    describe(26, "u_decimator.u_position", 0, COUNT_ALWAYS);
    describe(27, "u_upsampler.u_control", 0, COUNT_ALWAYS);
    describe(28, "u_target_buffer.u_pointers", 0, COUNT_ALWAYS);
    describe(29, "u_dispatch.u_control", 0, COUNT_ALWAYS);
    describe(30, "u_packer.u_control", 0, COUNT_ALWAYS);
    describe(SITE_READY, "u_axis_in.u_ready", 0, COUNT_ALWAYS);
    describe(SITE_FRONT_VALID, "u_axis_in.u_front_valid", 0, COUNT_ALWAYS);
    describe(SITE_GRANT, "u_axis_in.u_grant", 0, COUNT_ALWAYS);
    describe(SITE_FRONT_TAG, "u_axis_in.u_front_tag", 0, COUNT_ALWAYS);
    describe(SITE_SKID_MARKER, "u_axis_in.g_skid[0].u_marker", 0, COUNT_WHILE_HELD);
    describe(SITE_SKID_MARKER + 1, "u_axis_in.g_skid[1].u_marker", 0, COUNT_WHILE_HELD);
    describe(SITE_FRONT_CHAIN, "u_front.u_valid", 0, COUNT_ALWAYS);
    describe(SITE_FRONT_CHAIN_TAG, "u_front.u_tag", 0, COUNT_ALWAYS);
    describe(SITE_FILTERED, "u_decimator.u_filtered", 0, COUNT_ALWAYS);
    describe(SITE_FILTERED_TAG, "u_decimator.u_filtered_tag", 0, COUNT_ALWAYS);
    describe(SITE_DECIMATED, "u_decimator.u_out", 0, COUNT_ALWAYS);
    describe(SITE_DECIMATED_TAG, "u_decimator.u_out_tag", 0, COUNT_ALWAYS);
    describe(SITE_UPSAMPLED, "u_upsampler.u_valid", 0, COUNT_ALWAYS);
    describe(SITE_TARGET_DELAY, "u_target_buffer.u_delay_valid", 0, COUNT_ALWAYS);
    describe(SITE_TARGET_PLACES, "u_target_buffer.u_places", 0, COUNT_ALWAYS);
    describe(SITE_TARGET_SELECT, "u_target_buffer.u_read_select", 0, COUNT_ALWAYS);
    describe(SITE_DISPATCH_VALID, "u_dispatch.u_valid", 0, COUNT_ALWAYS);
    describe(SITE_CODE_VALID, "u_packer.u_code_valid", 0, COUNT_ALWAYS);
    describe(SITE_STRIPE_SENT, "u_packer.u_stripe_sent", 0, COUNT_ALWAYS);
    describe(SITE_MAIN_VALID, "u_packer.u_main_valid", 0, COUNT_ALWAYS);
    describe(SITE_SKID_VALID, "u_packer.u_skid_valid", 0, COUNT_ALWAYS);
    describe(SITE_MAIN_MARKER, "u_packer.u_main_marker", 0, COUNT_ALWAYS);
    describe(SITE_OUTPUT_SKID_MARKER, "u_packer.u_skid_marker", 0, COUNT_ALWAYS);
    for (int i = 0; i < 16; i++) begin
      describe(STAGING_BASE + i, $sformatf("u_regs.coefficient[%0d].u_staging", i), 1, COUNT_ALWAYS);
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int s = 0; s < STEP_CYCLES; s++) begin
        describe(CONTEXT_BASE + 2 * (e * STEP_CYCLES + s),
                 $sformatf("gen_engine[%0d].u_engine.g_ring[%0d].u_valid", e, s), 0, COUNT_ALWAYS);
        describe(CONTEXT_BASE + 2 * (e * STEP_CYCLES + s) + 1,
                 $sformatf("gen_engine[%0d].u_engine.g_ring[%0d].u_step", e, s), 0, COUNT_ALWAYS);
      end
      describe(SLOT_BASE + e, $sformatf("gen_engine[%0d].u_engine.u_slot", e), 0, COUNT_ALWAYS);
    end
  end

  // Unit sites
  always @(flip_go) begin
    case (flip_index)
      0: `FLIP_TMR(dut.u_regs.u_bus_state.triple)
      1: `FLIP_TMR(dut.u_regs.u_fabric_upsets.triple)
      2: `FLIP_TMR(dut.u_regs.u_irq.triple)
      3: `FLIP_TMR(dut.u_config_sync.u_fabric_sync.filter.u_state.triple)
      4: `FLIP_TMR(dut.u_config_sync.u_fabric_state.triple)
      5: `FLIP_TMR(dut.u_config_sync.u_committed.triple)
      6: `FLIP_TMR(dut.u_status_sync.u_fabric_sync.filter.u_state.triple)
      7: `FLIP_TMR(dut.u_status_sync.u_fabric_state.triple)
      8: `FLIP_TMR(dut.u_status_sync.u_fabric_snapshot.triple)
      9: `FLIP_TMR(dut.u_reset_sync.u_state.triple)
      10: `FLIP_PLAIN(dut.u_reset_sync.triple.chain[0].u_sync.first_stage)
      11: `FLIP_PLAIN(dut.u_reset_sync.triple.chain[0].u_sync.second_stage)
      12: `FLIP_PLAIN(dut.u_reset_sync.triple.chain[1].u_sync.first_stage)
      13: `FLIP_PLAIN(dut.u_reset_sync.triple.chain[1].u_sync.second_stage)
      14: `FLIP_PLAIN(dut.u_reset_sync.triple.chain[2].u_sync.first_stage)
      15: `FLIP_PLAIN(dut.u_reset_sync.triple.chain[2].u_sync.second_stage)
      16: `FLIP_TMR(dut.u_config_sync.u_compute_sync.filter.u_state.triple)
      17: `FLIP_TMR(dut.u_config_sync.u_compute_state.triple)
      18: `FLIP_TMR(dut.u_config_sync.u_shadow.triple)
      19: `FLIP_TMR(dut.u_status_sync.u_compute_sync.filter.u_state.triple)
      20: `FLIP_TMR(dut.u_status_sync.u_guard.triple)
      21: `FLIP_TMR(dut.u_status_sync.u_request.triple)
      22: `FLIP_TMR(dut.u_status_sync.u_held.triple)
      23: `FLIP_TMR(dut.u_front_flush.triple)
      24: `FLIP_TMR(dut.u_upset_count.triple)
      25: `FLIP_TMR(dut.u_axis_in.u_control.triple)
      26: `FLIP_TMR(dut.u_decimator.u_position.triple)
      27: `FLIP_TMR(dut.u_upsampler.u_control.triple)
      28: `FLIP_TMR(dut.u_target_buffer.u_pointers.triple)
      29: `FLIP_TMR(dut.u_dispatch.u_control.triple)
      30: `FLIP_TMR(dut.u_packer.u_control.triple)
      SITE_READY: `FLIP_TMR(dut.u_axis_in.u_ready.triple)
      SITE_FRONT_VALID: `FLIP_TMR(dut.u_axis_in.u_front_valid.triple)
      SITE_GRANT: `FLIP_TMR(dut.u_axis_in.u_grant.triple)
      SITE_FRONT_TAG: `FLIP_TMR(dut.u_axis_in.u_front_tag.triple)
      SITE_SKID_MARKER: `FLIP_TMR(dut.u_axis_in.g_skid[0].u_marker.triple)
      SITE_SKID_MARKER + 1: `FLIP_TMR(dut.u_axis_in.g_skid[1].u_marker.triple)
      SITE_FRONT_CHAIN: `FLIP_TMR(dut.u_front.u_valid.triple)
      SITE_FRONT_CHAIN_TAG: `FLIP_TMR(dut.u_front.u_tag.triple)
      SITE_FILTERED: `FLIP_TMR(dut.u_decimator.u_filtered.triple)
      SITE_FILTERED_TAG: `FLIP_TMR(dut.u_decimator.u_filtered_tag.triple)
      SITE_DECIMATED: `FLIP_TMR(dut.u_decimator.u_out.triple)
      SITE_DECIMATED_TAG: `FLIP_TMR(dut.u_decimator.u_out_tag.triple)
      SITE_UPSAMPLED: `FLIP_TMR(dut.u_upsampler.u_valid.triple)
      SITE_TARGET_DELAY: `FLIP_TMR(dut.u_target_buffer.u_delay_valid.triple)
      SITE_TARGET_PLACES: `FLIP_TMR(dut.u_target_buffer.u_places.triple)
      SITE_TARGET_SELECT: `FLIP_TMR(dut.u_target_buffer.u_read_select.triple)
      SITE_DISPATCH_VALID: `FLIP_TMR(dut.u_dispatch.u_valid.triple)
      SITE_CODE_VALID: `FLIP_TMR(dut.u_packer.u_code_valid.triple)
      SITE_STRIPE_SENT: `FLIP_TMR(dut.u_packer.u_stripe_sent.triple)
      SITE_MAIN_VALID: `FLIP_TMR(dut.u_packer.u_main_valid.triple)
      SITE_SKID_VALID: `FLIP_TMR(dut.u_packer.u_skid_valid.triple)
      SITE_MAIN_MARKER: `FLIP_TMR(dut.u_packer.u_main_marker.triple)
      SITE_OUTPUT_SKID_MARKER: `FLIP_TMR(dut.u_packer.u_skid_marker.triple)
      default: ;
    endcase
  end

  always @(agree_go) begin
    if (!`AGREE(dut.u_regs.u_bus_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_regs.u_fabric_upsets.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_regs.u_irq.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_config_sync.u_fabric_sync.filter.u_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_config_sync.u_fabric_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_config_sync.u_committed.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_status_sync.u_fabric_sync.filter.u_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_status_sync.u_fabric_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_status_sync.u_fabric_snapshot.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_reset_sync.u_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_config_sync.u_compute_sync.filter.u_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_config_sync.u_compute_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_config_sync.u_shadow.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_status_sync.u_compute_sync.filter.u_state.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_status_sync.u_guard.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_status_sync.u_request.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_status_sync.u_held.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_front_flush.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_upset_count.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_axis_in.u_control.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_decimator.u_position.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_upsampler.u_control.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_target_buffer.u_pointers.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_dispatch.u_control.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_packer.u_control.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_axis_in.u_ready.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_axis_in.u_front_valid.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_axis_in.u_grant.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_axis_in.u_front_tag.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_axis_in.g_skid[0].u_marker.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_axis_in.g_skid[1].u_marker.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_front.u_valid.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_front.u_tag.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_decimator.u_filtered.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_decimator.u_filtered_tag.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_decimator.u_out.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_decimator.u_out_tag.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_upsampler.u_valid.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_target_buffer.u_delay_valid.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_target_buffer.u_places.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_target_buffer.u_read_select.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_dispatch.u_valid.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_packer.u_code_valid.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_packer.u_stripe_sent.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_packer.u_main_valid.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_packer.u_skid_valid.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_packer.u_main_marker.triple)) sites_disagreeing++;
    if (!`AGREE(dut.u_packer.u_skid_marker.triple)) sites_disagreeing++;
  end

  // Voted value of a stream site, which the s3 test waits on
  function automatic logic [255:0] stream_value(int index);
    case (index)
      SITE_INPUT: return 256'(dut.u_axis_in.u_control.triple.voted);
      SITE_UPSAMPLER: return 256'(dut.u_upsampler.u_control.triple.voted);
      SITE_TARGET: return 256'(dut.u_target_buffer.u_pointers.triple.voted);
      SITE_DISPATCH: return 256'(dut.u_dispatch.u_control.triple.voted);
      SITE_PACKER: return 256'(dut.u_packer.u_control.triple.voted);
      SITE_READY: return 256'(dut.u_axis_in.u_ready.triple.voted);
      SITE_FRONT_VALID: return 256'(dut.u_axis_in.u_front_valid.triple.voted);
      SITE_GRANT: return 256'(dut.u_axis_in.u_grant.triple.voted);
      SITE_FRONT_TAG: return 256'(dut.u_axis_in.u_front_tag.triple.voted);
      SITE_SKID_MARKER: return 256'(dut.u_axis_in.g_skid[0].u_marker.triple.voted);
      SITE_SKID_MARKER + 1: return 256'(dut.u_axis_in.g_skid[1].u_marker.triple.voted);
      SITE_FRONT_CHAIN: return 256'(dut.u_front.u_valid.triple.voted);
      SITE_FRONT_CHAIN_TAG: return 256'(dut.u_front.u_tag.triple.voted);
      SITE_FILTERED: return 256'(dut.u_decimator.u_filtered.triple.voted);
      SITE_FILTERED_TAG: return 256'(dut.u_decimator.u_filtered_tag.triple.voted);
      SITE_DECIMATED: return 256'(dut.u_decimator.u_out.triple.voted);
      SITE_DECIMATED_TAG: return 256'(dut.u_decimator.u_out_tag.triple.voted);
      SITE_UPSAMPLED: return 256'(dut.u_upsampler.u_valid.triple.voted);
      SITE_TARGET_DELAY: return 256'(dut.u_target_buffer.u_delay_valid.triple.voted);
      SITE_TARGET_PLACES: return 256'(dut.u_target_buffer.u_places.triple.voted);
      SITE_TARGET_SELECT: return 256'(dut.u_target_buffer.u_read_select.triple.voted);
      SITE_DISPATCH_VALID: return 256'(dut.u_dispatch.u_valid.triple.voted);
      SITE_CODE_VALID: return 256'(dut.u_packer.u_code_valid.triple.voted);
      SITE_STRIPE_SENT: return 256'(dut.u_packer.u_stripe_sent.triple.voted);
      SITE_MAIN_VALID: return 256'(dut.u_packer.u_main_valid.triple.voted);
      SITE_SKID_VALID: return 256'(dut.u_packer.u_skid_valid.triple.voted);
      SITE_MAIN_MARKER: return 256'(dut.u_packer.u_main_marker.triple.voted);
      SITE_OUTPUT_SKID_MARKER: return 256'(dut.u_packer.u_skid_marker.triple.voted);
      default: return '0;
    endcase
  endfunction

  // Staging sites
  for (genvar i = 0; i < 16; i++) begin : g_staging_site
    always @(flip_go) begin
      if (flip_index == STAGING_BASE + i) `FLIP_TMR(dut.u_regs.coefficient[i].u_staging.triple)
    end

    always @(agree_go) begin
      if (!`AGREE(dut.u_regs.coefficient[i].u_staging.triple)) sites_disagreeing++;
    end
  end

  // Engine context and slot counter sites
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_site
    for (genvar s = 0; s < STEP_CYCLES; s++) begin : g_context_site
      localparam int VALID_SITE = CONTEXT_BASE + 2 * (e * STEP_CYCLES + s);

      always @(flip_go) begin
        if (flip_index == VALID_SITE) `FLIP_TMR(dut.gen_engine[e].u_engine.g_ring[s].u_valid.triple)
        if (flip_index == VALID_SITE + 1) `FLIP_TMR(dut.gen_engine[e].u_engine.g_ring[s].u_step.triple)
      end

      always @(agree_go) begin
        if (!`AGREE(dut.gen_engine[e].u_engine.g_ring[s].u_valid.triple)) sites_disagreeing++;
        if (!`AGREE(dut.gen_engine[e].u_engine.g_ring[s].u_step.triple)) sites_disagreeing++;
      end
    end

    always @(flip_go) begin
      if (flip_index == SLOT_BASE + e) `FLIP_TMR(dut.gen_engine[e].u_engine.u_slot.triple)
    end

    always @(agree_go) begin
      if (!`AGREE(dut.gen_engine[e].u_engine.u_slot.triple)) sites_disagreeing++;
    end
  end

  // Whether an entry of the input skid holds a beat; only then does a disagreement in its markers count
  function automatic bit skid_entry_held(int entry);
    logic [1:0] count;
    logic read;
    count = dut.u_axis_in.state.skid_count;
    read = dut.u_axis_in.state.skid_read;
    return count === 2'd2 || (count === 2'd1 && read === 1'(entry));
  endfunction

  // Whether the flip now being made must count, from the rule of its site
  function automatic bit flip_counts(int index);
    case (site_rule[index])
      COUNT_ALWAYS: return 1'b1;
      COUNT_WHILE_VALID: return dut.u_config_sync.valid === 1'b1;
      COUNT_WHILE_LOADED: return dut.u_config_sync.missing === 1'b0;
      COUNT_WHILE_OFFERED: return dut.u_status_sync.request === 1'b1;
      COUNT_WHILE_HELD: return skid_entry_held(index - SITE_SKID_MARKER);
      default: return 1'b0;
    endcase
  endfunction

  // One flip, half a cycle ahead of the edge that corrects it
  int expected_compute;
  int expected_fabric;
  int flips_made;
  realtime first_counted_time;

  task automatic flip_site(int index, logic [2:0] copies, int bit_index = -1);
    bit counts;
    if (site_fabric[index]) @(negedge hclk);
    else @(negedge clk);

    // The held snapshot flips in turn while it is offered and while it is not
    if (site_rule[index] == COUNT_WHILE_OFFERED) begin
      for (int i = 0; i < 400 && dut.u_status_sync.request !== 1'(site_flips[index] % 2 == 0); i++) @(negedge clk);
    end
    #(DRIVE_DELAY);
    flip_index = index;
    flip_draw = bit_index < 0 ? next_random() : bit_index;
    flip_copies = copies;
    flip_width = 0;
    counts = flip_counts(index);
    ->flip_go;
    #(2 * FLIP_HOLD);
    if (flip_width == 0) begin
      fail($sformatf("site %0d (%s) made no flip", index, site_name[index]));
      return;
    end
    flips_made++;
    site_flips[index]++;
    site_width[index] = flip_width;
    if (counts) begin
      if (first_counted_time < 0) first_counted_time = $realtime;
      site_counted[index]++;
      if (site_fabric[index]) expected_fabric++;
      else expected_compute++;
    end
    if (trace) begin
      $display("flip %0d at %0.3f ns: %s copies %03b bit %0d of %0d, %s", flips_made, $realtime, site_name[index],
               copies, flip_bit, flip_width, counts ? "counts" : "not counted");
    end
  endtask

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic logic [2:0] one_copy();
    return 3'b001 << random_below(3);
  endfunction

  function automatic logic [2:0] two_copies();
    return ~(3'b001 << random_below(3));
  endfunction

  // Flip plan: every site once, the coefficient sets, the larger control words and the slot counters again, in a
  // drawn order
  int plan [$];

  task automatic build_plan();
    int extra [$];
    plan.delete();
    for (int i = 0; i < SITES; i++) begin
      if (site_name[i] != "") plan.push_back(i);
    end
    extra = '{SITE_COMMITTED, SITE_COMMITTED, SITE_COMMITTED, SITE_COMMITTED, SITE_SHADOW, SITE_SHADOW, SITE_SHADOW,
              SITE_SHADOW, SITE_SHADOW, SITE_HELD, SITE_HELD, SITE_SNAPSHOT, SITE_SNAPSHOT, SITE_INPUT, SITE_INPUT,
              SITE_UPSAMPLER, SITE_UPSAMPLER, SITE_TARGET, SITE_TARGET, SITE_DISPATCH, SITE_DISPATCH, SITE_PACKER,
              SITE_PACKER};
    foreach (extra[i]) plan.push_back(extra[i]);
    for (int i = 0; i < 16; i++) plan.push_back(STAGING_BASE + random_below(16));
    for (int i = 0; i < 2 * ENGINES * STEP_CYCLES; i++) begin
      plan.push_back(CONTEXT_BASE + random_below(2 * ENGINES * STEP_CYCLES));
    end
    for (int e = 0; e < ENGINES; e++) plan.push_back(SLOT_BASE + e);
    for (int i = plan.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = plan[i];
      plan[i] = plan[j];
      plan[j] = swap;
    end
  endtask

  // Counters at the end of a run: wait for the status snapshot to settle, then read UPSETS
  task automatic read_upsets(output logic [31:0] upsets);
    logic [31:0] again;
    repeat (200) @(posedge hclk);
    read_register(ADDR_UPSETS, upsets);
    repeat (100) @(posedge hclk);
    read_register(ADDR_UPSETS, again);
    if (again !== upsets) fail($sformatf("UPSETS still moving at the end: 0x%08h then 0x%08h", upsets, again));
    upsets = again;
  endtask

  task automatic check_counters(int stripes, int framing);
    logic [31:0] value;
    repeat (200) @(posedge hclk);
    read_register(ADDR_STRIPES, value);
    if (value !== 32'(stripes)) fail($sformatf("STRIPES reads %0d, expected %0d", value, stripes));
    read_register(ADDR_FRAMING, value);
    if (value !== 32'(framing)) fail($sformatf("FRAMING_ERRORS reads %0d, expected %0d", value, framing));
  endtask

  // The interrupt output, from a flop in the fabric clock
  realtime irq_rise_time;

  always @(negedge hclk) begin
    if (irq === 1'b1 && irq_rise_time < 0) irq_rise_time = $realtime;
  end

  task automatic expect_irq(bit expected, string what);
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    if (irq !== expected) fail($sformatf("irq is %b, expected %0b (%s)", irq, expected, what));
  endtask

  // IRQ_STATUS.UPSET with its enable: irq follows the enable and clears with the bit
  task automatic check_upset_interrupt();
    logic [31:0] value;
    if (irq_rise_time < 0) begin
      fail("irq never rose with IRQ_ENABLE.UPSET set");
    end else if (first_counted_time < 0 || irq_rise_time < first_counted_time) begin
      fail($sformatf("irq rose at %0.3f ns, before the first flip that counts", irq_rise_time));
    end else begin
      $display("irq rose %0d hclk cycles after the first flip that counts", int'((irq_rise_time - first_counted_time) / HCLK_PERIOD_NS));
      if (irq_rise_time - first_counted_time > 100 * HCLK_PERIOD_NS) fail("irq rose more than 100 hclk cycles after the first counted flip");
    end
    expect_irq(1'b1, "UPSET set and enabled");
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    expect_irq(1'b0, "UPSET disabled");
    read_register(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b1) fail("IRQ_STATUS.UPSET cleared by the enable");
    write_register(ADDR_IRQ_ENABLE, 32'd4);
    expect_irq(1'b1, "UPSET enabled again");
    write_register(ADDR_IRQ_STATUS, 32'd3);
    expect_irq(1'b1, "W1C of the other bits");
    write_register(ADDR_IRQ_STATUS, 32'd4);
    expect_irq(1'b0, "UPSET cleared");
    read_register(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b0) fail("IRQ_STATUS.UPSET still set after W1C");
  endtask

  // Test inject: a commit, then the case streams while single copies flip
  task automatic test_inject(string case_name);
    logic [31:0] value;
    bit finished;
    int compute_flips;
    int fabric_flips;

    load_case(case_name);
    out_limit_other = MAX_OUT;
    write_set(coef_main);
    commit_and_wait(400);
    read_register(ADDR_UPSETS, value);
    if (value !== 32'd0) fail($sformatf("UPSETS reads 0x%08h before any flip", value));
    read_register(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b0) fail("IRQ_STATUS.UPSET set before any flip");
    write_register(ADDR_IRQ_ENABLE, 32'd4);
    expect_irq(1'b0, "UPSET enabled before any flip");
    irq_rise_time = -1.0;

    build_plan();
    stream_on = 1'b1;
    repeat (200) @(posedge clk);
    foreach (plan[i]) begin
      repeat (30 + random_below(80)) @(posedge clk);
      flip_site(plan[i], double_flip && plan[i] == SITE_SHADOW ? two_copies() : one_copy());
    end
    $display("flips made: %0d, last at clk cycle %0d, %0d of %0d input beats taken", flips_made, clk_cycle, in_index,
             in_count);
    if (in_index >= in_count) fail("the stream ended before the last flip, so some flips missed the traffic");

    wait_stream_end(finished);
    if (!finished) fail($sformatf("stream stopped after %0d of %0d output beats", out_index, out_count));

    sites_disagreeing = 0;
    ->agree_go;
    #(DRIVE_DELAY);
    if (sites_disagreeing != 0) fail($sformatf("%0d registers still hold disagreeing copies", sites_disagreeing));

    for (int i = 0; i < 16; i++) begin
      read_register(ADDR_COEF + 12'(4 * i), value);
      if (value[15:0] !== coef_main[i]) fail($sformatf("COEF[%0d] reads %04h, expected %04h", i, value[15:0],
                                                       coef_main[i]));
      if (dut.u_config_sync.committed[16*i +: 16] !== coef_main[i]) fail($sformatf("committed COEF[%0d] changed", i));
      if (dut.u_config_sync.shadow[16*i +: 16] !== coef_main[i]) fail($sformatf("shadow COEF[%0d] changed", i));
    end
    check_counters(case_stripes, case_errors[0]);

    read_upsets(value);
    compute_flips = 0;
    fabric_flips = 0;
    for (int i = 0; i < SITES; i++) begin
      if (site_fabric[i]) fabric_flips += site_flips[i];
      else compute_flips += site_flips[i];
    end
    $display("UPSETS compute %0d (flips %0d, expected %0d), fabric %0d (flips %0d, expected %0d)", value[15:0],
             compute_flips, expected_compute, value[31:16], fabric_flips, expected_fabric);
    if (value[15:0] != 16'(expected_compute)) fail("compute UPSETS differs from the flips that must count");
    if (value[31:16] != 16'(expected_fabric)) fail("fabric UPSETS differs from the flips that must count");
    read_register(ADDR_IRQ_STATUS, value);
    if (value[2] !== 1'b1) fail("IRQ_STATUS.UPSET did not set");
    check_upset_interrupt();

    $display("%s %s %5s %5s %7s", padded("site", 50), padded("domain", 7), "width", "flips", "counted");
    for (int i = 0; i < SITES; i++) begin
      if (site_name[i] == "") continue;
      $display("%s %s %5d %5d %7d", padded(site_name[i], 50), padded(site_fabric[i] ? "fabric" : "compute", 7),
               site_width[i], site_flips[i], site_counted[i]);
    end
  endtask

  // Test s4: one-cycle flips of the request and acknowledge synchronizer stages while a commit waits for its load
  int loads_seen;
  int done_seen;
  int done_before_load;

  // Sampled at the falling edge, ahead of the rising edge that acts on them
  always @(negedge clk) begin
    if (dut.u_config_sync.load === 1'b1) loads_seen++;
  end

  always @(negedge hclk) begin
    if (dut.u_config_sync.done === 1'b1) begin
      done_seen++;
      if (done_seen > loads_seen) done_before_load++;
    end
  end

  // A pending commit that the compute side has not loaded: request up, acknowledge down on both sides
  function automatic bit load_waiting();
    return dut.u_config_sync.request === 1'b1 && dut.u_config_sync.acknowledge === 1'b0
           && dut.u_config_sync.acknowledge_seen === 1'b0 && dut.u_config_sync.request_seen === 1'b1;
  endfunction

  task automatic flip_stage_one_cycle(string which);
    case (which)
      "request first": begin
        @(posedge clk);
        #(DRIVE_DELAY);
        flip_value[0] = ~dut.u_config_sync.u_compute_sync.first_stage;
        force dut.u_config_sync.u_compute_sync.first_stage = flip_value[0];
        #(FLIP_HOLD);
        release dut.u_config_sync.u_compute_sync.first_stage;
      end
      "request second": begin
        @(posedge clk);
        #(DRIVE_DELAY);
        flip_value[0] = ~dut.u_config_sync.u_compute_sync.second_stage;
        force dut.u_config_sync.u_compute_sync.second_stage = flip_value[0];
        #(FLIP_HOLD);
        release dut.u_config_sync.u_compute_sync.second_stage;
      end
      "request launch": begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        flip_value[0] = ~dut.u_config_sync.launch.request_launch;
        force dut.u_config_sync.launch.request_launch = flip_value[0];
        #(FLIP_HOLD);
        release dut.u_config_sync.launch.request_launch;
      end
      "acknowledge launch": begin
        @(posedge clk);
        #(DRIVE_DELAY);
        flip_value[0] = ~dut.u_config_sync.launch.acknowledge_launch;
        force dut.u_config_sync.launch.acknowledge_launch = flip_value[0];
        #(FLIP_HOLD);
        release dut.u_config_sync.launch.acknowledge_launch;
      end
      "acknowledge first": begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        flip_value[1:0] = dut.u_config_sync.u_fabric_sync.first_stage ^ 2'b01;
        force dut.u_config_sync.u_fabric_sync.first_stage = flip_value[1:0];
        #(FLIP_HOLD);
        release dut.u_config_sync.u_fabric_sync.first_stage;
      end
      "acknowledge second": begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        flip_value[1:0] = dut.u_config_sync.u_fabric_sync.second_stage ^ 2'b01;
        force dut.u_config_sync.u_fabric_sync.second_stage = flip_value[1:0];
        #(FLIP_HOLD);
        release dut.u_config_sync.u_fabric_sync.second_stage;
      end
      default: fail({"unknown stage ", which});
    endcase
    $display("s4 flip of the %s stage at %0.3f ns, load waiting %0b", which, $realtime, load_waiting());
  endtask

  task automatic test_s4();
    logic [31:0] value;
    bit finished;
    string stages [6];
    int s4_flips;

    load_case("commit_b");
    coef_other = coef_main;
    out_other = out_beats;
    load_case("commit_a");
    out_limit_other = 0;
    while (beat_stripe[out_limit_other] == 0) out_limit_other++;
    write_set(coef_main);
    commit_and_wait(400);
    if (loads_seen != 1) fail($sformatf("%0d loads for the first commit", loads_seen));
    write_register(ADDR_IRQ_ENABLE, 32'd4);
    irq_rise_time = -1.0;

    // Second set committed early in stripe 0, so the load waits for stripe 0 to leave the engines
    stream_on = 1'b1;
    while (in_index < 64) @(posedge clk);
    write_set(coef_other);
    write_register(ADDR_CTRL, 32'd1);
    read_register(ADDR_STATUS, value);
    if (value[0] !== 1'b1) fail("COMMIT_PENDING not set after the commit");

    stages = '{"acknowledge launch", "request launch", "acknowledge first", "request first", "acknowledge second",
               "request second"};
    s4_flips = 0;
    while (!load_waiting()) @(negedge hclk);
    foreach (stages[i]) begin
      repeat (20) @(posedge hclk);
      if (!load_waiting()) begin
        fail($sformatf("the load was no longer waiting at the %s flip", stages[i]));
        continue;
      end
      flip_stage_one_cycle(stages[i]);
      s4_flips++;
    end
    repeat (20) @(posedge hclk);
    if (!load_waiting()) fail("a synchronizer flip ended the wait for the load");
    if (loads_seen != 1) fail("the set loaded before stripe 0 left the engines");

    for (int i = 0; i < 2000; i++) begin
      read_register(ADDR_IRQ_STATUS, value);
      if (value[0]) break;
    end
    if (value[0] !== 1'b1) fail("COMMIT_DONE never set for the second commit");
    if (loads_seen != 2) fail($sformatf("%0d loads seen, expected 2", loads_seen));
    if (done_before_load != 0) fail("a commit finished before its set was loaded");
    for (int i = 0; i < 16; i++) begin
      if (dut.u_config_sync.shadow[16*i +: 16] !== coef_other[i]) begin
        fail($sformatf("shadow COEF[%0d] is not the new set", i));
      end
    end
    read_register(ADDR_STATUS, value);
    if (value[0] !== 1'b0) fail("COMMIT_PENDING still set after COMMIT_DONE");

    wait_stream_end(finished);
    if (!finished) fail($sformatf("stream stopped after %0d of %0d output beats", out_index, out_count));
    check_counters(case_stripes, case_errors[0]);
    read_upsets(value);
    if (value !== 32'd0) fail($sformatf("UPSETS reads 0x%08h after synchronizer flips alone", value));
    if (irq_rise_time >= 0) fail($sformatf("irq rose at %0.3f ns with no upset counted", irq_rise_time));
    $display("s4: %0d stage flips, %0d loads, COMMIT_DONE %0d times, stripe 0 checked against commit_a from beat 0",
             s4_flips, loads_seen, done_seen);
    $display("s4: later stripes checked against commit_b from beat %0d", out_limit_other);
  endtask

  // Test resend: compute resets of the resend length, each with one flip on the missing flag's way to the fabric
  // side, and a COEF[0] write in the first hclk cycle after the release, which the pending resend must refuse
  int resend_short;
  realtime clk_rise;
  realtime clk_rise_before;
  realtime hclk_rise;
  realtime hclk_rise_before;

  always @(posedge clk) begin
    clk_rise_before = clk_rise;
    clk_rise = $realtime;
  end

  always @(posedge hclk) begin
    hclk_rise_before = hclk_rise;
    hclk_rise = $realtime;
  end

  // Resend length: 5 clk cycles to the flag, then 2 + 4 hclk cycles through the synchronizer and its filter, 1 for a
  // handshake that ends as the reset arrives and 4 for one upset, with a quarter clk cycle of margin.
  // +resend_short=N takes N hclk cycles off.
  function automatic realtime resend_length();
    return 5.0 * CLK_PERIOD_NS + (11 - resend_short) * HCLK_PERIOD_NS + 0.25 * CLK_PERIOD_NS;
  endfunction

  function automatic string response_name(bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic realtime next_hclk_edge(realtime after, realtime period);
    realtime edge_time;
    edge_time = hclk_rise;
    while (edge_time <= after) edge_time += period;
    return edge_time;
  endfunction

  // Edges are counted from the first hclk edge after the clk edge that sets the flag. The flag reaches the second
  // stage at edge 2 and the filter's level at edge 6. A second stage flipped after edge k (2 to 5) restarts the
  // four-sample window, so the level comes at edge k + 5, and flipped after edge 1 it shows the flag a cycle early.
  function automatic int level_edge_after_second(int k);
    if (k == 1) return 5;
    if (k >= 2 && k <= 5) return k + 5;
    return 6;
  endfunction

  // Set at the fall, by the flip and by the watcher of each reset
  realtime crossing_flag_edge;
  realtime crossing_first_edge;
  realtime crossing_clk_period;
  realtime crossing_hclk_period;
  int crossing_flag_clk;
  int crossing_launch_clk;
  int crossing_level_edge;
  int crossing_start_edge;
  int flip_level_edge;
  string flip_timing;

  task automatic watch_crossing();
    crossing_flag_clk = -1;
    crossing_launch_clk = -1;
    crossing_level_edge = -1;
    crossing_start_edge = -1;
    fork
      for (int i = 1; i <= 8 && (crossing_flag_clk < 0 || crossing_launch_clk < 0); i++) begin
        @(posedge clk);
        #(2 * DRIVE_DELAY);
        if (crossing_flag_clk < 0 && dut.u_config_sync.missing === 1'b1) crossing_flag_clk = i;
        if (crossing_launch_clk < 0 && dut.u_config_sync.launch.missing_launch === 1'b1) crossing_launch_clk = i;
      end
      begin
        #(crossing_first_edge - $realtime - 0.1);
        for (int i = 1; i <= 24 && crossing_start_edge < 0; i++) begin
          @(posedge hclk);
          #(2 * DRIVE_DELAY);
          if (crossing_level_edge < 0 && dut.u_config_sync.missing_seen === 1'b1) crossing_level_edge = i;
          if (dut.u_config_sync.active === 1'b1 && dut.u_config_sync.resend === 1'b1) crossing_start_edge = i;
        end
      end
    join
  endtask

  // One flip of the flag's bit, held for one cycle of the flop's clock. A stage flips after hclk edge timing (edge 0
  // comes before the flag's clk edge). The launch flop flips after clk edge timing (5 is the flag's edge) while the
  // reset reloads it, and the first stage takes the flipped value if an hclk edge falls in that clk cycle.
  task automatic resend_flip(string site, int timing);
    realtime target;
    logic old_value;
    int covered;
    flip_level_edge = 6;
    flip_timing = "none";
    case (site)
      "first", "second": begin
        target = crossing_first_edge + (timing - 1) * crossing_hclk_period;
        #(target - $realtime - 0.1);
        @(posedge hclk);
        #(DRIVE_DELAY);
        if (site == "first") begin
          old_value = dut.u_config_sync.u_fabric_sync.first_stage[1];
          flip_value[1:0] = dut.u_config_sync.u_fabric_sync.first_stage ^ 2'b10;
          force dut.u_config_sync.u_fabric_sync.first_stage = flip_value[1:0];
          #(FLIP_HOLD);
          release dut.u_config_sync.u_fabric_sync.first_stage;
          flip_level_edge = level_edge_after_second(timing + 1);
        end else begin
          old_value = dut.u_config_sync.u_fabric_sync.second_stage[1];
          flip_value[1:0] = dut.u_config_sync.u_fabric_sync.second_stage ^ 2'b10;
          force dut.u_config_sync.u_fabric_sync.second_stage = flip_value[1:0];
          #(FLIP_HOLD);
          release dut.u_config_sync.u_fabric_sync.second_stage;
          flip_level_edge = level_edge_after_second(timing);
        end
        flip_timing = $sformatf("after hclk edge %0d, %0b to %0b", timing, old_value, ~old_value);
      end
      "launch": begin
        target = crossing_flag_edge + (timing - 5) * crossing_clk_period;
        #(target - $realtime - 0.1);
        @(posedge clk);
        #(DRIVE_DELAY);
        old_value = dut.u_config_sync.launch.missing_launch;
        if (dut.core_reset !== 1'b1 || old_value !== 1'b1) begin
          fail($sformatf("launch flop not held at 1 by the reset at clk edge %0d (core_reset %b, flop %b)", timing,
                         dut.core_reset, old_value));
        end
        flip_value[0] = ~old_value;
        force dut.u_config_sync.launch.missing_launch = flip_value[0];
        #(FLIP_HOLD);
        release dut.u_config_sync.launch.missing_launch;
        covered = 0;
        for (int j = 1; j <= 24; j++) begin
          target = crossing_first_edge + (j - 1) * crossing_hclk_period;
          if (target > clk_rise && target < clk_rise + crossing_clk_period) covered = j;
        end
        if (covered > 0) flip_level_edge = level_edge_after_second(covered + 1);
        if (covered > 0) flip_timing = $sformatf("after clk edge %0d, over hclk edge %0d", timing, covered);
        else flip_timing = $sformatf("after clk edge %0d, no hclk edge", timing);
      end
      default: ;
    endcase
  endtask

  // Flip sites of the test, by number
  string resend_sites [4];
  int resend_flips [4];
  int resend_worst [4];
  int resend_resets;
  int resend_refused;
  int resend_taken;
  int resend_delay_low;
  int resend_delay_high;

  initial begin
    resend_sites[0] = "none";
    resend_sites[1] = "first";
    resend_sites[2] = "second";
    resend_sites[3] = "launch";
  end

  // One compute reset with its flip and the write after the release
  task automatic resend_reset(int site_number, int timing);
    string site;
    realtime fall_time;
    realtime release_time;
    realtime gap;
    realtime best_gap;
    int best;
    int release_edge;
    int waited;
    logic [15:0] value;
    logic [31:0] coef_read;
    logic [31:0] status;
    logic [31:0] unused;
    bit write_error;
    bit read_error;
    bit status_error;
    bit good;
    bit derived_error;
    string label;

    site = resend_sites[site_number];
    if (dut.u_config_sync.active !== 1'b0 || dut.u_config_sync.missing_seen !== 1'b0
        || dut.u_config_sync.valid !== 1'b1) begin
      fail("a reset began without an idle handshake and a valid committed set");
    end

    // rst_n falls 1 ps after the clk edge whose fifth successor leads the next hclk edge most, the phase in which the
    // flag reaches the fabric side latest
    @(posedge clk);
    #(DRIVE_DELAY);
    crossing_clk_period = clk_rise - clk_rise_before;
    crossing_hclk_period = hclk_rise - hclk_rise_before;
    best = 0;
    best_gap = -1.0;
    for (int i = 0; i < 7; i++) begin
      realtime flag_edge;
      flag_edge = clk_rise + (i + 5) * crossing_clk_period;
      gap = next_hclk_edge(flag_edge, crossing_hclk_period) - flag_edge;
      if (gap > best_gap) begin
        best = i;
        best_gap = gap;
      end
    end
    repeat (best) @(posedge clk);
    if (best > 0) #(DRIVE_DELAY);
    rst_n = 1'b0;
    fall_time = $realtime;
    crossing_flag_edge = clk_rise + 5 * crossing_clk_period;
    crossing_first_edge = next_hclk_edge(crossing_flag_edge, crossing_hclk_period);
    value = coef_main[0] ^ 16'(1 + random_below(65535));
    fork
      watch_crossing();
      resend_flip(site, timing);
      begin
        #(resend_length());
        rst_n = 1'b1;
        release_time = $realtime;

        // First hclk cycle after the release
        ahb_transfer(1'b1, ADDR_COEF, {16'd0, value}, unused, write_error);
        ahb_transfer(1'b0, ADDR_COEF, 32'd0, coef_read, read_error);
        ahb_transfer(1'b0, ADDR_STATUS, 32'd0, status, status_error);
      end
    join
    release_edge = 1;
    while (crossing_first_edge + (release_edge - 1) * crossing_hclk_period <= release_time) release_edge++;

    resend_resets++;
    if (write_error) resend_refused++;
    else resend_taken++;
    label = site == "none" ? "no flip" : $sformatf("%s %s", site, flip_timing);
    good = 1'b1;
    if (!write_error) begin
      fail($sformatf("%s: COEF[0] write in the first cycle after the release answered OKAY", label));
      good = 1'b0;
    end
    if (read_error || status_error) begin
      fail($sformatf("%s: a read after the release answered ERROR", label));
      good = 1'b0;
    end
    if (coef_read[15:0] !== (write_error ? coef_main[0] : value)) begin
      fail($sformatf("%s: COEF[0] reads %04h after a write of %04h that answered %s", label, coef_read[15:0], value,
                     response_name(write_error)));
      good = 1'b0;
    end
    if (status[0] !== 1'b1 || status[2] !== 1'b1) begin
      fail($sformatf("%s: STATUS reads 0x%0h after the release, COMMIT_PENDING and COMMITTED_VALID must read 1",
                     label, status));
      good = 1'b0;
    end

    // The edges against the derivation
    if (crossing_flag_clk != 5 || crossing_launch_clk != (site == "launch" && timing == 5 ? 6 : 5)) begin
      fail($sformatf("%s: flag set at clk edge %0d and launched at %0d, derived 5", label, crossing_flag_clk,
                     crossing_launch_clk));
      good = 1'b0;
    end
    if (crossing_level_edge != flip_level_edge || crossing_start_edge != crossing_level_edge + 1) begin
      fail($sformatf("%s: fabric sees the flag at hclk edge %0d and starts the resend at %0d, derived %0d and %0d",
                     label, crossing_level_edge, crossing_start_edge, flip_level_edge, flip_level_edge + 1));
      good = 1'b0;
    end
    derived_error = crossing_start_edge > 0 && crossing_start_edge <= release_edge;
    if (write_error != derived_error) begin
      fail($sformatf("%s: write answered %s, the derivation gives %s for a resend from hclk edge %0d", label,
                     response_name(write_error), response_name(derived_error), crossing_start_edge));
      good = 1'b0;
    end
    resend_flips[site_number]++;
    if (crossing_level_edge - 6 < resend_delay_low) resend_delay_low = crossing_level_edge - 6;
    if (crossing_level_edge - 6 > resend_delay_high) resend_delay_high = crossing_level_edge - 6;
    if (crossing_level_edge - 6 > resend_worst[site_number]) resend_worst[site_number] = crossing_level_edge - 6;
    $display("resend %s: flag at clk edge %0d, hclk edge 1 %0.3f ns later, level at hclk edge %0d, resend from %0d, release before %0d: write %s, COEF[0] %04h, STATUS %0h, %s",
             label, crossing_flag_clk, crossing_first_edge - crossing_flag_edge, crossing_level_edge,
             crossing_start_edge, release_edge, response_name(write_error), coef_read[15:0], status[2:0],
             good ? "pass" : "FAIL");

    // The resend starts, ends with the set loaded, and raises no interrupt
    waited = 0;
    while (dut.u_config_sync.active !== 1'b1 && waited < 100) begin
      @(negedge hclk);
      waited++;
    end
    if (dut.u_config_sync.active !== 1'b1) fail($sformatf("%s: the resend never started", label));
    while ((dut.u_config_sync.active !== 1'b0 || dut.u_config_sync.missing_seen !== 1'b0) && waited < 400) begin
      @(negedge hclk);
      waited++;
    end
    if (dut.u_config_sync.active !== 1'b0) fail($sformatf("%s: the resend did not end", label));
    if (dut.u_config_sync.missing !== 1'b0) fail($sformatf("%s: the compute side still misses its set", label));
    for (int i = 0; i < 16; i++) begin
      if (dut.u_config_sync.shadow[16*i +: 16] !== coef_main[i]) fail($sformatf("%s: shadow COEF[%0d] differs", label, i));
    end
    if (!write_error) write_register(ADDR_COEF, {16'd0, coef_main[0]});
    read_register(ADDR_STATUS, status);
    if (status[2:0] !== 3'b100) fail($sformatf("%s: STATUS reads 0x%0h after the resend", label, status));
    read_register(ADDR_IRQ_STATUS, status);
    if (status[0] !== 1'b0) fail($sformatf("%s: the resend set COMMIT_DONE", label));
    repeat (8) @(posedge hclk);
  endtask

  task automatic test_resend();
    logic [31:0] value;

    load_case("workload");
    write_set(coef_main);
    commit_and_wait(400);
    read_register(ADDR_IRQ_STATUS, value);
    if (value[0] !== 1'b0) fail("COMMIT_DONE still set after its clear");
    $display("resend: rst_n low %0.3f ns (5 clk + %0d hclk cycles + 1/4 clk cycle), clocks at %0.3f and %0.3f ns",
             resend_length(), 11 - resend_short, clk_rise - clk_rise_before, hclk_rise - hclk_rise_before);

    resend_resets = 0;
    resend_refused = 0;
    resend_taken = 0;
    resend_delay_low = 0;
    resend_delay_high = 0;
    for (int site = 0; site < 4; site++) begin
      resend_flips[site] = 0;
      resend_worst[site] = -10;
    end

    // A reset without a flip, then each stage over hclk edges 0 to 6 and the launch flop over clk edges 5 to 21
    resend_reset(0, 0);
    for (int site = 1; site < 4; site++) begin
      for (int timing = site == 3 ? 5 : 0; timing <= (site == 3 ? 21 : 6); timing++) resend_reset(site, timing);
      if (resend_worst[site] != 4) fail($sformatf("no %s flip delayed the level by 4 hclk cycles", resend_sites[site]));
    end

    read_upsets(value);
    if (value !== 32'd0) fail($sformatf("UPSETS reads 0x%08h after synchronizer flips alone", value));
    $display("resend: %0d resets, %0d without a flip, flips first %0d, second %0d, launch %0d, level delay %0d to %0d hclk cycles, writes %0d ERROR %0d OKAY",
             resend_resets, resend_flips[0], resend_flips[1], resend_flips[2], resend_flips[3], resend_delay_low,
             resend_delay_high, resend_refused, resend_taken);
  endtask

  // Test s3: single copies of the stream's valid, occupancy, pointer and marker bits flip while they are live, from
  // the input skid to the output skid, and every beat must still be exact
  localparam int S3_SITES = 25;

  string s3_name [S3_SITES];
  int s3_site_index [S3_SITES];
  int s3_bit [S3_SITES];
  int s3_wait [S3_SITES];

  // A bit of -1 flips the lowest bit that is set. The flip waits until the voted bit holds the wait value, so a
  // value of 1 clears a copy of a bit that is set, 0 sets a copy of a bit that is clear, and -1 flips at once.
  function automatic void s3_describe(int index, string name, int site, int bit_index, int wait_value);
    s3_name[index] = name;
    s3_site_index[index] = site;
    s3_bit[index] = bit_index;
    s3_wait[index] = wait_value;
  endfunction

  // Markers first, in the order in which a stripe's end passes them, then the valid and occupancy bits
  initial begin
    s3_describe(0, "input-skid-last", SITE_SKID_MARKER + 1, 1, 1);
    s3_describe(1, "front-end", SITE_FRONT_CHAIN_TAG, 3 * 3 + 2, 1);
    s3_describe(2, "decimator-end", SITE_DECIMATED, 0, 1);
    s3_describe(3, "input-skid-first", SITE_SKID_MARKER, 0, 1);
    s3_describe(4, "input-first", SITE_FRONT_TAG, 1, 1);
    s3_describe(5, "decimator-first", SITE_DECIMATED_TAG, 0, 1);
    s3_describe(6, "packer-last", SITE_MAIN_MARKER, 2, 1);
    s3_describe(7, "packer-sent", SITE_STRIPE_SENT, 0, 1);
    s3_describe(8, "input-ready", SITE_READY, 0, 0);
    s3_describe(9, "input-valid", SITE_FRONT_VALID, 0, 1);
    s3_describe(10, "input-grant", SITE_GRANT, 0, 0);
    s3_describe(11, "front-valid", SITE_FRONT_CHAIN, FRONT_LATENCY - 1, 1);
    s3_describe(12, "decimator-filtered", SITE_FILTERED, 1, 1);
    s3_describe(13, "decimator-odd", SITE_FILTERED_TAG, 1, 1);
    s3_describe(14, "upsampler-source", SITE_UPSAMPLED, 0, 1);
    s3_describe(15, "upsampler", SITE_UPSAMPLED, 2, 1);
    s3_describe(16, "target-delay", SITE_TARGET_DELAY, 2, 1);
    s3_describe(17, "target-place", SITE_TARGET_PLACES, 0, -1);
    s3_describe(18, "target-select", SITE_TARGET_SELECT, -1, 1);
    s3_describe(19, "dispatch-difference", SITE_DISPATCH_VALID, 0, 1);
    s3_describe(20, "dispatch", SITE_DISPATCH_VALID, 1, 1);
    s3_describe(21, "packer", SITE_CODE_VALID, 0, 1);
    s3_describe(22, "packer-main", SITE_MAIN_VALID, 0, 1);
    s3_describe(23, "packer-skid", SITE_SKID_VALID, 0, 1);
    s3_describe(24, "packer-skid-marker", SITE_OUTPUT_SKID_MARKER, 1, 1);
  end

  int s3_flips;
  int s3_counted;

  // Whether a site's bit is ready to flip now, and which bit that is
  function automatic bit s3_ready(int index, output int bit_index);
    logic [255:0] current;
    int site;
    bit ready;
    site = s3_site_index[index];
    current = stream_value(site);
    bit_index = s3_bit[index];
    if (bit_index < 0) begin
      for (int i = 255; i >= 0; i--) begin
        if (current[i] === 1'b1) bit_index = i;
      end
    end
    ready = s3_wait[index] < 0 || (bit_index >= 0 && current[bit_index] === 1'(s3_wait[index]));
    if (site_rule[site] == COUNT_WHILE_HELD) ready = ready && flip_counts(site);
    return ready;
  endfunction

  task automatic s3_flip(int index, int bit_index);
    int site;
    bit counts;
    logic [2:0] copies;
    site = s3_site_index[index];
    copies = double_flip ? two_copies() : one_copy();
    counts = flip_counts(site);
    flip_site(site, copies, bit_index);
    s3_flips++;
    if (counts) s3_counted++;
    $display("s3 flip %s: %s bit %0d, copies %03b, at %0.3f ns, %s", s3_name[index], site_name[site], flip_bit,
             copies, $realtime, counts ? "counts" : "not counted");
  endtask

  task automatic test_s3();
    logic [31:0] value;
    bit finished;
    int chosen [$];

    for (int i = 0; i < S3_SITES; i++) begin
      if (s3_site == "all" || s3_site == s3_name[i]) chosen.push_back(i);
    end
    if (chosen.size() == 0) begin
      fail({"unknown s3 site ", s3_site});
      return;
    end

    load_case("workload");
    out_limit_other = MAX_OUT;
    write_set(coef_main);
    commit_and_wait(400);
    read_register(ADDR_UPSETS, value);
    if (value !== 32'd0) fail($sformatf("UPSETS reads 0x%08h before any flip", value));

    // Each cycle, one site whose condition holds flips. The stripe markers are live for a cycle or a few, once a
    // stripe, so they flip as soon as they can; the other sites keep a random spacing so that they spread over
    // the stream. Flips stay at least two cycles apart, so that each one counts apart.
    s3_flips = 0;
    s3_counted = 0;
    stream_on = 1'b1;
    while (in_index < 128) @(posedge clk);
    begin
      int pending [$];
      int spacing;
      int since;
      pending = chosen;
      spacing = 0;
      since = 0;
      while (pending.size() > 0 && out_index < out_count && clk_cycle - last_output_cycle < 20000) begin
        int pick;
        int pick_bit;
        @(posedge clk);
        #(DRIVE_DELAY);
        since++;
        if (since < 2) continue;
        pick = -1;
        foreach (pending[i]) begin
          int bit_index;
          if (pick < 0 && s3_ready(pending[i], bit_index) && (pending[i] < 8 || since >= spacing)) begin
            pick = i;
            pick_bit = bit_index;
          end
        end
        if (pick < 0) continue;
        s3_flip(pending[pick], pick_bit);
        if (pending[pick] >= 8) spacing = 5 + random_below(60);
        since = 0;
        pending.delete(pick);
      end
      foreach (pending[i]) fail($sformatf("s3 site %s never reached its flip condition", s3_name[pending[i]]));
    end
    $display("s3: %0d flips at %0d sites, last at clk cycle %0d, %0d of %0d input beats taken", s3_flips, chosen.size(),
             clk_cycle, in_index, in_count);

    wait_stream_end(finished);
    $display("s3: %0d of %0d output beats, %0d stripe ends, %0d wrong beats", out_index, out_count, stripe_ends,
             wrong_beats);
    if (!finished) fail($sformatf("the stream stopped after %0d of %0d output beats", out_index, out_count));

    sites_disagreeing = 0;
    ->agree_go;
    #(DRIVE_DELAY);
    if (sites_disagreeing != 0) fail($sformatf("%0d registers still hold disagreeing copies", sites_disagreeing));

    check_counters(case_stripes, case_errors[0]);
    read_upsets(value);
    $display("UPSETS compute %0d (flips %0d, expected %0d), fabric %0d (expected 0)", value[15:0], s3_flips,
             s3_counted, value[31:16]);
    if (value[15:0] != 16'(s3_counted)) fail("compute UPSETS differs from the flips that must count");
    if (value[31:16] != 16'd0) fail("fabric UPSETS moved without a fabric flip");
  endtask

  // Test stages: one flip in each single coefficient stage before the stream starts. Each stage reloads from the
  // shadow set in every cycle, which is its only repair, so the chain must hold the shadow set again within
  // ENGINES + 2 clk edges and the stream that follows must be exact. Nothing counts these flips, since the stages
  // have no vote.
  localparam int STAGE_SITES = 11;

  task automatic flip_stage(int site);
    case (site)
      0: `FLIP_PLAIN(dut.front_matrix)
      1: `FLIP_PLAIN(dut.front_weights)
      2: `FLIP_PLAIN(dut.dispatch_inverse)
      3: `FLIP_PLAIN(dut.u_front.matrix_q)
      4: `FLIP_PLAIN(dut.u_front.weight_q)
      5: `FLIP_PLAIN(dut.u_dispatch.inverse_red_v_q)
      6: `FLIP_PLAIN(dut.u_dispatch.inverse_green_u_q)
      7: `FLIP_PLAIN(dut.u_dispatch.inverse_green_v_q)
      8: `FLIP_PLAIN(dut.u_dispatch.inverse_blue_u_q)
      9: `FLIP_PLAIN(dut.engine_weights[0])
      10: `FLIP_PLAIN(dut.engine_weights[ENGINES-1])
      default: fail($sformatf("no stage site %0d", site));
    endcase
  endtask

  function automatic string stage_mismatch();
    for (int i = 0; i < 9; i++) begin
      if (dut.front_matrix[i] !== dut.shadow[16*i +: 16]) return $sformatf("front_matrix[%0d]", i);
    end
    for (int i = 0; i < 3; i++) begin
      if (dut.front_weights[i] !== dut.shadow[16*(13+i) +: 16]) return $sformatf("front_weights[%0d]", i);
    end
    for (int i = 0; i < 4; i++) begin
      if (dut.dispatch_inverse[i] !== dut.shadow[16*(9+i) +: 16]) return $sformatf("dispatch_inverse[%0d]", i);
    end
    if (dut.u_front.matrix_q !== dut.front_matrix[8:3]) return "u_front.matrix_q";
    if (dut.u_front.weight_q !== dut.front_weights) return "u_front.weight_q";
    if (dut.u_dispatch.inverse_red_v_q !== dut.dispatch_inverse[0]) return "u_dispatch.inverse_red_v_q";
    if (dut.u_dispatch.inverse_green_u_q !== dut.dispatch_inverse[1]) return "u_dispatch.inverse_green_u_q";
    if (dut.u_dispatch.inverse_green_v_q !== dut.dispatch_inverse[2]) return "u_dispatch.inverse_green_v_q";
    if (dut.u_dispatch.inverse_blue_u_q !== dut.dispatch_inverse[3]) return "u_dispatch.inverse_blue_u_q";
    if (dut.engine_weights[0] !== dut.front_weights) return "engine_weights[0]";
    for (int e = 1; e < ENGINES; e++) begin
      if (dut.engine_weights[e] !== dut.engine_weights[e-1]) return $sformatf("engine_weights[%0d]", e);
    end
    return "";
  endfunction

  task automatic test_stages();
    logic [31:0] value;
    bit finished;
    string mismatch;
    int stage_flips;

    load_case("workload");
    out_limit_other = MAX_OUT;
    write_set(coef_main);
    commit_and_wait(400);
    repeat (ENGINES + 4) @(posedge clk);
    mismatch = stage_mismatch();
    if (mismatch != "") fail({mismatch, " differs from the shadow set before any flip"});

    stage_flips = 0;
    for (int site = 0; site < STAGE_SITES; site++) begin
      repeat (5) @(posedge clk);
      @(negedge clk);
      #(DRIVE_DELAY);
      flip_draw = next_random();
      flip_width = 0;
      flip_stage(site);
      if (flip_width == 0) fail($sformatf("stage site %0d made no flip", site));
      stage_flips++;
      #(DRIVE_DELAY);
      mismatch = stage_mismatch();
      if (mismatch == "") fail($sformatf("the flip of stage site %0d left every stage equal to the shadow set", site));
      repeat (ENGINES + 2) @(posedge clk);
      #(DRIVE_DELAY);
      mismatch = stage_mismatch();
      if (mismatch != "") begin
        fail($sformatf("%s still differs from the shadow set %0d clk edges after the flip of stage site %0d",
                       mismatch, ENGINES + 2, site));
      end
    end

    stream_on = 1'b1;
    wait_stream_end(finished);
    if (!finished) fail($sformatf("stream stopped after %0d of %0d output beats", out_index, out_count));
    check_counters(case_stripes, case_errors[0]);
    read_upsets(value);
    if (value !== 32'd0) fail($sformatf("UPSETS reads 0x%08h after flips of stages without a vote", value));
    $display("stages: %0d flips, each stage equal to the shadow set again within %0d clk edges", stage_flips,
             ENGINES + 2);
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "inject";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("input_gap=%d", input_gap_percent)) input_gap_percent = 10;
    if (!$value$plusargs("output_stall=%d", output_stall_percent)) output_stall_percent = 10;
    double_flip = $test$plusargs("double");
    if (!$value$plusargs("s3_site=%s", s3_site)) s3_site = "all";
    if (!$value$plusargs("resend_short=%d", resend_short)) resend_short = 0;
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    error_count = 0;
    in_index = 0;
    out_index = 0;
    stripe_ends = 0;
    presented = 1'b0;
    first_bad_beat = -1;
    first_counted_time = -1.0;
    irq_rise_time = -1.0;
    wrong_beats = 0;
    last_output_cycle = 0;
    flips_made = 0;
    expected_compute = 0;
    expected_fabric = 0;
    loads_seen = 0;
    done_seen = 0;
    done_before_load = 0;
    out_limit_other = MAX_OUT;
    if (!CONFIG_TMR) begin
      $display("ERROR the bench needs the triplicated level");
      $display("TEST %s FAIL", test_name);
      $finish;
    end

    reset_both();
    check_census();
    case (test_name)
      "inject": test_inject("workload");
      "s4": test_s4();
      "s3": test_s3();
      "resend": test_resend();
      "stages": test_stages();
      default: fail({"unknown test ", test_name});
    endcase

    if (wrong_beats > 0) begin
      $display("%0d wrong output beats, the first at beat %0d", wrong_beats, first_bad_beat);
    end
    $display("%0d errors, %0d clk cycles", error_count, clk_cycle);
    if (error_count == 0) $display("TEST %s PASS", test_name);
    else $display("TEST %s FAIL", test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #(2ms);
    $display("ERROR watchdog: the run did not end");
    $display("TEST %s FAIL", test_name);
    $finish;
  end

endmodule
