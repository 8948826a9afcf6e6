// Behavioural model of the IHP SG13G2 integrated clock gate for simulation only

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Latch open while CLK is low
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  // The gated edge is made in the same evaluation as the free edge, so flops on both clocks sample old data.
  assign GCLK = CLK & enable_latched;

  // Edge count for the bench's gated clock checks
  int probe_index;

  initial probe_index = css_clock_probe_pkg::enroll($sformatf("%m"));

  always @(posedge GCLK) css_clock_probe_pkg::count_edge(probe_index);

endmodule
