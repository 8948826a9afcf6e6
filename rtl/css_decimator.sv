// Chroma decimator. Each component is filtered [1 2 1]/4 across at the even columns, with the left edge replicated,
// as the odd column of the pair arrives. An even row's filtered values wait in a row buffer until the odd row below
// arrives, and the two are averaged into one 10-bit chroma sample per column pair. The end event is delayed with
// the data so that it follows the last sample of its stripe.
module css_decimator
  import css_product_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_pixel,
  input  logic        in_first,
  input  logic        in_end,
  input  logic [11:0] in_chroma_blue,
  input  logic [11:0] in_chroma_red,
  output logic        out_valid,
  output logic [3:0]  out_index,
  output logic        out_first,
  output logic [9:0]  out_chroma_blue,
  output logic [9:0]  out_chroma_red,
  output logic        out_end,
  output logic        upset
);

  logic             pixel;
  logic             end_event;
  logic [4:0]       column;
  logic             odd_row;
  logic             pair_first;
  logic [4:0]       position_column;
  logic             position_odd;
  logic             position_pair_first;
  logic [1:0][11:0] chroma;
  logic [1:0][11:0] left;
  logic [1:0][11:0] center;
  logic [1:0][13:0] filtered_q;
  logic [1:0][13:0] stored_q;
  logic             filtered_valid;
  logic [3:0]       filtered_index;
  logic             filtered_odd;
  logic             filtered_first;
  logic             end_q;
  logic             position_upset;
  logic             filtered_upset;
  logic             filtered_tag_upset;
  logic             out_upset;
  logic             out_tag_upset;
  logic             buffer_write;
  logic             buffer_clk;
  logic [1:0][13:0] row_buffer [16];

  assign pixel = in_valid && in_pixel;
  assign end_event = in_valid && in_end;
  assign chroma = {in_chroma_red, in_chroma_blue};

  // Position in the row pair, restarted by each stripe's first pixel
  assign position_column = in_first ? 5'd0 : column;
  assign position_odd = in_first ? 1'b0 : odd_row;

  always_comb begin
    if (in_first) begin
      position_pair_first = 1'b1;
    end else if (position_column == 5'd0 && !position_odd) begin
      position_pair_first = 1'b0;
    end else begin
      position_pair_first = pair_first;
    end
  end

  css_tmr_reg #(
    .WIDTH (7)
  ) u_position (
    .clk    (clk),
    .reset  (core_reset),
    .enable (pixel),
    .d      ({position_column + 5'd1, position_odd ^ (position_column == 5'd31), position_pair_first}),
    .q      ({column, odd_row, pair_first}),
    .upset  (position_upset)
  );

  // Horizontal filter
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (pixel && !position_column[0]) begin
        center[c] <= chroma[c];
      end
      if (pixel && (position_column == 5'd0 || position_column[0])) begin
        left[c] <= chroma[c];
      end
      if (pixel && position_column[0]) begin
        filtered_q[c] <= 14'(left[c]) + {1'b0, center[c], 1'b0} + 14'(chroma[c]);
        stored_q[c] <= row_buffer[position_column[4:1]][c];
      end
    end
  end

  // Valid, end event, position and first flag of the filtered pair, triplicated where the product asks for it
  css_tmr_reg #(
    .WIDTH (2)
  ) u_filtered (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({pixel && position_column[0], end_event}),
    .q      ({filtered_valid, end_q}),
    .upset  (filtered_upset)
  );

  css_tmr_reg #(
    .WIDTH (6)
  ) u_filtered_tag (
    .clk    (clk),
    .reset  (1'b0),
    .enable (1'b1),
    .d      ({position_column[4:1], position_odd, position_pair_first}),
    .q      ({filtered_index, filtered_odd, filtered_first}),
    .upset  (filtered_tag_upset)
  );

  // Even row buffer
  assign buffer_write = filtered_valid && !filtered_odd;

  css_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (buffer_write),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (buffer_write) begin
      row_buffer[filtered_index] <= filtered_q;
    end
  end

  // Vertical average; the even row's value was read with the odd one, a row after it was written
  css_tmr_reg #(
    .WIDTH (2)
  ) u_out (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({filtered_valid && filtered_odd, end_q}),
    .q      ({out_valid, out_end}),
    .upset  (out_upset)
  );

  for (genvar c = 0; c < 2; c++) begin : g_average
    logic [14:0] sum;
    logic [10:0] rounded;
    logic [9:0]  sample;

    assign sum = 15'(stored_q[c]) + 15'(filtered_q[c]);
    assign rounded = 11'((16'(sum) + 16'd16) >> 5);
    assign sample = rounded[10] ? 10'd1023 : rounded[9:0];

    if (c == 0) begin : g_blue
      always_ff @(posedge clk) begin
        if (filtered_valid && filtered_odd) begin
          out_chroma_blue <= sample;
        end
      end
    end else begin : g_red
      always_ff @(posedge clk) begin
        if (filtered_valid && filtered_odd) begin
          out_chroma_red <= sample;
        end
      end
    end
  end

  css_tmr_reg #(
    .WIDTH (5)
  ) u_out_tag (
    .clk    (clk),
    .reset  (1'b0),
    .enable (1'b1),
    .d      ({filtered_index, filtered_first}),
    .q      ({out_index, out_first}),
    .upset  (out_tag_upset)
  );

  // Registered in the unit, so that the flag leaves it from a flop
  if (CONFIG_TMR) begin : upset_flag
    always_ff @(posedge clk) begin
      upset <= position_upset || filtered_upset || filtered_tag_upset || out_upset || out_tag_upset;
    end
  end else begin : no_upset_flag
    assign upset = 1'b0;
  end

endmodule
