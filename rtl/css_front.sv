// Front end. Each linear RGB component passes the PQ inverse EOTF, a piecewise-linear table indexed by its
// leading-one position and the next three bits, and the programmed matrix turns the three signals into Cb and Cr
// in quarter codes. The target luminance is the weighted sum of the linear components. The pipeline takes one
// pixel in every cycle and never stalls; the tag travels beside the pixel unchanged.
module css_front
  import css_product_pkg::*;
  import css_tables_pkg::*;
  import css_latency_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic [8:0][15:0]    matrix,
  input  logic [2:0][15:0]    weights,
  input  logic                coefficient_load,
  input  logic                in_valid,
  input  logic [53:0]         in_rgb,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [11:0]         out_chroma_blue,
  output logic [11:0]         out_chroma_red,
  output logic [23:0]         out_target,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                upset
);

  // The pixel registers its normalized input, slope, the two halves of the interpolation product, signal, the
  // two halves of each matrix product and two partial sums of each chroma row before the output register. Each
  // multiply is split over two stages to fit the ASAP7 cycle. The target's two product halves are summed at once,
  // and the target waits for the chroma in a short delay line.
  localparam int LATENCY = FRONT_LATENCY;
  localparam int SIGNAL_BITS = 15;
  localparam int INTERPOLATED_BITS = PQI_BASE_BITS + 15;
  localparam int INTERPOLATION_HALF_BITS = PQI_DELTA_BITS + 7;
  localparam int PRODUCT_HALF_BITS = 24;
  localparam int MATRIX_SUM_BITS = 33;
  localparam logic signed [MATRIX_SUM_BITS-1:0] CHROMA_CONSTANT = MATRIX_SUM_BITS'((2048 << 17) + (1 << 16));
  localparam int TARGET_HALF_BITS = 25;
  localparam int TARGET_PRODUCT_BITS = 34;
  localparam int TARGET_SUM_BITS = TARGET_PRODUCT_BITS + 2;

  logic [5:0][15:0]                          matrix_q;
  logic [2:0][15:0]                          weight_q;
  logic [LATENCY-1:0]                        valid_q;
  logic [LATENCY-1:0][TAG_BITS-1:0]         tag_q;
  logic                                      valid_upset;
  logic                                      tag_upset;
  logic [2:0][17:0]                          component;
  logic [2:0]                                zero_d;
  logic [2:0][7:0]                           index_d;
  logic [2:0][13:0]                          fraction_d;
  logic [2:0]                                zero_q;
  logic [2:0][7:0]                           index_q;
  logic [2:0][13:0]                          fraction_q;
  logic [2:0][PQI_DELTA_BITS-1:0]            delta_d;
  logic [2:0]                                table_zero_q;
  logic [2:0][7:0]                           table_index_q;
  logic [2:0][13:0]                          table_fraction_q;
  logic [2:0][PQI_DELTA_BITS-1:0]            delta_q;
  logic [2:0][PQI_BASE_BITS-1:0]             base_d;
  logic [2:0][INTERPOLATION_HALF_BITS-1:0]   interpolation_low_d;
  logic [2:0][INTERPOLATION_HALF_BITS-1:0]   interpolation_high_d;
  logic [2:0]                                interpolation_zero_q;
  logic [2:0][PQI_BASE_BITS-1:0]             base_q;
  logic [2:0][INTERPOLATION_HALF_BITS-1:0]   interpolation_low_q;
  logic [2:0][INTERPOLATION_HALF_BITS-1:0]   interpolation_high_q;
  logic [2:0][SIGNAL_BITS-1:0]               signal_d;
  logic [1:0][2:0][SIGNAL_BITS-1:0]          signal_q;
  logic signed [PRODUCT_HALF_BITS-1:0]       product_low_d [6];
  logic signed [PRODUCT_HALF_BITS-1:0]       product_high_d [6];
  logic signed [PRODUCT_HALF_BITS-1:0]       product_low_q [6];
  logic signed [PRODUCT_HALF_BITS-1:0]       product_high_q [6];
  logic signed [MATRIX_SUM_BITS-1:0]         product [6];
  logic signed [MATRIX_SUM_BITS-1:0]         first_sum_d [2];
  logic signed [MATRIX_SUM_BITS-1:0]         last_sum_d [2];
  logic signed [MATRIX_SUM_BITS-1:0]         first_sum_q [2];
  logic signed [MATRIX_SUM_BITS-1:0]         last_sum_q [2];
  logic signed [MATRIX_SUM_BITS-1:0]         blue_sum;
  logic signed [MATRIX_SUM_BITS-1:0]         red_sum;
  logic [11:0]                               chroma_blue;
  logic [11:0]                               chroma_red;
  logic [2:0][TARGET_HALF_BITS-1:0]          target_low_d;
  logic [2:0][TARGET_HALF_BITS-1:0]          target_high_d;
  logic [2:0][TARGET_HALF_BITS-1:0]          target_low_q;
  logic [2:0][TARGET_HALF_BITS-1:0]          target_high_q;
  logic [TARGET_SUM_BITS-1:0]                target_sum;
  logic [23:0]                               target;
  logic [23:0]                               target_q [LATENCY-1];

  function automatic logic [11:0] saturate_chroma(input logic signed [MATRIX_SUM_BITS-1:0] sum);
    logic signed [MATRIX_SUM_BITS-18:0] shifted;

    shifted = sum[MATRIX_SUM_BITS-1:17];
    if (shifted < 0) begin
      return 12'd0;
    end else if (shifted > 4095) begin
      return 12'd4095;
    end else begin
      return shifted[11:0];
    end
  endfunction

  // Coefficients
  // The luma row of the matrix is not used here, because the engines find the luma code.
  if (COEFFICIENT_RELOAD) begin : g_reload
    always_ff @(posedge clk) begin
      matrix_q <= matrix[8:3];
      weight_q <= weights;
    end
  end else begin : g_load
    always_ff @(posedge clk) begin
      if (coefficient_load) begin
        matrix_q <= matrix[8:3];
        weight_q <= weights;
      end
    end
  end

  // Valid and tag, triplicated where the product asks for it
  css_tmr_reg #(
    .WIDTH (LATENCY)
  ) u_valid (
    .clk    (clk),
    .reset  (1'b0),
    .enable (1'b1),
    .d      ({valid_q[LATENCY-2:0], in_valid}),
    .q      (valid_q),
    .upset  (valid_upset)
  );

  css_tmr_reg #(
    .WIDTH (LATENCY * TAG_BITS)
  ) u_tag (
    .clk    (clk),
    .reset  (1'b0),
    .enable (1'b1),
    .d      ({tag_q[LATENCY-2:0], in_tag}),
    .q      (tag_q),
    .upset  (tag_upset)
  );

  assign out_valid = valid_q[LATENCY-1];
  assign out_tag = tag_q[LATENCY-1];

  // Registered in the unit, so that the flag leaves it from a flop
  if (CONFIG_TMR) begin : upset_flag
    always_ff @(posedge clk) begin
      upset <= valid_upset || tag_upset;
    end
  end else begin : no_upset_flag
    assign upset = 1'b0;
  end

  // Leading one, segment and fraction
  assign component = in_rgb;

  for (genvar c = 0; c < 3; c++) begin : g_normalize
    logic [4:0]  octave;
    logic [17:0] normalized;

    always_comb begin
      octave = 5'd0;
      for (int bit_index = 1; bit_index < 18; bit_index++) begin
        if (component[c][bit_index]) begin
          octave = 5'(bit_index);
        end
      end
    end

    assign normalized = component[c] << (5'd17 - octave);
    assign zero_d[c] = component[c] == 18'd0;
    assign index_d[c] = {octave, normalized[16:14]};
    assign fraction_d[c] = normalized[13:0];
  end

  // Each stage loads only with a beat at its input and holds between pixels
  always_ff @(posedge clk) begin
    if (in_valid) begin
      zero_q <= zero_d;
      index_q <= index_d;
      fraction_q <= fraction_d;
    end
  end

  // Slope lookup
  for (genvar c = 0; c < 3; c++) begin : g_slope
    assign delta_d[c] = pq_inverse_delta(index_q[c]);
  end

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      table_zero_q <= zero_q;
      table_index_q <= index_q;
      table_fraction_q <= fraction_q;
      delta_q <= delta_d;
    end
  end

  // Interpolation products, split at bit 7 of the fraction
  for (genvar c = 0; c < 3; c++) begin : g_interpolation
    assign base_d[c] = pq_inverse_base(table_index_q[c]);
    assign interpolation_low_d[c] = delta_q[c] * table_fraction_q[c][6:0];
    assign interpolation_high_d[c] = delta_q[c] * table_fraction_q[c][13:7];
  end

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      interpolation_zero_q <= table_zero_q;
      base_q <= base_d;
      interpolation_low_q <= interpolation_low_d;
      interpolation_high_q <= interpolation_high_d;
    end
  end

  // Signal
  // The base enters the sum scaled by 2^14, so the rounding needs no adder of its own. The signal is at most
  // 32736, so 15 bits hold it.
  for (genvar c = 0; c < 3; c++) begin : g_signal
    logic [INTERPOLATED_BITS-1:0] interpolated;

    assign interpolated = {base_q[c], 14'd0} + (INTERPOLATED_BITS'(interpolation_high_q[c]) << 7)
                        + INTERPOLATED_BITS'(interpolation_low_q[c]) + INTERPOLATED_BITS'(1 << 13);
    assign signal_d[c] = interpolation_zero_q[c] ? '0 : SIGNAL_BITS'(interpolated[INTERPOLATED_BITS-1:14]);
  end

  // One copy of the signal for each matrix row, so that the rows do not share the recoding of the multiplier
  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      signal_q <= {signal_d, signal_d};
    end
  end

  // Matrix product halves, split at bit 8 of the signal
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar c = 0; c < 3; c++) begin : g_column
      assign product_low_d[3*row+c] = $signed(matrix_q[3*row+c]) * $signed({1'b0, signal_q[row][c][7:0]});
      assign product_high_d[3*row+c] = $signed(matrix_q[3*row+c]) * $signed({1'b0, signal_q[row][c][14:8]});
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      product_low_q <= product_low_d;
      product_high_q <= product_high_d;
    end
  end

  // Partial sums of each chroma row, the first two products and the third with the constant
  // The sums are rounded at bit 17 and offset by 2048, both folded into one constant.
  for (genvar k = 0; k < 6; k++) begin : g_product
    assign product[k] = (MATRIX_SUM_BITS'(product_high_q[k]) <<< 8) + MATRIX_SUM_BITS'(product_low_q[k]);
  end

  for (genvar row = 0; row < 2; row++) begin : g_partial
    assign first_sum_d[row] = product[3*row] + product[3*row+1];
    assign last_sum_d[row] = product[3*row+2] + CHROMA_CONSTANT;
  end

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      first_sum_q <= first_sum_d;
      last_sum_q <= last_sum_d;
    end
  end

  // Chroma rounding and saturation
  assign blue_sum = first_sum_q[0] + last_sum_q[0];
  assign red_sum = first_sum_q[1] + last_sum_q[1];

  assign chroma_blue = saturate_chroma(blue_sum);
  assign chroma_red = saturate_chroma(red_sum);

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      out_chroma_blue <= chroma_blue;
      out_chroma_red <= chroma_red;
    end
  end

  // Target luminance, the products split at bit 9 of the component
  for (genvar c = 0; c < 3; c++) begin : g_target
    assign target_low_d[c] = weight_q[c] * component[c][8:0];
    assign target_high_d[c] = weight_q[c] * component[c][17:9];
  end

  // Loads in every cycle. With a clock gate here and on the input pixel, synthesis met its estimate 49 ps later
  // and placement 41 ps later at 941.2 ps, on every path of the clock rather than on this one.
  always_ff @(posedge clk) begin
    target_low_q <= target_low_d;
    target_high_q <= target_high_d;
  end

  assign target_sum = TARGET_SUM_BITS'(target_low_q[0]) + TARGET_SUM_BITS'(target_low_q[1])
                    + TARGET_SUM_BITS'(target_low_q[2]) + (TARGET_SUM_BITS'(target_high_q[0]) << 9)
                    + (TARGET_SUM_BITS'(target_high_q[1]) << 9) + (TARGET_SUM_BITS'(target_high_q[2]) << 9)
                    + TARGET_SUM_BITS'(512);
  assign target = |target_sum[TARGET_SUM_BITS-1:TARGET_PRODUCT_BITS] ? 24'hFF_FFFF : target_sum[TARGET_PRODUCT_BITS-1:10];

  always_ff @(posedge clk) begin
    if (valid_q[0]) begin
      target_q[0] <= target;
    end
    for (int stage = 1; stage < LATENCY - 1; stage++) begin
      if (valid_q[stage]) begin
        target_q[stage] <= target_q[stage-1];
      end
    end
  end

  assign out_target = target_q[LATENCY-2];

endmodule
