// Compute reset synchronizer. Both edges of rst_n pass through two stages, so every
// reset in the clk domain is synchronous. port_reset asserts one cycle ahead of core_reset
// and releases one cycle after it, so the stream handshake flops stop before the logic
// behind them is reset and start only after it is free. With CONFIG_TMR there are three
// synchronizers, each fed by rst_n alone, and their outputs are voted.
module css_reset_sync
  import css_product_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic core_reset,
  output logic upset
);

  logic reset_requested;
  logic [1:0] reset_state;
  logic [1:0] reset_next;

  // Input synchronizers
  if (CONFIG_TMR) begin : triple
    logic [2:0] released;

    for (genvar copy = 0; copy < 3; copy++) begin : chain
      css_sync u_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (rst_n),
        .q     (released[copy]),
        .upset ()
      );
    end

    assign reset_requested = ~((released[0] & released[1]) | (released[0] & released[2]) | (released[1] & released[2]));
  end else begin : single
    logic released;

    css_sync u_sync (
      .clk   (clk),
      .reset (1'b0),
      .d     (rst_n),
      .q     (released),
      .upset ()
    );

    assign reset_requested = ~released;
  end

  // Port reset leads, core reset follows
  assign reset_next[0] = reset_requested | reset_state[1];
  assign reset_next[1] = reset_requested & reset_state[0];

  css_tmr_reg #(
    .WIDTH (2)
  ) u_state (
    .clk    (clk),
    .reset  (1'b0),
    .enable (1'b1),
    .d      (reset_next),
    .q      (reset_state),
    .upset  (upset)
  );

  // Scan bypass
  // The bypass is a kept gate that test_mode alone opens. Written as a multiplexer, synthesis merged it with the
  // synchronized path into one gate that rst_n reached even with test_mode at 0.
  (* keep *) logic bypass;

  assign bypass = test_mode & ~rst_n;
  assign port_reset = bypass | (~test_mode & reset_state[0]);
  assign core_reset = bypass | (~test_mode & reset_state[1]);

endmodule
