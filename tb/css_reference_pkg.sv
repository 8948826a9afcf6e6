// Bench reference for expected output beats, written from the interface specification

package css_reference_pkg;

  typedef logic [15:0] coef_set_t [16];

  localparam int STRIPE_WIDTH = 32;
  localparam int BEATS_PER_ROW_PAIR = 24;

  // ST 2084 constants
  localparam real PQ_M1 = 2610.0 / 16384.0;
  localparam real PQ_M2 = 2523.0 / 4096.0 * 128.0;
  localparam real PQ_C1 = 3424.0 / 4096.0;
  localparam real PQ_C2 = 2413.0 / 4096.0 * 32.0;
  localparam real PQ_C3 = 2392.0 / 4096.0 * 32.0;

  function automatic real pq_inverse(real luminance);
    real power;
    power = luminance ** PQ_M1;
    return ((PQ_C1 + PQ_C2 * power) / (1.0 + PQ_C3 * power)) ** PQ_M2;
  endfunction

  function automatic real pq_eotf(real signal);
    real power;
    real numerator;
    power = signal ** (1.0 / PQ_M2);
    numerator = power - PQ_C1;
    if (numerator < 0.0) numerator = 0.0;
    return (numerator / (PQ_C2 - PQ_C3 * power)) ** (1.0 / PQ_M1);
  endfunction

  function automatic int round_to_int(real value);
    return int'($floor(value + 0.5));
  endfunction

  // Fixed-point helpers
  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint signed_coef(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint unsigned_coef(logic [15:0] value);
    return longint'({48'd0, value});
  endfunction

  // Coefficient sets
  function automatic logic [15:0] quantize_signed(real value);
    int code;
    code = round_to_int(value * 16384.0);
    return code[15:0];
  endfunction

  function automatic logic [15:0] quantize_weight(real value);
    int code;
    code = round_to_int(value * 65536.0);
    return code[15:0];
  endfunction

  function automatic coef_set_t standard_set(real kr, real kb);
    coef_set_t set;
    real kg;
    kg = 1.0 - kr - kb;
    set[0] = quantize_signed(kr);
    set[1] = quantize_signed(kg);
    set[2] = quantize_signed(kb);
    set[3] = quantize_signed(-kr / (2.0 * (1.0 - kb)));
    set[4] = quantize_signed(-kg / (2.0 * (1.0 - kb)));
    set[5] = quantize_signed(0.5);
    set[6] = quantize_signed(0.5);
    set[7] = quantize_signed(-kg / (2.0 * (1.0 - kr)));
    set[8] = quantize_signed(-kb / (2.0 * (1.0 - kr)));
    set[9] = quantize_signed(2.0 * (1.0 - kr));
    set[10] = quantize_signed(-2.0 * kb * (1.0 - kb) / kg);
    set[11] = quantize_signed(-2.0 * kr * (1.0 - kr) / kg);
    set[12] = quantize_signed(2.0 * (1.0 - kb));
    set[13] = quantize_weight(kr);
    set[14] = quantize_weight(kg);
    set[15] = quantize_weight(kb);
    return set;
  endfunction

  function automatic coef_set_t bt2020_set();
    return standard_set(0.2627, 0.0593);
  endfunction

  function automatic coef_set_t bt709_set();
    return standard_set(0.2126, 0.0722);
  endfunction

  // The datapath: tables built from the transfer functions, and one stripe at a time
  class stripe_reference;
    int pq_inverse_base [144];
    int pq_inverse_delta [144];
    int eotf_base [128];
    int eotf_delta [128];

    function new();
      for (int p = 0; p < 18; p++) begin
        for (int m = 0; m < 8; m++) begin
          real step;
          real start;
          int low;
          int high;
          step = 2.0 ** (p - 3);
          start = (8 + m) * step;
          low = round_to_int(32.0 * 1023.0 * pq_inverse(start / 262144.0));
          high = round_to_int(32.0 * 1023.0 * pq_inverse((start + step) / 262144.0));
          pq_inverse_base[8 * p + m] = low;
          pq_inverse_delta[8 * p + m] = high - low;
        end
      end

      for (int i = 0; i < 128; i++) begin
        int low;
        int high;
        low = round_to_int(16777216.0 * pq_eotf(8.0 * i / 1023.0));
        high = round_to_int(16777216.0 * pq_eotf(8.0 * (i + 1) / 1023.0));
        eotf_base[i] = low;
        eotf_delta[i] = high - low;
      end

      // The last segment is bent so that full scale (v = 32736, fraction 224) reads exactly 2^24
      begin
        longint wanted;
        longint delta;
        wanted = 64'd16777216 - longint'(eotf_base[127]);
        delta = (wanted * 256 - 128) / 224;
        while (((delta * 224 + 128) >>> 8) < wanted) delta++;
        eotf_delta[127] = int'(delta);
      end
    endfunction

    // PQ inverse EOTF of one u18 component, in 1/32 code units
    function longint front_pq(logic [17:0] component);
      int position;
      logic [17:0] normalized;
      int index;
      longint fraction;
      if (component == 18'd0) return 0;
      position = 0;
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        if (component[bit_index]) position = bit_index;
      end
      normalized = component << (17 - position);
      index = 8 * position + int'(normalized[16:14]);
      fraction = longint'(normalized[13:0]);
      return longint'(pq_inverse_base[index]) + ((longint'(pq_inverse_delta[index]) * fraction + 8192) >>> 14);
    endfunction

    // Luma code of one pixel by bisection
    function int engine_code(longint target, longint offset_red, longint offset_green, longint offset_blue,
                             coef_set_t set);
      int code;
      longint offsets [3];
      longint light [3];
      longint weighted;
      offsets[0] = offset_red;
      offsets[1] = offset_green;
      offsets[2] = offset_blue;
      code = 0;
      for (int k = 9; k >= 0; k--) begin
        int candidate;
        candidate = code | (1 << k);
        for (int c = 0; c < 3; c++) begin
          longint value;
          int index;
          longint fraction;
          value = saturate((longint'(candidate) <<< 5) + offsets[c], 0, 32736);
          index = int'(value >>> 8);
          fraction = value & 255;
          light[c] = longint'(eotf_base[index]) + ((longint'(eotf_delta[index]) * fraction + 128) >>> 8);
        end
        weighted = unsigned_coef(set[13]) * light[0] + unsigned_coef(set[14]) * light[1]
                   + unsigned_coef(set[15]) * light[2];
        if (weighted <= (target <<< 16)) code = candidate;
      end
      return code;
    endfunction

    // Output beats of one stripe: pixels in raster order, rows even, each beat {tlast, tuser[1:0], tdata[39:0]}
    function void stripe_beats(input logic [53:0] pixels [$], input int rows, input coef_set_t set,
                               output logic [42:0] beats [$]);
      longint chroma_blue [$];
      longint chroma_red [$];
      longint target [$];
      longint decimated_blue [$];
      longint decimated_red [$];
      int luma [$];
      int pairs;
      pairs = rows / 2;
      beats.delete();

      // Front end
      for (int p = 0; p < rows * STRIPE_WIDTH; p++) begin
        logic [53:0] rgb;
        longint light_red;
        longint light_green;
        longint light_blue;
        rgb = pixels[p];
        light_red = front_pq(rgb[17:0]);
        light_green = front_pq(rgb[35:18]);
        light_blue = front_pq(rgb[53:36]);
        chroma_blue.push_back(saturate(round_shift(signed_coef(set[3]) * light_red + signed_coef(set[4]) * light_green
                                                   + signed_coef(set[5]) * light_blue, 17) + 2048, 0, 4095));
        chroma_red.push_back(saturate(round_shift(signed_coef(set[6]) * light_red + signed_coef(set[7]) * light_green
                                                  + signed_coef(set[8]) * light_blue, 17) + 2048, 0, 4095));
        target.push_back(saturate(round_shift(unsigned_coef(set[13]) * longint'(rgb[17:0])
                                              + unsigned_coef(set[14]) * longint'(rgb[35:18])
                                              + unsigned_coef(set[15]) * longint'(rgb[53:36]), 10), 0, 64'd16777215));
      end

      // Decimator
      for (int n = 0; n < pairs; n++) begin
        for (int m = 0; m < 16; m++) begin
          longint sum_blue;
          longint sum_red;
          sum_blue = 0;
          sum_red = 0;
          for (int r = 2 * n; r <= 2 * n + 1; r++) begin
            int left;
            left = (m == 0) ? 0 : 2 * m - 1;
            sum_blue += chroma_blue[r * 32 + left] + 2 * chroma_blue[r * 32 + 2 * m] + chroma_blue[r * 32 + 2 * m + 1];
            sum_red += chroma_red[r * 32 + left] + 2 * chroma_red[r * 32 + 2 * m] + chroma_red[r * 32 + 2 * m + 1];
          end
          decimated_blue.push_back(saturate(round_shift(sum_blue, 5), 0, 1023));
          decimated_red.push_back(saturate(round_shift(sum_red, 5), 0, 1023));
        end
      end

      // Upsampler, offsets and engines
      for (int r = 0; r < rows; r++) begin
        int n;
        int far_row;
        longint vertical_blue [17];
        longint vertical_red [17];
        n = r / 2;
        if (r % 2 == 0) far_row = (n == 0) ? 0 : n - 1;
        else far_row = (n == pairs - 1) ? pairs - 1 : n + 1;
        for (int m = 0; m < 16; m++) begin
          vertical_blue[m] = 3 * decimated_blue[n * 16 + m] + decimated_blue[far_row * 16 + m];
          vertical_red[m] = 3 * decimated_red[n * 16 + m] + decimated_red[far_row * 16 + m];
        end
        vertical_blue[16] = vertical_blue[15];
        vertical_red[16] = vertical_red[15];
        for (int x = 0; x < STRIPE_WIDTH; x++) begin
          int m;
          longint up_blue;
          longint up_red;
          longint offset_red;
          longint offset_green;
          longint offset_blue;
          m = x / 2;
          if (x % 2 == 0) begin
            up_blue = 2 * vertical_blue[m];
            up_red = 2 * vertical_red[m];
          end else begin
            up_blue = vertical_blue[m] + vertical_blue[m + 1];
            up_red = vertical_red[m] + vertical_red[m + 1];
          end
          // Offsets carry a half-code bias
          offset_red = round_shift(signed_coef(set[9]) * (up_red - 4096), 12) - 16;
          offset_green = round_shift(signed_coef(set[10]) * (up_blue - 4096) + signed_coef(set[11]) * (up_red - 4096), 12)
                         - 16;
          offset_blue = round_shift(signed_coef(set[12]) * (up_blue - 4096), 12) - 16;
          luma.push_back(engine_code(target[r * 32 + x], offset_red, offset_green, offset_blue, set));
        end
      end

      // Packer
      for (int n = 0; n < pairs; n++) begin
        for (int r = 2 * n; r <= 2 * n + 1; r++) begin
          for (int j = 0; j < 8; j++) begin
            logic [42:0] beat;
            beat = '0;
            for (int s = 0; s < 4; s++) beat[10 * s +: 10] = luma[r * 32 + 4 * j + s][9:0];
            beat[40] = (r == 0 && j == 0);
            beats.push_back(beat);
          end
        end
        for (int j = 0; j < 8; j++) begin
          logic [42:0] beat;
          beat = '0;
          beat[9:0] = decimated_blue[n * 16 + 2 * j][9:0];
          beat[19:10] = decimated_red[n * 16 + 2 * j][9:0];
          beat[29:20] = decimated_blue[n * 16 + 2 * j + 1][9:0];
          beat[39:30] = decimated_red[n * 16 + 2 * j + 1][9:0];
          beat[41] = 1'b1;
          beat[42] = (n == pairs - 1 && j == 7);
          beats.push_back(beat);
        end
      end
    endfunction
  endclass

  // One stripe as the block sees it; set orders bound the coefficient sets it may use
  class stripe_record;
    logic [53:0] pixels [$];
    int rows;
    bit closed;
    int lowest_set;
    int highest_set;

    function new(int lowest, int highest);
      rows = 0;
      closed = 1'b0;
      lowest_set = lowest;
      highest_set = highest;
    endfunction

    function void close_padded();
      while (pixels.size() % (2 * STRIPE_WIDTH) != 0) pixels.push_back('0);
      rows = pixels.size() / STRIPE_WIDTH;
      closed = 1'b1;
    endfunction
  endclass

  // Input framing rules
  class framing_parser;
    stripe_record open_stripe;
    bit in_discard_run;
    bit after_reset;
    int errors;

    function new();
      errors = 0;
      restart();
    endfunction

    // After a compute reset: no stripe open, first discarded run not counted
    function void restart();
      open_stripe = null;
      in_discard_run = 1'b0;
      after_reset = 1'b1;
    endfunction

    function void count_error();
      if (errors < 65535) errors++;
    endfunction

    // Takes one accepted beat {tlast, tuser, tdata}; returns the stripe it starts, else null
    function stripe_record push(logic [55:0] beat, int lowest, int highest);
      stripe_record started;
      started = null;
      if (beat[54]) begin
        if (open_stripe != null) begin
          open_stripe.close_padded();
          count_error();
        end
        open_stripe = new(lowest, highest);
        started = open_stripe;
        in_discard_run = 1'b0;
        after_reset = 1'b0;
      end else if (open_stripe == null) begin
        if (!in_discard_run) begin
          in_discard_run = 1'b1;
          if (!after_reset) count_error();
        end
        return null;
      end

      open_stripe.pixels.push_back(beat[53:0]);
      if (beat[55]) begin
        if (open_stripe.pixels.size() % (2 * STRIPE_WIDTH) != 0) count_error();
        open_stripe.close_padded();
        open_stripe = null;
      end
      return started;
    endfunction
  endclass

endpackage
