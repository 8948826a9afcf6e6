// Two-stage synchronizer with an optional upset filter. With FILTER set, q changes only
// after the synchronized value has been equal for four consecutive samples, so a single
// upset in either stage never reaches q. The filter state is a css_tmr_reg.
module css_sync #(
  parameter int WIDTH = 1,
  parameter bit FILTER = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic             upset
);

  // Kept so that synthesis never shares a stage between two synchronizers of one signal
  (* keep *) logic [WIDTH-1:0] first_stage;
  (* keep *) logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  if (FILTER) begin : filter
    logic [WIDTH-1:0] sample_1;
    logic [WIDTH-1:0] sample_2;
    logic [WIDTH-1:0] sample_3;
    logic [WIDTH-1:0] level;
    logic [WIDTH-1:0] steady;
    logic [WIDTH-1:0] level_next;

    assign steady = ~(second_stage ^ sample_1) & ~(sample_1 ^ sample_2) & ~(sample_2 ^ sample_3);
    assign level_next = (steady & second_stage) | (~steady & level);

    css_tmr_reg #(
      .WIDTH (4 * WIDTH)
    ) u_state (
      .clk    (clk),
      .reset  (reset),
      .enable (1'b1),
      .d      ({sample_2, sample_1, second_stage, level_next}),
      .q      ({sample_3, sample_2, sample_1, level}),
      .upset  (upset)
    );

    assign q = level;
  end else begin : direct
    assign q = second_stage;
    assign upset = 1'b0;
  end

endmodule
