// Behavioural model of the ASAP7 integrated clock gate for simulation only

module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Latch open while CLK is low
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  // The gated edge is made in the same evaluation as the free edge, so flops on both clocks sample old data.
  assign GCLK = CLK & enable_latched;

  // Edge count for the bench's gated clock checks
  int probe_index;

  initial probe_index = css_clock_probe_pkg::enroll($sformatf("%m"));

  always @(posedge GCLK) css_clock_probe_pkg::count_edge(probe_index);

endmodule
