// Luma bisection engine. Each pixel's 10-bit luma code is found in ten steps, most significant bit first: a step
// adds the pixel's chroma offsets to the candidate code, evaluates the PQ EOTF of each component from the table,
// weights and sums the three luminances and keeps the candidate bit when the sum does not exceed the target.
// The candidate codes circulate in a ring of STEP_CYCLES registers, so every pixel leaves exactly 10*STEP_CYCLES
// cycles after it entered, and a new pixel takes the place of the one that retires. A pixel's target and offsets
// are written once, as it leaves the entry position, into one of STEP_CYCLES slots and stay there, and a counter that
// steps with the ring gives the slot of every ring position.
module css_engine
  import css_product_pkg::*;
  import css_tables_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic [15:0]        weight_red,
  input  logic [15:0]        weight_green,
  input  logic [15:0]        weight_blue,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [23:0]        in_target,
  input  logic signed [17:0] in_offset_red,
  input  logic signed [17:0] in_offset_green,
  input  logic signed [17:0] in_offset_blue,
  output logic               out_valid,
  output logic [9:0]         out_code,
  output logic               busy,
  output logic               upset
);

  // Ring positions
  // Position 0 registers the entering pixel. The step logic then registers the clipped signal at 1, the table's
  // base and slope at 2, the luminance at 3, the weighted luminance at 4 and the resolved code at 5, so STEP_CYCLES
  // must be at least 6; further positions hold only the code. A ring of seven or more positions spends one of
  // them on the weight multiply, whose thirds are registered at 4 and summed at 5, and resolves the code at 6.
  localparam int LAST = STEP_CYCLES - 1;
  localparam int STAGE_INDEX = 1;
  localparam bit SPLIT_WEIGHTS = STEP_CYCLES >= 7;
  localparam int STAGE_COMPARE = SPLIT_WEIGHTS ? 6 : 5;

  // Slots
  // The pixel at position p sits in slot (slot - p) mod STEP_CYCLES, since the counter and the ring both step once
  // per edge, so an entering pixel takes the slot of the one that retires. Its slot is written from the entry
  // registers at the next edge, because accept arrives too late to enable the whole store. The target register
  // loads one edge ahead of the compare, from the slot of the pixel that moves into its position.
  localparam int SLOT_BITS = $clog2(STEP_CYCLES);
  localparam int TARGET_LAG = STAGE_COMPARE - 1;

  localparam int LUMINANCE_BITS = (EOTF_BASE_BITS > EOTF_DELTA_BITS ? EOTF_BASE_BITS : EOTF_DELTA_BITS) + 1;
  localparam int INTERPOLATED_BITS = LUMINANCE_BITS + 8;
  localparam int WEIGHTED_BITS = LUMINANCE_BITS + 16;
  localparam int SUM_BITS = WEIGHTED_BITS + 2;

  typedef struct packed {
    logic [23:0]      target;
    logic [2:0][17:0] offset;
  } pixel_t;

  logic                            loop_clk;
  logic                            loop_enable;
  logic                            disagreement;
  logic [2:0][15:0]                weight;
  logic                            retire;
  logic                            accept;
  logic                            entry_valid;
  logic [3:0]                      entry_step;
  logic [9:0]                      entry_code;
  logic [2:0][17:0]                entry_offset;
  logic [23:0]                     entry_target_q;
  logic                            slot_write;
  logic [LAST:0]                   valid_d;
  logic [LAST:0]                   valid_q;
  logic [LAST:0]                   valid_upset;
  logic [3:0]                      step_d [STEP_CYCLES];
  logic [3:0]                      step_q [STEP_CYCLES];
  logic [LAST:0]                   step_upset;
  logic [9:0]                      code_d [STEP_CYCLES];
  logic [9:0]                      code_q [STEP_CYCLES];
  logic [SLOT_BITS-1:0]            slot;
  logic [SLOT_BITS-1:0]            slot_next;
  logic [SLOT_BITS-1:0]            target_slot;
  logic                            slot_upset;
  pixel_t                          slot_store [STEP_CYCLES];
  logic [2:0][17:0]                offset_q;
  logic [23:0]                     target_q;
  logic [2:0][6:0]                 index_d;
  logic [2:0][7:0]                 fraction_d;
  logic [2:0][6:0]                 index_q;
  logic [2:0][7:0]                 fraction_q;
  logic [2:0][EOTF_DELTA_BITS-1:0] delta_d;
  logic [2:0][EOTF_DELTA_BITS-1:0] delta_q;
  logic [2:0][EOTF_BASE_BITS-1:0]  base_d;
  logic [2:0][EOTF_BASE_BITS-1:0]  base_q;
  logic [2:0][7:0]                 table_fraction_q;
  logic [2:0][LUMINANCE_BITS-1:0]  luminance_d;
  logic [2:0][LUMINANCE_BITS-1:0]  luminance_q;
  logic [2:0][WEIGHTED_BITS-1:0]   weighted_d;
  logic [2:0][WEIGHTED_BITS-1:0]   weighted_q;
  logic [SUM_BITS-1:0]             sum;
  logic                            keep;
  logic [9:0]                      step_bit;
  logic [9:0]                      compared;
  logic [9:0]                      resolved;

  // Clock gate
  // Reset and a disagreement between copies also open the gate, so that both are acted on while the ring is idle.
  // The gate samples its enable well ahead of the gated registers' edge, so it opens on the disagreement itself
  // as well as on the registered flag: an upset in an idle engine is then corrected at the first edge that the
  // gate passes.
  assign loop_enable = busy || in_valid || reset || upset || disagreement;

  css_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (loop_enable),
    .test_enable(test_mode),
    .gated_clk  (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    weight <= {weight_blue, weight_green, weight_red};
  end

  // Ring entry
  assign retire = valid_q[LAST] && step_q[LAST] == 4'd9;
  assign in_ready = !valid_q[LAST] || retire;
  assign accept = in_valid && in_ready;

  always_comb begin
    if (accept) begin
      entry_valid = 1'b1;
      entry_step = 4'd0;
      entry_code = 10'h200;
      entry_offset = {in_offset_blue, in_offset_green, in_offset_red};
    end else begin
      entry_valid = valid_q[LAST] && !retire;
      entry_step = step_q[LAST] + 4'd1;
      entry_code = code_q[LAST];
      entry_offset = slot_store[slot_next].offset;
    end
  end

  // Slot counter and slot store
  assign slot_next = slot >= SLOT_BITS'(LAST) ? '0 : slot + 1'b1;
  assign target_slot = SLOT_BITS'((int'(slot_next) + STEP_CYCLES - TARGET_LAG) % STEP_CYCLES);

  css_tmr_reg #(
    .WIDTH(SLOT_BITS)
  ) u_slot (
    .clk   (loop_clk),
    .reset (reset),
    .enable(1'b1),
    .d     (slot_next),
    .q     (slot),
    .upset (slot_upset)
  );

  // Entry registers
  always_ff @(posedge loop_clk) begin
    offset_q <= entry_offset;
  end

  always_ff @(posedge loop_clk) begin
    if (accept) begin
      entry_target_q <= in_target;
    end
  end

  // A pixel at position 0 with step 0 entered at the last edge
  assign slot_write = valid_q[0] && step_q[0] == 4'd0;

  for (genvar i = 0; i < STEP_CYCLES; i++) begin : g_slot
    always_ff @(posedge loop_clk) begin
      if (slot_write && slot == SLOT_BITS'(i)) begin
        slot_store[i] <= {entry_target_q, offset_q};
      end
    end
  end

  // Compare target
  // It loads from the slot store a cycle ahead of its use, as the entry offsets do, so that no slot multiplexer lies
  // in the compare or the index path.
  always_ff @(posedge loop_clk) begin
    target_q <= slot_store[target_slot].target;
  end

  // Code ring
  assign valid_d[0] = entry_valid;
  assign step_d[0] = entry_step;
  assign code_d[0] = entry_code;

  for (genvar s = 1; s < STEP_CYCLES; s++) begin : g_follow
    assign valid_d[s] = valid_q[s-1];
    assign step_d[s] = step_q[s-1];

    if (s == STAGE_COMPARE) begin : g_resolved
      assign code_d[s] = resolved;
    end else begin : g_passed
      assign code_d[s] = code_q[s-1];
    end
  end

  for (genvar s = 0; s < STEP_CYCLES; s++) begin : g_ring
    css_tmr_reg #(
      .WIDTH(1)
    ) u_valid (
      .clk   (loop_clk),
      .reset (reset),
      .enable(1'b1),
      .d     (valid_d[s]),
      .q     (valid_q[s]),
      .upset (valid_upset[s])
    );

    css_tmr_reg #(
      .WIDTH(4)
    ) u_step (
      .clk   (loop_clk),
      .reset (reset),
      .enable(1'b1),
      .d     (step_d[s]),
      .q     (step_q[s]),
      .upset (step_upset[s])
    );

    always_ff @(posedge loop_clk) begin
      code_q[s] <= code_d[s];
    end
  end

  assign busy = |valid_q;

  // Registered in the unit, so that the flag leaves it from a flop
  // The flag runs on the gated clock, so that it is raised at the edge that corrects the copies and once only.
  if (CONFIG_TMR) begin : upset_flag
    assign disagreement = |valid_upset || |step_upset || slot_upset;

    always_ff @(posedge loop_clk) begin
      upset <= disagreement;
    end
  end else begin : no_upset_flag
    assign disagreement = 1'b0;
    assign upset = 1'b0;
  end

  // Candidate plus offsets, clipped
  for (genvar c = 0; c < 3; c++) begin : g_index
    logic signed [18:0] candidate;
    logic signed [18:0] offset;
    logic signed [18:0] shifted;
    logic [14:0]        clipped;

    assign candidate = {4'd0, code_q[STAGE_INDEX-1], 5'd0};
    assign offset = 19'($signed(offset_q[c]));
    assign shifted = candidate + offset;

    always_comb begin
      if (shifted < 0) begin
        clipped = 15'd0;
      end else if (shifted > 19'sd32736) begin
        clipped = 15'd32736;
      end else begin
        clipped = shifted[14:0];
      end
    end

    assign index_d[c] = clipped[14:8];
    assign fraction_d[c] = clipped[7:0];
  end

  always_ff @(posedge loop_clk) begin
    index_q <= index_d;
    fraction_q <= fraction_d;
  end

  // Table lookup
  // Base and slope are both looked up here, so that the next stage holds only the multiply and its sum.
  for (genvar c = 0; c < 3; c++) begin : g_table
    assign delta_d[c] = eotf_delta(index_q[c]);
    assign base_d[c] = eotf_base(index_q[c]);
  end

  always_ff @(posedge loop_clk) begin
    delta_q <= delta_d;
    base_q <= base_d;
    table_fraction_q <= fraction_q;
  end

  // Interpolation
  // The base enters the product's sum scaled by 256, so the rounding needs no adder of its own.
  for (genvar c = 0; c < 3; c++) begin : g_luminance
    logic [INTERPOLATED_BITS-1:0] interpolated;

    assign interpolated = {base_q[c], 8'd0} + delta_q[c] * table_fraction_q[c] + INTERPOLATED_BITS'(128);
    assign luminance_d[c] = interpolated[INTERPOLATED_BITS-1:8];
  end

  always_ff @(posedge loop_clk) begin
    luminance_q <= luminance_d;
  end

  // Weighted luminance
  if (SPLIT_WEIGHTS) begin : g_split
    logic [2:0][LUMINANCE_BITS+4:0] low_d;
    logic [2:0][LUMINANCE_BITS+4:0] middle_d;
    logic [2:0][LUMINANCE_BITS+5:0] high_d;
    logic [2:0][LUMINANCE_BITS+4:0] low_q;
    logic [2:0][LUMINANCE_BITS+4:0] middle_q;
    logic [2:0][LUMINANCE_BITS+5:0] high_q;

    // Thirds split at bits 5 and 10 of the weight, so that each product adds only three or four rows
    for (genvar c = 0; c < 3; c++) begin : g_third
      assign low_d[c] = weight[c][4:0] * luminance_q[c];
      assign middle_d[c] = weight[c][9:5] * luminance_q[c];
      assign high_d[c] = weight[c][15:10] * luminance_q[c];
    end

    always_ff @(posedge loop_clk) begin
      low_q <= low_d;
      middle_q <= middle_d;
      high_q <= high_d;
    end

    for (genvar c = 0; c < 3; c++) begin : g_weighted
      assign weighted_d[c] = (WEIGHTED_BITS'(high_q[c]) << 10) + (WEIGHTED_BITS'(middle_q[c]) << 5)
                           + WEIGHTED_BITS'(low_q[c]);
    end
  end else begin : g_whole
    for (genvar c = 0; c < 3; c++) begin : g_weighted
      assign weighted_d[c] = weight[c] * luminance_q[c];
    end
  end

  always_ff @(posedge loop_clk) begin
    weighted_q <= weighted_d;
  end

  // Compare, resolve the candidate bit and set the next one
  assign compared = code_q[STAGE_COMPARE-1];
  assign sum = SUM_BITS'(weighted_q[0]) + SUM_BITS'(weighted_q[1]) + SUM_BITS'(weighted_q[2]);
  assign keep = sum <= SUM_BITS'({target_q, 16'd0});
  assign step_bit = 10'h200 >> step_q[STAGE_COMPARE-1];

  always_comb begin
    if (keep) begin
      resolved = compared | (step_bit >> 1);
    end else begin
      resolved = (compared & ~step_bit) | (step_bit >> 1);
    end
  end

  // Result
  assign out_valid = retire;
  assign out_code = retire ? code_q[LAST] : 10'd0;

endmodule
