// Scan shift through every chain of a placed netlist, against the chains traced by scan_flush.py
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;

  real period_ns;
  int  length [CHAINS];
  bit  inverting [CHAINS];
  bit  on_hclk [CHAINS];
  int  pattern_bits;
  int  longest;

  // Each chain gets its own pseudo-random sequence, so chains that were swapped do not match
  bit  pattern [CHAINS][];
  int  edges [CHAINS];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  unknown [CHAINS];
  int  first_mismatch [CHAINS];
  bit  done [2];

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire [39:0] m_axis_tdata;
  wire [1:0]  m_axis_tuser;
  wire        m_axis_tlast;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire        irq;

  // Shift mode: test controls high, resets released, functional inputs quiet
  css_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (54'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain settings
  initial begin
    int seed;
    bit missing;

    missing = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) missing = 1;
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) missing = 1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) missing = 1;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", c), value)) missing = 1;
      inverting[c] = value[0];
      if (!$value$plusargs($sformatf("hclk%0d=%%d", c), value)) missing = 1;
      on_hclk[c] = value[0];
      longest = length[c] > longest ? length[c] : longest;
    end
    if (missing) begin
      $fatal(1, "scan flush: chain settings missing from the plusargs");
    end
    if (pattern_bits <= longest) begin
      $fatal(1, "scan flush: pattern of %0d bits is not longer than the longest chain, %0d flops", pattern_bits, longest);
    end

    // Sequences
    for (int c = 0; c < CHAINS; c++) begin
      seed = 32'h9e37_79b9 * (c + 1);
      pattern[c] = new[longest + pattern_bits + 1];
      for (int i = 0; i < pattern[c].size(); i++) begin
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        pattern[c][i] = seed[7];
      end
      scan_in[c] = pattern[c][0];
      first_mismatch[c] = -1;
    end
  end

  // Shift clocks, out of phase so that the two domains never share an edge
  initial begin
    #1;
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #1;
    #(period_ns / 4);
    forever #(period_ns / 2) hclk = ~hclk;
  end

  // On each falling edge: read the bit that the last rising edge brought out, then offer the next one
  function automatic void shift_step(bit domain);
    bit finished;

    finished = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (on_hclk[c] != domain) continue;
      edges[c]++;
      if (edges[c] >= length[c] && compared[c] < pattern_bits) begin
        logic expected;
        expected = pattern[c][edges[c] - length[c]] ^ inverting[c];
        compared[c]++;
        if ($isunknown(scan_out[c])) unknown[c]++;
        if (scan_out[c] !== expected) begin
          if (first_mismatch[c] < 0) first_mismatch[c] = edges[c];
          mismatches[c]++;
        end
      end
      scan_in[c] = pattern[c][edges[c]];
      if (compared[c] < pattern_bits) finished = 0;
    end
    done[domain] = finished;
  endfunction

  always @(negedge clk) shift_step(0);
  always @(negedge hclk) shift_step(1);

  // Results
  initial begin
    int failed;
    #1;
    wait (done[0] && done[1]);
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit ok;
      ok = compared[c] == pattern_bits && mismatches[c] == 0;
      $display("chain %0d %s %0d flops %s %0d bits compared %0d mismatches %0d unknown first mismatch at edge %0d %s",
               c, on_hclk[c] ? "hclk" : "clk", length[c], inverting[c] ? "inverting" : "non-inverting",
               compared[c], mismatches[c], unknown[c], first_mismatch[c], ok ? "PASS" : "FAIL");
      if (!ok) failed++;
    end
    if (failed > 0) begin
      $error("scan flush: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan flush: all %0d chains passed", CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * (2 * longest + 2 * pattern_bits + 100));
    $fatal(1, "scan flush: shift did not finish");
  end

endmodule
