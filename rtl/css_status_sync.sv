// Status transfer from the compute clock to the fabric clock. The compute side loads a
// snapshot of its counters into a held register while its request is low and the
// acknowledge is seen low, then raises the request. The fabric side copies the held
// register when it sees the request rise and acknowledges it. Transfers repeat without
// pause. After a compute reset the compute side waits a guard time before it loads
// the held register, so the fabric side has seen the old request fall. Each count has a
// pending flag that is set when the count rises and travels with the next snapshot, and
// the fabric side raises its interrupt events from those flags.
module css_status_sync
  import css_product_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] stripes,
  input  logic [15:0] framing_errors,
  input  logic        framing_errors_rise,
  input  logic [15:0] compute_upsets,
  input  logic        compute_upsets_rise,
  output logic        upset_compute,

  input  logic        hclk,
  input  logic        hreset,
  output logic [31:0] fabric_stripes,
  output logic [15:0] fabric_framing_errors,
  output logic [15:0] fabric_compute_upsets,
  output logic        updated,
  output logic        framing_rose,
  output logic        upsets_rose,
  output logic        upset_fabric
);

  // After a compute reset the held register stays unchanged for 31 clk cycles, longer than
  // the fabric side needs to see the request fall (7 hclk, which is 19 clk on ASAP7 and
  // 17 on IHP), so a copy that the fabric side starts from the old request is never torn.
  localparam int GUARD_BITS = 5;

  logic [GUARD_BITS-1:0] guard;
  logic [GUARD_BITS-1:0] guard_next;
  logic settled;
  logic request;
  logic request_next;
  logic acknowledge_seen;
  logic start;
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic [65:0] held;
  logic request_send;
  logic [4:0] compute_upset_flags;
  logic held_upset;

  logic request_seen;
  logic acknowledge;
  logic copy;
  logic [63:0] fabric_snapshot;
  logic [3:0] fabric_state_next;
  logic acknowledge_send;
  logic [2:0] fabric_upset_flags;

  // Compute: acknowledge. Not reset, so after a compute reset the compute side still
  // sees an acknowledge that the fabric side holds.
  css_sync #(
    .WIDTH  (1),
    .FILTER (CONFIG_TMR)
  ) u_compute_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (acknowledge_send),
    .q     (acknowledge_seen),
    .upset (compute_upset_flags[0])
  );

  // Compute guard
  assign settled = &guard;
  assign guard_next = settled ? guard : guard + 1'b1;

  css_tmr_reg #(
    .WIDTH (GUARD_BITS)
  ) u_guard (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .d      (guard_next),
    .q      (guard),
    .upset  (compute_upset_flags[1])
  );

  // Compute handshake
  assign start = ~request & ~acknowledge_seen & settled;
  assign request_next = start | (request & ~acknowledge_seen);

  css_tmr_reg #(
    .WIDTH (1)
  ) u_request (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .d      (request_next),
    .q      (request),
    .upset  (compute_upset_flags[2])
  );

  // Pending flags, set by a rise of their count and cleared when the held register takes them
  assign pending_next = {compute_upsets_rise, framing_errors_rise} | (pending & ~{2{start}});

  css_tmr_reg #(
    .WIDTH (2)
  ) u_pending (
    .clk    (clk),
    .reset  (reset),
    .enable (1'b1),
    .d      (pending_next),
    .q      (pending),
    .upset  (compute_upset_flags[4])
  );

  // Held snapshot, never reset
  css_tmr_reg #(
    .WIDTH (66)
  ) u_held (
    .clk    (clk),
    .reset  (1'b0),
    .enable (start),
    .d      ({pending, compute_upsets, framing_errors, stripes}),
    .q      (held),
    .upset  (held_upset)
  );

  // The held register is never reset, and its upsets count only while it is offered
  assign compute_upset_flags[3] = held_upset & request;

  // Registered here, so that the flag leaves the crossing from a flop
  if (CONFIG_TMR) begin : upset_flag
    always_ff @(posedge clk) begin
      upset_compute <= |compute_upset_flags;
    end
  end else begin : no_upset_flag
    assign upset_compute = 1'b0;
  end

  // Fabric: request, cleared by hreset
  css_sync #(
    .WIDTH  (1),
    .FILTER (CONFIG_TMR)
  ) u_fabric_sync (
    .clk   (hclk),
    .reset (hreset),
    .d     (request_send),
    .q     (request_seen),
    .upset (fabric_upset_flags[0])
  );

  // Fabric handshake and change flags
  assign copy = request_seen & ~acknowledge;

  assign fabric_state_next[0] = request_seen;
  assign fabric_state_next[1] = copy & held[65];
  assign fabric_state_next[2] = copy;
  assign fabric_state_next[3] = copy & held[64];

  // Bit 1 held the first copy's mark in release 1.3, and the upset event takes its place, so that the other bits
  // keep their names in the released layout
  css_tmr_reg #(
    .WIDTH (4)
  ) u_fabric_state (
    .clk    (hclk),
    .reset  (hreset),
    .enable (1'b1),
    .d      (fabric_state_next),
    .q      ({framing_rose, updated, upsets_rose, acknowledge}),
    .upset  (fabric_upset_flags[1])
  );

  // Fabric copy
  css_tmr_reg #(
    .WIDTH (64)
  ) u_fabric_snapshot (
    .clk    (hclk),
    .reset  (hreset),
    .enable (copy),
    .d      (held[63:0]),
    .q      (fabric_snapshot),
    .upset  (fabric_upset_flags[2])
  );

  assign fabric_stripes = fabric_snapshot[31:0];
  assign fabric_framing_errors = fabric_snapshot[47:32];
  assign fabric_compute_upsets = fabric_snapshot[63:48];
  assign upset_fabric = |fabric_upset_flags;

  // Handshake sources, as in the coefficient transfer
  if (CONFIG_TMR) begin : launch
    logic request_launch;
    logic acknowledge_launch;

    always_ff @(posedge clk) begin
      if (reset) begin
        request_launch <= 1'b0;
      end else begin
        request_launch <= request;
      end
    end

    always_ff @(posedge hclk) begin
      if (hreset) begin
        acknowledge_launch <= 1'b0;
      end else begin
        acknowledge_launch <= acknowledge;
      end
    end

    assign request_send = request_launch;
    assign acknowledge_send = acknowledge_launch;
  end else begin : direct
    assign request_send = request;
    assign acknowledge_send = acknowledge;
  end

endmodule
