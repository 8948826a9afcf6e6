// Four-state run of css_top: no control output may be unknown once the resets have acted
`timescale 1ns / 1ps

module xcheck_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h100;

  localparam int STRIPE_BEATS = 64;

  // Minimum reset lengths of the interface specification, in edges of each clock
  localparam int COMPUTE_RESET_CLK_EDGES = 4;
  localparam int COMPUTE_RESET_HCLK_EDGES = 3;
  localparam int FABRIC_RESET_HCLK_EDGES = 2;
  localparam int FABRIC_RESET_CLK_EDGES = 3;

  real clk_period_ns;
  real hclk_period_ns;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic [53:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire [39:0] m_axis_tdata;
  wire [1:0]  m_axis_tuser;
  wire        m_axis_tlast;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire        irq;
  wire [7:0]  scan_out;

  // The only slave on its bus. An unknown hreadyout counts as high, so that every input stays known.
  assign hready = hreadyout !== 1'b0;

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
    .hprot         (4'd0),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks, asynchronous to each other
  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns) || !$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) begin
      $fatal(1, "xcheck: clock periods missing from the plusargs");
    end
    #(clk_period_ns / 3);
    forever #(clk_period_ns / 2) clk = ~clk;
  end

  initial begin
    #1;
    forever #(hclk_period_ns / 2) hclk = ~hclk;
  end

  // Edge counts since each reset fell
  int clk_edges_in_compute_reset;
  int hclk_edges_in_compute_reset;
  int clk_edges_in_fabric_reset;
  int hclk_edges_in_fabric_reset;

  always @(posedge clk) begin
    clk_edges_in_compute_reset <= rst_n ? 0 : clk_edges_in_compute_reset + 1;
    clk_edges_in_fabric_reset <= hresetn ? 0 : clk_edges_in_fabric_reset + 1;
  end

  always @(posedge hclk) begin
    hclk_edges_in_compute_reset <= rst_n ? 0 : hclk_edges_in_compute_reset + 1;
    hclk_edges_in_fabric_reset <= hresetn ? 0 : hclk_edges_in_fabric_reset + 1;
  end

  // Outputs are watched once the first reset has acted on them: the stream handshakes from the fourth clk edge of
  // rst_n, the AHB outputs and irq from the first hclk edge of hresetn, and the other stream outputs from the end of
  // the minimum compute reset, since nothing in the interface specification fixes them earlier
  bit watch_handshakes;
  bit watch_stream;
  bit watch_bus;
  int samples;
  int unknown;
  int unknown_of [string];
  realtime last_unknown_of [string];

  always @(posedge clk) begin
    if (!rst_n && clk_edges_in_compute_reset + 1 >= COMPUTE_RESET_CLK_EDGES) watch_handshakes <= 1'b1;
  end

  always @(posedge rst_n) begin
    if (watch_handshakes) watch_stream <= 1'b1;
  end

  always @(posedge hclk) begin
    if (!hresetn) watch_bus <= 1'b1;
  end

  function automatic void check(string name, logic [1:0] value, bit watched);
    if (!watched) return;
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      unknown_of[name]++;
      last_unknown_of[name] = $realtime;
      if (unknown <= 5) $display("xcheck: %s is %b at %0t ps", name, value, $realtime);
    end
  endfunction

  function automatic void sample();
    check("s_axis_tready", {1'b0, s_axis_tready}, watch_handshakes);
    check("m_axis_tvalid", {1'b0, m_axis_tvalid}, watch_handshakes);
    check("m_axis_tlast", {1'b0, m_axis_tlast}, watch_stream);
    check("m_axis_tuser", m_axis_tuser, watch_stream);
    check("hreadyout", {1'b0, hreadyout}, watch_bus);
    check("hresp", {1'b0, hresp}, watch_bus);
    check("irq", {1'b0, irq}, watch_bus);
  endfunction

  // Every output is sampled half a cycle after each edge of either clock
  always @(negedge clk) sample();
  always @(negedge hclk) sample();

  // Resets at their minimum lengths. Both fall away from any edge, and hresetn rises shortly after an hclk edge.
  task automatic compute_reset_low();
    rst_n = 1'b0;
    do begin
      @(posedge clk or posedge hclk);
      #0.001;
    end while (clk_edges_in_compute_reset < COMPUTE_RESET_CLK_EDGES || hclk_edges_in_compute_reset < COMPUTE_RESET_HCLK_EDGES);
    #(clk_period_ns / 8);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_low();
    hresetn = 1'b0;
    do begin
      @(posedge hclk);
      #0.001;
    end while (hclk_edges_in_fabric_reset < FABRIC_RESET_HCLK_EDGES || clk_edges_in_fabric_reset < FABRIC_RESET_CLK_EDGES);
    #(hclk_period_ns / 8);
    hresetn = 1'b1;
  endtask

  // One AHB-Lite transfer, driven at falling edges
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                     output logic response);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'd2;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    while (hready !== 1'b1) @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
    hwdata = write ? data : 32'd0;
    @(posedge hclk);
    while (hready !== 1'b1) @(posedge hclk);
    read_data = hrdata;
    response = hresp;
  endtask

  // Beats that count at the output
  int output_beats;
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) output_beats <= output_beats + 1;
  end

  int cycles;
  always @(posedge clk) cycles <= cycles + 1;

  initial begin
    logic [31:0] read_data;
    logic response;
    int waited;

    // The design's own assertions wait until the resets have acted
    $assertoff;
    @(posedge hclk);
    @(posedge hclk);
    #(hclk_period_ns / 4);

    // Both resets together, from an unknown state
    fork
      compute_reset_low();
      fabric_reset_low();
    join
    $asserton;
    repeat (20) @(posedge hclk);

    // Register accesses: the ID, an error response, the interrupt enables and a commit of the reset coefficients
    bus(0, ADDR_ID, 0, read_data, response);
    $display("xcheck: ID reads %h, response %b", read_data, response);
    bus(1, ADDR_UNMAPPED, 32'h1, read_data, response);
    $display("xcheck: unmapped write, response %b", response);
    bus(1, ADDR_IRQ_ENABLE, 32'h7, read_data, response);
    bus(1, ADDR_CTRL, 32'h1, read_data, response);
    waited = 0;
    while (irq !== 1'b1 && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    $display("xcheck: irq %b after the commit, %0d hclk cycles", irq, waited);
    bus(1, ADDR_IRQ_STATUS, 32'h7, read_data, response);

    // One stripe of two rows
    for (int beat = 0; beat < STRIPE_BEATS; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {18'(beat * 1024), 18'(beat * 2048), 18'(beat * 4096)};
      s_axis_tuser = beat == 0;
      s_axis_tlast = beat == STRIPE_BEATS - 1;
      waited = 0;
      @(posedge clk);
      while (s_axis_tready !== 1'b1 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    waited = 0;
    while (output_beats < 12 * STRIPE_BEATS / 32 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    $display("xcheck: %0d output beats of the stripe", output_beats);

    // Each reset alone, with beats offered to the input
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    repeat (10) @(posedge clk);
    #(clk_period_ns / 4);
    compute_reset_low();
    repeat (40) @(posedge hclk);
    #(hclk_period_ns / 4);
    fabric_reset_low();
    repeat (40) @(posedge hclk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (20) @(posedge hclk);

    $display("xcheck: %0d clk cycles, %0d samples of the control outputs, %0d unknown", cycles, samples, unknown);
    if (!watch_handshakes || !watch_stream || !watch_bus || samples == 0) begin
      $error("xcheck: the outputs were never watched");
    end else if (unknown > 0) begin
      foreach (unknown_of[name]) begin
        $display("xcheck: %s unknown in %0d samples, the last at %0t ps", name, unknown_of[name], last_unknown_of[name]);
      end
      $error("xcheck: %0d samples of the control outputs were unknown after reset", unknown);
    end else begin
      $display("xcheck: no control output was unknown after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(hclk_period_ns * 20000);
    $fatal(1, "xcheck: run did not finish");
  end

endmodule
