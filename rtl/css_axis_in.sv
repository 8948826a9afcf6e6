// Stream input. A two-entry skid takes the beats with s_axis_tready from a flop, and a framing controller hands
// the front end whole row pairs: it discards beats outside a stripe, completes a short row pair with zero pixels
// and closes every stripe with an end event, on its last pixel or alone. Pixels leave only against free target
// buffer entries and chroma row slots, and a stripe starts only with a loaded coefficient set, which is replaced
// only after every pixel in flight has retired.
module css_axis_in
  import css_product_pkg::*;
#(
  parameter int TARGET_ENTRIES = 71,
  parameter int PAIR_SLOTS = 3,
  parameter int SETTLE_CYCLES = 6
) (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        core_reset,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [53:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        load_wanted,
  input  logic        shadow_valid,
  output logic        load_grant,
  input  logic        target_release,
  input  logic        pair_release,
  input  logic        pixel_retired,
  output logic        front_valid,
  output logic        front_pixel,
  output logic        front_first,
  output logic        front_end,
  output logic [53:0] front_rgb,
  output logic [15:0] framing_errors,
  output logic        framing_errors_rise,
  output logic        upset
);

  localparam int CREDIT_BITS = $clog2(TARGET_ENTRIES + 1);

  typedef struct packed {
    logic [1:0]             skid_count;
    logic                   skid_write;
    logic                   skid_read;
    logic                   stripe_open;
    logic                   padding;
    logic                   odd_row;
    logic [4:0]             column;
    logic                   discarding;
    logic                   after_reset;
    logic [2:0]             settle;
    logic [CREDIT_BITS-1:0] target_credits;
    logic [1:0]             pairs_open;
    logic [7:0]             in_flight;
    logic [15:0]            errors;
  } control_t;

  localparam control_t CONTROL_RESET = '{
    after_reset: 1'b1,
    target_credits: CREDIT_BITS'(TARGET_ENTRIES),
    default: '0
  };

  control_t               state;
  control_t               next;
  logic                   ready_q;
  logic                   ready_next;
  logic [53:0]            skid_entry [2];
  logic [1:0]             skid_marker [2];
  logic [1:0]             skid_live;
  logic [1:0]             marker_upset;
  logic                   control_upset;
  logic                   ready_upset;
  logic                   front_upset;
  logic                   grant_upset;
  logic                   tag_upset;
  logic                   push;
  logic                   pop;
  logic                   head_valid;
  logic [55:0]            head;
  logic                   front_valid_next;
  logic                   head_last;
  logic                   head_user;
  logic                   pair_start;
  logic                   pair_end;
  logic                   target_free;
  logic                   pair_free;
  logic                   start_allowed;
  logic                   emit_pixel;
  logic                   emit_zero;
  logic                   emit_first;
  logic                   emit_end;
  logic                   count_error;
  logic                   grant;
  logic                   grant_q;
  logic                   tlast_waiting;
  logic                   closing;
  logic                   hold_input;
  logic [CREDIT_BITS-1:0] target_credits_less;
  logic [CREDIT_BITS-1:0] target_credits_more;
  logic [1:0]             pairs_open_less;
  logic [1:0]             pairs_open_more;
  logic [7:0]             in_flight_less;
  logic [7:0]             in_flight_more;
  logic [15:0]            errors_more;

  // Input skid
  assign s_axis_tready = ready_q;
  assign push = s_axis_tvalid && ready_q;
  assign head_valid = state.skid_count != 2'd0;
  assign head = {skid_marker[state.skid_read], skid_entry[state.skid_read]};
  assign head_last = head[55];
  assign head_user = head[54];

  // The free entry takes the bus in every ready cycle, so s_axis_tvalid only moves the pointers
  always_ff @(posedge clk) begin
    if (ready_q) begin
      skid_entry[state.skid_write] <= s_axis_tdata;
    end
  end

  // Stripe markers of each entry, triplicated where the product asks for it. An entry that holds no beat may hold
  // unknown copies since reset, so its disagreement is corrected but not counted.
  assign skid_live[0] = state.skid_count == 2'd2 || (state.skid_count == 2'd1 && !state.skid_read);
  assign skid_live[1] = state.skid_count == 2'd2 || (state.skid_count == 2'd1 && state.skid_read);

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic upset_copy;

    css_tmr_reg #(
      .WIDTH (2)
    ) u_marker (
      .clk    (clk),
      .reset  (1'b0),
      .enable (ready_q && state.skid_write == 1'(i)),
      .d      ({s_axis_tlast, s_axis_tuser}),
      .q      (skid_marker[i]),
      .upset  (upset_copy)
    );

    assign marker_upset[i] = upset_copy && skid_live[i];
  end

  // Neighbouring counts
  assign target_credits_less = state.target_credits - 1'b1;
  assign target_credits_more = state.target_credits + 1'b1;
  assign pairs_open_less = state.pairs_open - 2'd1;
  assign pairs_open_more = state.pairs_open + 2'd1;
  assign in_flight_less = state.in_flight - 8'd1;
  assign in_flight_more = state.in_flight + 8'd1;
  assign errors_more = state.errors == 16'hFFFF ? state.errors : state.errors + 16'd1;

  // Framing decision
  assign pair_start = !state.odd_row && state.column == 5'd0;
  assign pair_end = state.odd_row && state.column == 5'd31;
  assign target_free = state.target_credits != '0;
  assign pair_free = 32'(state.pairs_open) < PAIR_SLOTS;
  assign start_allowed = !load_wanted && shadow_valid && state.settle == 3'd0;

  always_comb begin
    pop = 1'b0;
    emit_pixel = 1'b0;
    emit_zero = 1'b0;
    emit_first = 1'b0;
    emit_end = 1'b0;
    count_error = 1'b0;
    next = state;

    if (state.padding) begin
      if (target_free) begin
        emit_pixel = 1'b1;
        emit_zero = 1'b1;
        if (pair_end) begin
          emit_end = 1'b1;
          next.padding = 1'b0;
          next.stripe_open = 1'b0;
        end
      end
    end else if (head_valid && !state.stripe_open) begin
      if (head_user) begin
        if (start_allowed && target_free && pair_free) begin
          pop = 1'b1;
          emit_pixel = 1'b1;
          emit_first = 1'b1;
          next.stripe_open = 1'b1;
          next.discarding = 1'b0;
          next.after_reset = 1'b0;
          if (head_last) begin
            count_error = 1'b1;
            next.padding = 1'b1;
          end
        end
      end else begin
        pop = 1'b1;
        next.discarding = 1'b1;
        count_error = !state.discarding && !state.after_reset;
      end
    end else if (head_valid && head_user) begin
      // A new stripe closes the open one before its first beat is taken
      count_error = 1'b1;
      if (pair_start) begin
        emit_end = 1'b1;
        next.stripe_open = 1'b0;
      end else begin
        next.padding = 1'b1;
      end
    end else if (head_valid) begin
      if (target_free && (pair_free || !pair_start)) begin
        pop = 1'b1;
        emit_pixel = 1'b1;
        if (head_last && pair_end) begin
          emit_end = 1'b1;
          next.stripe_open = 1'b0;
        end else if (head_last) begin
          count_error = 1'b1;
          next.padding = 1'b1;
        end
      end
    end

    // Position in the row pair
    if (emit_pixel) begin
      next.column = state.column + 5'd1;
      if (state.column == 5'd31) begin
        next.odd_row = !state.odd_row;
      end
    end

    // Skid pointers
    next.skid_count = state.skid_count + 2'(push) - 2'(pop);
    next.skid_write = state.skid_write ^ push;
    next.skid_read = state.skid_read ^ pop;

    // Credits and pixels in flight
    // Each count selects among its precomputed neighbours, which keeps the adders out of the decision path.
    if (emit_pixel && !target_release) begin
      next.target_credits = target_credits_less;
    end else if (!emit_pixel && target_release) begin
      next.target_credits = target_credits_more;
    end
    if (emit_pixel && pair_start && !pair_release) begin
      next.pairs_open = pairs_open_more;
    end else if (!(emit_pixel && pair_start) && pair_release) begin
      next.pairs_open = pairs_open_less;
    end
    if (emit_pixel && !pixel_retired) begin
      next.in_flight = in_flight_more;
    end else if (!emit_pixel && pixel_retired) begin
      next.in_flight = in_flight_less;
    end

    // Framing error count, saturating
    if (count_error) begin
      next.errors = errors_more;
    end

    // Coefficient load
    // A new set reaches every region's coefficient register a few cycles after the grant, so stripe starts and
    // further grants wait SETTLE_CYCLES.
    grant = load_wanted && !state.stripe_open && state.in_flight == 8'd0 && state.settle == 3'd0;
    if (grant) begin
      next.settle = 3'(SETTLE_CYCLES);
    end else if (state.settle != 3'd0) begin
      next.settle = state.settle - 3'd1;
    end
  end

  css_tmr_reg #(
    .WIDTH       ($bits(control_t)),
    .RESET_VALUE (CONTROL_RESET)
  ) u_control (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      (next),
    .q      (state),
    .upset  (control_upset)
  );

  // Ready from a flop, low through both resets and while the skid is full. While a stripe start has to wait for a
  // coefficient set, it is also low from the beat with tlast on, so the next stripe's first beat stays outside.
  assign tlast_waiting = (head_valid && head_last) || (state.skid_count == 2'd2 && skid_marker[!state.skid_read][1]);
  assign closing = (push && s_axis_tlast) || tlast_waiting || next.padding || !next.stripe_open;
  assign hold_input = (load_wanted || !shadow_valid) && closing;

  assign ready_next = next.skid_count != 2'd2 && !hold_input;

  css_tmr_reg #(
    .WIDTH (1)
  ) u_ready (
    .clk    (clk),
    .reset  (port_reset),
    .enable (1'b1),
    .d      (ready_next),
    .q      (ready_q),
    .upset  (ready_upset)
  );

  // Front end input
  assign front_valid_next = emit_pixel || emit_end;

  css_tmr_reg #(
    .WIDTH (1)
  ) u_front_valid (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      (front_valid_next),
    .q      (front_valid),
    .upset  (front_upset)
  );

  // A lone grant would load the shadow set in mid-stripe
  css_tmr_reg #(
    .WIDTH (1)
  ) u_grant (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      (grant),
    .q      (grant_q),
    .upset  (grant_upset)
  );

  css_tmr_reg #(
    .WIDTH (3)
  ) u_front_tag (
    .clk    (clk),
    .reset  (1'b0),
    .enable (1'b1),
    .d      ({emit_end, emit_first, emit_pixel}),
    .q      ({front_end, front_first, front_pixel}),
    .upset  (tag_upset)
  );

  always_ff @(posedge clk) begin
    if (emit_zero) begin
      front_rgb <= '0;
    end else begin
      front_rgb <= head[53:0];
    end
  end

  // Registered in the unit, so that the flag leaves it from a flop
  if (CONFIG_TMR) begin : upset_flag
    always_ff @(posedge clk) begin
      upset <= control_upset || ready_upset || front_upset || grant_upset || tag_upset || |marker_upset;
    end
  end else begin : no_upset_flag
    assign upset = 1'b0;
  end

  assign load_grant = grant_q;
  assign framing_errors = state.errors;
  assign framing_errors_rise = count_error && state.errors != 16'hFFFF;

  // Credits never exceed what was handed out
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(target_release && state.target_credits == CREDIT_BITS'(TARGET_ENTRIES)));
      assert (!(pixel_retired && state.in_flight == 8'd0));
    end
  end

endmodule
