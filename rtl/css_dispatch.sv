// Dispatcher. Each upsampled pixel gets its three chroma offsets in three stages (input register, partial
// products, sum and rounding) and waits in a short queue whose head register drives every engine's descriptor
// input. The head goes to the first engine, in round-robin order, whose entering context slot is free. The
// upsampler issues only against a free queue place, and a pixel is handed over only against a free result place
// in the packer, so engines never stall and the packer can always take every result.
module css_dispatch
  import css_product_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,
  parameter int RESULT_SLOTS = 32
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic [15:0]         inverse_red_v,
  input  logic [15:0]         inverse_green_u,
  input  logic [15:0]         inverse_green_v,
  input  logic [15:0]         inverse_blue_u,
  input  logic                coefficient_load,
  output logic                issue_allowed,
  input  logic                issue,
  input  logic                in_valid,
  input  logic [12:0]         in_chroma_blue,
  input  logic [12:0]         in_chroma_red,
  input  logic [23:0]         in_target,
  input  logic [ENGINES-1:0]  engine_ready,
  output logic [ENGINES-1:0]  engine_valid,
  output logic [23:0]         engine_target,
  output logic signed [17:0]  engine_offset_red,
  output logic signed [17:0]  engine_offset_green,
  output logic signed [17:0]  engine_offset_blue,
  input  logic                result_release,
  output logic                upset
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_BITS = $clog2(RESULT_SLOTS + 1);
  localparam int ENGINE_BITS = ENGINES > 1 ? $clog2(ENGINES) : 1;
  localparam int READY_PLACES = 2 ** ENGINE_BITS;

  typedef struct packed {
    logic [23:0]        target;
    logic signed [17:0] offset_blue;
    logic signed [17:0] offset_green;
    logic signed [17:0] offset_red;
  } descriptor_t;

  logic signed [15:0]       inverse_red_v_q;
  logic signed [15:0]       inverse_green_u_q;
  logic signed [15:0]       inverse_green_v_q;
  logic signed [15:0]       inverse_blue_u_q;
  logic [12:0]              difference_blue;
  logic [12:0]              difference_red;
  logic                     difference_valid;
  logic [23:0]              difference_target;
  logic                     product_valid;
  logic [23:0]              product_target;
  logic signed [22:0]       low_red_v;
  logic signed [22:0]       low_green_u;
  logic signed [22:0]       low_green_v;
  logic signed [22:0]       low_blue_u;
  logic signed [21:0]       high_red_v;
  logic signed [21:0]       high_green_u;
  logic signed [21:0]       high_green_v;
  logic signed [21:0]       high_blue_u;
  logic signed [29:0]       sum_red;
  logic signed [29:0]       sum_green;
  logic signed [29:0]       sum_blue;
  descriptor_t              offsets;
  descriptor_t              queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]    queue_count;
  logic [QUEUE_BITS-1:0]    queue_count_next;
  logic [QUEUE_BITS-1:0]    reserved;
  logic [QUEUE_BITS-1:0]    reserved_next;
  logic [SLOT_BITS-1:0]     result_credits;
  logic [SLOT_BITS-1:0]     result_credits_next;
  logic                     handoff;
  logic                     handoff_allowed;
  logic                     handoff_allowed_next;
  logic [QUEUE_BITS-1:0]    push_place;
  logic [ENGINE_BITS-1:0]   pointer;
  logic [ENGINE_BITS-1:0]   pointer_next;
  logic [ENGINE_BITS-1:0]   chosen;
  logic                     found;
  logic [READY_PLACES-1:0]  ready_view;
  logic                     valid_upset;
  logic                     control_upset;

  // Inverse coefficients, registered once in this region
  if (COEFFICIENT_RELOAD) begin : g_reload
    always_ff @(posedge clk) begin
      inverse_red_v_q <= inverse_red_v;
      inverse_green_u_q <= inverse_green_u;
      inverse_green_v_q <= inverse_green_v;
      inverse_blue_u_q <= inverse_blue_u;
    end
  end else begin : g_load
    always_ff @(posedge clk) begin
      if (coefficient_load) begin
        inverse_red_v_q <= inverse_red_v;
        inverse_green_u_q <= inverse_green_u;
        inverse_green_v_q <= inverse_green_v;
        inverse_blue_u_q <= inverse_blue_u;
      end
    end
  end

  // Chroma differences from 4096 eighth codes; the upsampled value is below 8192, so inverting bit 12 subtracts.
  // They are registered here, beside the multipliers, because each bit fans out to a whole partial product.
  css_tmr_reg #(
    .WIDTH (2)
  ) u_valid (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({difference_valid, in_valid}),
    .q      ({product_valid, difference_valid}),
    .upset  (valid_upset)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      difference_blue <= {~in_chroma_blue[12], in_chroma_blue[11:0]};
      difference_red <= {~in_chroma_red[12], in_chroma_red[11:0]};
      difference_target <= in_target;
    end
  end

  // Partial products
  // Each 16 by 13 bit product is split at bit 7 of the difference and summed in the next stage, because one full
  // multiply does not fit the ASAP7 cycle.
  always_ff @(posedge clk) begin
    if (difference_valid) begin
      product_target <= difference_target;
      low_red_v <= inverse_red_v_q * $signed({1'b0, difference_red[6:0]});
      low_green_u <= inverse_green_u_q * $signed({1'b0, difference_blue[6:0]});
      low_green_v <= inverse_green_v_q * $signed({1'b0, difference_red[6:0]});
      low_blue_u <= inverse_blue_u_q * $signed({1'b0, difference_blue[6:0]});
      high_red_v <= inverse_red_v_q * $signed(difference_red[12:7]);
      high_green_u <= inverse_green_u_q * $signed(difference_blue[12:7]);
      high_green_v <= inverse_green_v_q * $signed(difference_red[12:7]);
      high_blue_u <= inverse_blue_u_q * $signed(difference_blue[12:7]);
    end
  end

  // Offsets, rounded half up and lowered by half a code, so that the bisection's floor lands on the nearest code.
  // The rounding constant and the half code share one addend: 2048 - 16 * 4096.
  localparam logic signed [29:0] BIAS = 30'sd2048 - 30'sd65536;

  assign sum_red = (30'(high_red_v) <<< 7) + 30'(low_red_v) + BIAS;
  assign sum_green = (30'(high_green_u) <<< 7) + 30'(low_green_u) + (30'(high_green_v) <<< 7) + 30'(low_green_v)
                   + BIAS;
  assign sum_blue = (30'(high_blue_u) <<< 7) + 30'(low_blue_u) + BIAS;
  assign offsets.target = product_target;
  assign offsets.offset_red = 18'(sum_red >>> 12);
  assign offsets.offset_green = 18'(sum_green >>> 12);
  assign offsets.offset_blue = 18'(sum_blue >>> 12);

  // Round-robin choice among engines with a free entering slot
  // The ready flags are widened to a power of two, so that the choice never reads past their end.
  assign ready_view = READY_PLACES'(engine_ready);

  always_comb begin
    logic [ENGINE_BITS:0] candidate;
    found = 1'b0;
    chosen = pointer;
    for (int step = 0; step < ENGINES; step++) begin
      candidate = (ENGINE_BITS + 1)'(pointer) + (ENGINE_BITS + 1)'(step);
      if (candidate >= (ENGINE_BITS + 1)'(ENGINES)) begin
        candidate = candidate - (ENGINE_BITS + 1)'(ENGINES);
      end
      if (!found && ready_view[candidate[ENGINE_BITS-1:0]]) begin
        found = 1'b1;
        chosen = candidate[ENGINE_BITS-1:0];
      end
    end
  end

  assign handoff = handoff_allowed && found;

  for (genvar e = 0; e < ENGINES; e++) begin : g_valid
    assign engine_valid[e] = handoff && chosen == ENGINE_BITS'(e);
  end

  // Descriptor queue, head in place 0
  assign push_place = queue_count - QUEUE_BITS'(handoff);

  always_ff @(posedge clk) begin
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      if (product_valid && push_place == QUEUE_BITS'(place)) begin
        queue[place] <= offsets;
      end else if (handoff && place < QUEUE_DEPTH - 1) begin
        queue[place] <= queue[place+1];
      end
    end
  end

  assign engine_target = queue[0].target;
  assign engine_offset_red = queue[0].offset_red;
  assign engine_offset_green = queue[0].offset_green;
  assign engine_offset_blue = queue[0].offset_blue;

  // Queue places and result places
  // The counts select among precomputed neighbours, because handoff arrives late from the engines.
  assign issue_allowed = reserved < QUEUE_BITS'(QUEUE_DEPTH);

  always_comb begin
    queue_count_next = queue_count;
    if (product_valid && !handoff) begin
      queue_count_next = queue_count + 1'b1;
    end else if (!product_valid && handoff) begin
      queue_count_next = queue_count - 1'b1;
    end

    reserved_next = reserved;
    if (issue && !handoff) begin
      reserved_next = reserved + 1'b1;
    end else if (!issue && handoff) begin
      reserved_next = reserved - 1'b1;
    end

    result_credits_next = result_credits;
    if (handoff && result_release) begin
      result_credits_next = result_credits + SLOT_BITS'(3);
    end else if (handoff) begin
      result_credits_next = result_credits - 1'b1;
    end else if (result_release) begin
      result_credits_next = result_credits + SLOT_BITS'(4);
    end

    pointer_next = pointer;
    if (handoff) begin
      pointer_next = chosen == ENGINE_BITS'(ENGINES - 1) ? '0 : chosen + 1'b1;
    end
  end

  // A queued pixel and a free result place, kept as a flag so that only the engine choice follows the engines
  assign handoff_allowed_next = queue_count_next != '0 && result_credits_next != '0;

  css_tmr_reg #(
    .WIDTH       (2 * QUEUE_BITS + SLOT_BITS + ENGINE_BITS + 1),
    .RESET_VALUE ({(2 * QUEUE_BITS)'(0), SLOT_BITS'(RESULT_SLOTS), ENGINE_BITS'(0), 1'b0})
  ) u_control (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({queue_count_next, reserved_next, result_credits_next, pointer_next, handoff_allowed_next}),
    .q      ({queue_count, reserved, result_credits, pointer, handoff_allowed}),
    .upset  (control_upset)
  );

  // Registered in the unit, so that the flag leaves it from a flop
  if (CONFIG_TMR) begin : upset_flag
    always_ff @(posedge clk) begin
      upset <= valid_upset || control_upset;
    end
  end else begin : no_upset_flag
    assign upset = 1'b0;
  end

endmodule
