// Target luminance ring. Targets are written in input order as they leave the front end and read in the same
// order when the upsampler issues their pixel, delayed to meet that pixel's chroma. The input side reserves an
// entry for every pixel it accepts, so the ring never overflows, and its size (two rows plus the skew) lets the
// input run far enough ahead of the odd rows that their chroma path latency is hidden.
module css_target_buffer
  import css_product_pkg::*;
#(
  parameter int ENTRIES = 71,
  parameter int READ_LATENCY = 3
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [23:0] write_target,
  input  logic        read,
  output logic        out_valid,
  output logic [23:0] out_target,
  output logic        upset
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic                    buffer_clk;
  logic [23:0]             entry [ENTRIES];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_more;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_more;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_place;
  logic [POINTER_BITS-1:0] read_place;
  logic [ENTRIES-1:0]      read_select;
  logic [23:0]             read_value;
  logic [READ_LATENCY-1:0] delay_valid;
  logic [23:0]             delay_target [READ_LATENCY];
  logic [ENTRIES-1:0]      read_select_next;
  logic                    pointer_upset;
  logic                    place_upset;
  logic                    select_upset;
  logic                    delay_upset;

  // Ring
  css_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (write_valid) begin
      entry[write_place] <= write_target;
    end
  end

  // Pointers, triplicated where the product asks for it
  assign write_pointer_more = write_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
  assign read_pointer_more = read_pointer == POINTER_BITS'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
  assign write_pointer_next = write_valid ? write_pointer_more : write_pointer;
  assign read_pointer_next = read ? read_pointer_more : read_pointer;

  css_tmr_reg #(
    .WIDTH (2 * POINTER_BITS)
  ) u_pointers (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({write_pointer_next, read_pointer_next}),
    .q      ({write_pointer, read_pointer}),
    .upset  (pointer_upset)
  );

  // Second copies of both pointers, reloaded in every cycle, drive the ring's write decoder and the read select,
  // so that each voted pointer loads only its own increment.
  css_tmr_reg #(
    .WIDTH (2 * POINTER_BITS)
  ) u_places (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({write_pointer_next, read_pointer_next}),
    .q      ({write_place, read_place}),
    .upset  (place_upset)
  );

  // The read pointer is also kept one-hot, decoded anew in every cycle from its copy. A read selects the entry
  // after the copy's, so no increment lies before the decoder.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (read) begin
        read_select_next[i] = read_place == POINTER_BITS'(i == 0 ? ENTRIES - 1 : i - 1);
      end else begin
        read_select_next[i] = read_place == POINTER_BITS'(i);
      end
    end
  end

  css_tmr_reg #(
    .WIDTH (ENTRIES)
  ) u_read_select (
    .clk    (clk),
    .reset  (1'b0),
    .enable (1'b1),
    .d      (read_select_next),
    .q      (read_select),
    .upset  (select_upset)
  );

  // Read through the one-hot pointer, an AND-OR tree with no decoder in the path
  always_comb begin
    read_value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_value = read_value | (entry[i] & {24{read_select[i]}});
    end
  end

  // Read delay
  css_tmr_reg #(
    .WIDTH (READ_LATENCY)
  ) u_delay_valid (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({delay_valid[READ_LATENCY-2:0], read}),
    .q      (delay_valid),
    .upset  (delay_upset)
  );

  // Registered in the unit, so that the flag leaves it from a flop
  if (CONFIG_TMR) begin : upset_flag
    always_ff @(posedge clk) begin
      upset <= pointer_upset || place_upset || select_upset || delay_upset;
    end
  end else begin : no_upset_flag
    assign upset = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read) begin
      delay_target[0] <= read_value;
    end
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      if (delay_valid[stage-1]) begin
        delay_target[stage] <= delay_target[stage-1];
      end
    end
  end

  assign out_valid = delay_valid[READ_LATENCY-1];
  assign out_target = delay_target[READ_LATENCY-1];

endmodule
