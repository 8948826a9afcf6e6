// Chroma upsampler. Decimated rows fill a ring of three row slots, and full-resolution chroma leaves in raster
// order two rows behind the input: an even row once its own decimated row is complete, an odd row column by column
// as the next decimated row fills, or at once when the end event has marked its row as the stripe's last. Rows at
// the top and bottom of a stripe replicate their own chroma. The packer reads its chroma beats from the same slots,
// and the input side reuses a slot only after the packer is done with it.
module css_upsampler
  import css_product_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic        write_first,
  input  logic [9:0]  write_chroma_blue,
  input  logic [9:0]  write_chroma_red,
  input  logic        write_end,
  input  logic        issue_allowed,
  output logic        issue,
  output logic        out_valid,
  output logic [12:0] out_chroma_blue,
  output logic [12:0] out_chroma_red,
  input  logic [1:0]  row_slot,
  input  logic [2:0]  row_beat,
  output logic [39:0] row_data,
  output logic        row_first,
  output logic        row_last,
  output logic        upset
);

  logic                  buffer_clk;
  logic [1:0][9:0]       sample [3][16];
  logic [1:0]            write_slot;
  logic [1:0]            current_slot;
  logic                  pair_started;
  logic [2:0][4:0]       written;
  logic [2:0][4:0]       written_next;
  logic [1:0]            pairs_ready_next;
  logic [24:0]           control_next;
  logic [9:0]            read_next;
  logic [2:0]            slot_first;
  logic [2:0]            slot_last;
  logic [1:0]            pairs_ready;
  logic                  pair_done;
  logic [1:0]            read_slot;
  logic                  read_odd;
  logic [4:0]            read_column;
  logic [1:0]            following_slot;
  logic [1:0]            read_slot_next;
  logic                  read_odd_next;
  logic [4:0]            read_column_next;
  logic [1:0]            far_slot_next;
  logic [2:0]            slot_first_next;
  logic [2:0]            slot_last_next;
  logic [5:0]            needed;
  logic                  even_ready;
  logic                  following_ready;
  logic                  odd_ready;
  logic [1:0]            far_slot;
  logic [3:0]            near_index;
  logic [3:0]            right_index;
  logic [3:0]            source_index;
  logic [1:0][9:0]       near_sample;
  logic [1:0][9:0]       far_sample;
  logic                  source_valid;
  logic                  source_odd;
  logic [1:0][9:0]       source_near;
  logic [1:0][9:0]       source_far;
  logic [1:0][11:0]      vertical;
  logic                  vertical_valid;
  logic                  vertical_odd;
  logic [1:0][11:0]      vertical_left;
  logic [1:0][11:0]      vertical_right;
  logic [39:0]           beat_view [8];
  logic [1:0][9:0]       sample_view [4][16];
  logic [3:0][4:0]       written_view;
  logic [3:0]            slot_first_view;
  logic [3:0]            slot_last_view;
  logic [3:0]            slot_first_next_view;
  logic [3:0]            slot_last_next_view;
  logic                  control_upset;
  logic                  valid_upset;

  // Row slot ring
  assign pair_started = write_valid && write_index == 4'd0;
  assign write_slot = pair_started ? (current_slot == 2'd2 ? 2'd0 : current_slot + 2'd1) : current_slot;

  css_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (write_valid) begin
      sample[write_slot][write_index] <= {write_chroma_red, write_chroma_blue};
    end
  end

  // Slot reads
  // A slot number is 0 to 2. Every read goes through a view of four slots, in which the unused number 3 reads
  // slot 2, so that no read passes the end of an array.
  for (genvar slot = 0; slot < 4; slot++) begin : g_view
    for (genvar index = 0; index < 16; index++) begin : g_index
      assign sample_view[slot][index] = sample[slot < 3 ? slot : 2][index];
    end
  end

  assign written_view = {written[2], written};
  assign slot_first_view = {slot_first[2], slot_first};
  assign slot_last_view = {slot_last[2], slot_last};
  assign slot_first_next_view = {slot_first_next[2], slot_first_next};
  assign slot_last_next_view = {slot_last_next[2], slot_last_next};

  always_comb begin
    slot_first_next = slot_first;
    slot_last_next = slot_last;
    if (pair_started) begin
      slot_first_next[write_slot] = write_first;
      slot_last_next[write_slot] = 1'b0;
    end
    if (write_end) begin
      slot_last_next[write_slot] = 1'b1;
    end
  end

  always_comb begin
    written_next = written;
    if (write_valid) begin
      written_next[write_slot] = pair_started ? 5'd1 : written_view[write_slot] + 5'd1;
    end
  end

  // Issue condition
  assign following_slot = read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
  assign needed = ((6'(read_column) + 6'd1) >> 1) + 6'd1;
  assign even_ready = pairs_ready != 2'd0 && written_view[read_slot] == 5'd16;
  assign following_ready = pairs_ready >= 2'd2 && (6'(written_view[following_slot]) >= needed
                         || written_view[following_slot] == 5'd16);
  assign odd_ready = slot_last_view[read_slot] || following_ready;
  assign issue = issue_allowed && (read_odd ? odd_ready : even_ready);
  assign pair_done = issue && read_odd && read_column == 5'd31;

  // Read position
  always_comb begin
    read_slot_next = read_slot;
    read_odd_next = read_odd;
    read_column_next = read_column;
    if (issue) begin
      read_column_next = read_column + 5'd1;
      if (read_column == 5'd31) begin
        read_odd_next = !read_odd;
      end
    end
    if (pair_done) begin
      read_slot_next = following_slot;
    end
  end

  // Row above or below, replicated at the stripe edges. It is registered with the read position so that the
  // sample multiplexers are driven from flops.
  always_comb begin
    if (read_odd_next) begin
      if (slot_last_next_view[read_slot_next]) begin
        far_slot_next = read_slot_next;
      end else begin
        far_slot_next = read_slot_next == 2'd2 ? 2'd0 : read_slot_next + 2'd1;
      end
    end else begin
      if (slot_first_next_view[read_slot_next]) begin
        far_slot_next = read_slot_next;
      end else begin
        far_slot_next = read_slot_next == 2'd0 ? 2'd2 : read_slot_next - 2'd1;
      end
    end
  end

  assign pairs_ready_next = pairs_ready + 2'(pair_started) - 2'(pair_done);

  // Slot and read state, triplicated where the product asks for it
  assign control_next = {write_slot, written_next, slot_first_next, slot_last_next, pairs_ready_next};
  assign read_next = {read_slot_next, read_odd_next, read_column_next, far_slot_next};

  css_tmr_reg #(
    .WIDTH       (35),
    .RESET_VALUE ({2'd2, 33'd0})
  ) u_control (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({control_next, read_next}),
    .q      ({current_slot, written, slot_first, slot_last, pairs_ready, read_slot, read_odd, read_column, far_slot}),
    .upset  (control_upset)
  );

  // Source column: an even pixel reads its own column, an odd pixel the column to its right
  assign near_index = read_column[4:1];
  assign right_index = near_index == 4'd15 ? 4'd15 : near_index + 4'd1;
  assign source_index = read_column[0] ? right_index : near_index;
  assign near_sample = sample_view[read_slot][source_index];
  assign far_sample = sample_view[far_slot][source_index];

  // Valid of each stage, triplicated where the product asks for it
  css_tmr_reg #(
    .WIDTH (3)
  ) u_valid (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      ({vertical_valid, source_valid, issue}),
    .q      ({out_valid, vertical_valid, source_valid}),
    .upset  (valid_upset)
  );

  // Registered in the unit, so that the flag leaves it from a flop
  if (CONFIG_TMR) begin : upset_flag
    always_ff @(posedge clk) begin
      upset <= control_upset || valid_upset;
    end
  end else begin : no_upset_flag
    assign upset = 1'b0;
  end

  // Each stage loads only with an issued pixel at its input
  always_ff @(posedge clk) begin
    if (issue) begin
      source_odd <= read_column[0];
      source_near <= near_sample;
      source_far <= far_sample;
    end
  end

  // Vertical weights 3:1
  // An even pixel's sum stays in place for the odd pixel, which always issues next.
  for (genvar c = 0; c < 2; c++) begin : g_vertical
    assign vertical[c] = 12'(source_near[c]) * 12'd3 + 12'(source_far[c]);
  end

  always_ff @(posedge clk) begin
    if (source_valid) begin
      vertical_odd <= source_odd;
    end
    if (source_valid && !source_odd) begin
      vertical_left <= vertical;
    end
    if (source_valid && source_odd) begin
      vertical_right <= vertical;
    end
  end

  // Horizontal weights
  always_ff @(posedge clk) begin
    if (vertical_valid && vertical_odd) begin
      out_chroma_blue <= 13'(vertical_left[0]) + 13'(vertical_right[0]);
      out_chroma_red <= 13'(vertical_left[1]) + 13'(vertical_right[1]);
    end else if (vertical_valid) begin
      out_chroma_blue <= {vertical_left[0], 1'b0};
      out_chroma_red <= {vertical_left[1], 1'b0};
    end
  end

  // Packer chroma beats, two columns each
  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    assign beat_view[beat] = {sample_view[row_slot][2*beat+1], sample_view[row_slot][2*beat]};
  end

  assign row_data = beat_view[row_beat];
  assign row_first = slot_first_view[row_slot];
  assign row_last = slot_last_view[row_slot];

  // The target buffer keeps the writer at most one pair ahead of the reader
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (pairs_ready != 2'd3);
    end
  end

endmodule
