// Output packer. Engine results arrive in dispatch order, at most one per cycle, and fill a ring of luma codes.
// A sequencer emits each row pair as eight luma beats of the even row, eight of the odd row and eight chroma beats
// read from the pair's slot in the upsampler, and frees the slot after the last of them. Beats leave through a
// two-entry skid whose first entry drives the output ports, with m_axis_tvalid from a flop.
module css_packer
  import css_product_pkg::*;
#(
  parameter int RESULT_SLOTS = 32
) (
  input  logic                   clk,
  input  logic                   port_reset,
  input  logic                   core_reset,
  input  logic [ENGINES-1:0]     result_valid,
  input  logic [ENGINES*10-1:0]  result_code,
  output logic [1:0]             row_slot,
  output logic [2:0]             row_beat,
  input  logic [39:0]            row_data,
  input  logic                   row_first,
  input  logic                   row_last,
  output logic                   result_release,
  output logic                   pair_release,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [39:0]            m_axis_tdata,
  output logic [1:0]             m_axis_tuser,
  output logic                   m_axis_tlast,
  output logic [31:0]            stripes,
  output logic                   upset
);

  localparam int WRITE_BITS = $clog2(RESULT_SLOTS);
  localparam int READ_BITS = WRITE_BITS - 2;
  localparam int COUNT_BITS = WRITE_BITS + 1;

  typedef enum logic [1:0] {
    EVEN_ROW,
    ODD_ROW,
    CHROMA
  } phase_t;

  typedef struct packed {
    logic [WRITE_BITS-1:0] write_pointer;
    logic [READ_BITS-1:0]  read_pointer;
    logic [COUNT_BITS-1:0] codes;
    phase_t                phase;
    logic [2:0]            beat;
    logic [1:0]            slot;
    logic [31:0]           stripes;
  } control_t;

  control_t             state;
  control_t             next;
  logic                 merged_valid;
  logic [9:0]           merged_code;
  logic                 code_valid;
  logic [9:0]           code;
  logic [9:0]           luma [RESULT_SLOTS];
  logic [39:0]          luma_beat;
  logic                 room;
  logic                 push;
  logic [42:0]          beat_value;
  logic                 main_valid;
  logic [39:0]          main_data;
  logic [2:0]           main_marker;
  logic                 skid_valid;
  logic [39:0]          skid_data;
  logic [2:0]           skid_marker;
  logic                 pop;
  logic                 main_load;
  logic                 stripe_sent;
  logic                 code_upset;
  logic                 control_upset;
  logic                 sent_upset;
  logic                 main_upset;
  logic                 skid_upset;
  logic                 main_marker_upset;
  logic                 skid_marker_upset;
  logic [COUNT_BITS-1:0] codes_more;
  logic [15:0]          stripes_low_more;
  logic [15:0]          stripes_high_more;
  logic [COUNT_BITS-1:0] codes_less_three;
  logic [COUNT_BITS-1:0] codes_less_four;

  // Results from the engines, registered at this end
  always_comb begin
    merged_valid = 1'b0;
    merged_code = 10'd0;
    for (int e = 0; e < ENGINES; e++) begin
      merged_valid = merged_valid | result_valid[e];
      merged_code = merged_code | result_code[10*e +: 10];
    end
  end

  css_tmr_reg #(
    .WIDTH (1)
  ) u_code_valid (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      (merged_valid),
    .q      (code_valid),
    .upset  (code_upset)
  );

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      code <= merged_code;
    end
  end

  // Luma ring
  always_ff @(posedge clk) begin
    if (code_valid) begin
      luma[state.write_pointer] <= code;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_lane
    assign luma_beat[10*s +: 10] = luma[{state.read_pointer, 2'(s)}];
  end

  // Beat sequencer
  assign codes_more = state.codes + 1'b1;
  assign stripes_low_more = state.stripes[15:0] + 16'd1;
  assign stripes_high_more = state.stripes[31:16] + 16'd1;
  assign codes_less_three = state.codes - COUNT_BITS'(3);
  assign codes_less_four = state.codes - COUNT_BITS'(4);
  assign row_slot = state.slot;
  assign row_beat = state.beat;
  assign room = !skid_valid;

  always_comb begin
    next = state;
    push = 1'b0;
    result_release = 1'b0;
    pair_release = 1'b0;
    beat_value = {1'b0, 2'b00, luma_beat};

    if (state.phase == CHROMA) begin
      beat_value = {row_last && state.beat == 3'd7, 2'b10, row_data};
      if (room) begin
        push = 1'b1;
        next.beat = state.beat + 3'd1;
        if (state.beat == 3'd7) begin
          next.phase = EVEN_ROW;
          next.slot = state.slot == 2'd2 ? 2'd0 : state.slot + 2'd1;
          pair_release = 1'b1;
        end
      end
    end else begin
      beat_value[40] = state.phase == EVEN_ROW && state.beat == 3'd0 && row_first;
      if (room && state.codes >= COUNT_BITS'(4)) begin
        push = 1'b1;
        result_release = 1'b1;
        next.read_pointer = state.read_pointer + 1'b1;
        next.beat = state.beat + 3'd1;
        if (state.beat == 3'd7) begin
          next.phase = state.phase == EVEN_ROW ? ODD_ROW : CHROMA;
        end
      end
    end

    if (code_valid) begin
      next.write_pointer = state.write_pointer + 1'b1;
    end
    if (code_valid && result_release) begin
      next.codes = codes_less_three;
    end else if (code_valid) begin
      next.codes = codes_more;
    end else if (result_release) begin
      next.codes = codes_less_four;
    end

    // The halves count apart, so no carry runs the whole width
    if (stripe_sent) begin
      next.stripes[15:0] = stripes_low_more;
      if (state.stripes[15:0] == 16'hFFFF) begin
        next.stripes[31:16] = stripes_high_more;
      end
    end
  end

  css_tmr_reg #(
    .WIDTH ($bits(control_t))
  ) u_control (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      (next),
    .q      (state),
    .upset  (control_upset)
  );

  assign stripes = state.stripes;

  // Stripes are counted one cycle after their last beat leaves, away from the m_axis_tready path
  css_tmr_reg #(
    .WIDTH (1)
  ) u_stripe_sent (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      (pop && main_marker[2]),
    .q      (stripe_sent),
    .upset  (sent_upset)
  );

  // Output skid
  // Both valid flags and the beats' markers are triplicated where the product asks for it, the beats' data is not.
  assign pop = main_valid && m_axis_tready;
  assign main_load = pop || !main_valid;

  css_tmr_reg #(
    .WIDTH (1)
  ) u_main_valid (
    .clk    (clk),
    .reset  (port_reset),
    .enable (main_load),
    .d      (skid_valid || push),
    .q      (main_valid),
    .upset  (main_upset)
  );

  css_tmr_reg #(
    .WIDTH (1)
  ) u_skid_valid (
    .clk    (clk),
    .reset  (core_reset),
    .enable (main_load || push),
    .d      (!main_load),
    .q      (skid_valid),
    .upset  (skid_upset)
  );

  // An empty skid entry takes every beat offered, so m_axis_tready only steers the first entry
  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else begin
        main_data <= beat_value[39:0];
      end
    end
    if (!skid_valid) begin
      skid_data <= beat_value[39:0];
    end
  end

  css_tmr_reg #(
    .WIDTH (3)
  ) u_main_marker (
    .clk    (clk),
    .reset  (1'b0),
    .enable (main_load),
    .d      (skid_valid ? skid_marker : beat_value[42:40]),
    .q      (main_marker),
    .upset  (main_marker_upset)
  );

  css_tmr_reg #(
    .WIDTH (3)
  ) u_skid_marker (
    .clk    (clk),
    .reset  (1'b0),
    .enable (!skid_valid),
    .d      (beat_value[42:40]),
    .q      (skid_marker),
    .upset  (skid_marker_upset)
  );

  assign m_axis_tvalid = main_valid;
  assign m_axis_tdata = main_data;
  assign m_axis_tuser = main_marker[1:0];
  assign m_axis_tlast = main_marker[2];

  // Registered in the unit, so that the flag leaves it from a flop
  if (CONFIG_TMR) begin : upset_flag
    always_ff @(posedge clk) begin
      upset <= code_upset || control_upset || sent_upset || main_upset || skid_upset || main_marker_upset
        || skid_marker_upset;
    end
  end else begin : no_upset_flag
    assign upset = 1'b0;
  end

  // Results never outnumber the places the dispatcher was given
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(code_valid && state.codes == COUNT_BITS'(RESULT_SLOTS)));
    end
  end

endmodule
