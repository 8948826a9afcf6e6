// Powell-CSS top level. Pixels flow from the input skid through the front end, the chroma decimator and upsampler
// and the target buffer to the dispatcher, which feeds the luma engines, and the packer emits luma and chroma
// beats. Coefficients leave the shadow set at the west edge and pass one register stage in each region that uses
// them, reloaded every cycle. The register file and both clock crossings sit at the west edge.
module css_top
  import css_product_pkg::*;
  import css_latency_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [53:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [39:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chroma loop, in cycles: an odd row's pixel can issue once the input pixel two rows and up to two columns later
  // has passed the input decision, the front end, two decimator stages and the upsampler's row write, and the
  // issued pixel's target entry returns to the input one cycle after that.
  localparam int CHROMA_LOOP = 1 + FRONT_LATENCY + 2 + 1 + 1;

  // Target skew: the reach of an odd row's chroma (two pixels past two rows, plus the pixel itself) and the
  // pixels that the engines retire during one chroma loop, at ENGINES / 10 pixels per cycle, rounded up.
  localparam int SKEW = 3 + (CHROMA_LOOP * ENGINES + 9) / 10;
  localparam int TARGET_ENTRIES = 64 + SKEW;

  localparam int PAIR_SLOTS = 3;
  localparam int QUEUE_DEPTH = 4;
  // Result places in the packer: every engine context plus two beats of room, rounded up to a power of two
  localparam int RESULT_SLOTS = 2 ** $clog2(ENGINES * STEP_CYCLES + 8);
  localparam int UPSAMPLER_LATENCY = 3;
  localparam int TAG_BITS = 3;

  logic                     port_reset;
  logic                     core_reset;
  logic                     hreset;
  logic                     reset_upset;

  logic [255:0]             staging;
  logic                     commit;
  logic                     pending;
  logic                     commit_done;
  logic                     committed_valid;
  logic                     set_missing;
  logic                     config_upset_fabric;
  logic                     config_upset_compute;
  logic                     load_wanted;
  logic                     load_grant;
  logic [255:0]             shadow;
  logic                     shadow_valid;

  logic [31:0]              fabric_stripes;
  logic [15:0]              fabric_framing_errors;
  logic [15:0]              fabric_compute_upsets;
  logic                     framing_rose;
  logic                     upsets_rose;
  logic                     status_upset_compute;
  logic                     status_upset_fabric;

  logic [8:0][15:0]         front_matrix;
  logic [2:0][15:0]         front_weights;
  logic [2:0][15:0]         engine_weights [ENGINES];
  logic [3:0][15:0]         dispatch_inverse;
  logic [8:0][15:0]         shadow_matrix;
  logic [2:0][15:0]         shadow_weights;
  logic [3:0][15:0]         shadow_inverse;
  logic [ENGINES:0]         coefficient_load;

  logic                     front_in_valid;
  logic                     front_in_pixel;
  logic                     front_in_first;
  logic                     front_in_end;
  logic [53:0]              front_in_rgb;
  logic [15:0]              framing_errors;
  logic                     framing_errors_rise;
  logic                     input_upset;
  logic                     front_out_valid;
  logic                     front_flushed;
  logic [3:0]               front_flush_count;
  logic [3:0]               front_flush_next;
  logic                     flush_upset;
  logic                     front_valid;
  logic [11:0]              front_chroma_blue;
  logic [11:0]              front_chroma_red;
  logic [23:0]              front_target;
  logic [TAG_BITS-1:0]      front_tag;
  logic                     front_upset;

  logic                     decimated_valid;
  logic [3:0]               decimated_index;
  logic                     decimated_first;
  logic [9:0]               decimated_blue;
  logic [9:0]               decimated_red;
  logic                     decimated_end;

  logic                     issue_allowed;
  logic                     issue;
  logic                     upsampled_valid;
  logic [12:0]              upsampled_blue;
  logic [12:0]              upsampled_red;
  logic [1:0]               row_slot;
  logic [2:0]               row_beat;
  logic [39:0]              row_data;
  logic                     row_first;
  logic                     row_last;

  logic                     target_valid;
  logic [23:0]              target;

  logic [ENGINES-1:0]       engine_ready;
  logic [ENGINES-1:0]       engine_valid;
  logic [23:0]              engine_target;
  logic signed [17:0]       engine_offset_red;
  logic signed [17:0]       engine_offset_green;
  logic signed [17:0]       engine_offset_blue;
  logic [ENGINES-1:0]       result_valid;
  logic [ENGINES*10-1:0]    result_code;
  logic [ENGINES-1:0]       engine_upset;

  logic                     result_release;
  logic                     pair_release;
  logic [31:0]              stripes;
  logic                     packer_upset;
  logic                     decimator_upset;
  logic                     upsampler_upset;
  logic                     target_upset;
  logic                     dispatch_upset;

  logic [5:0]               stream_upsets;
  logic [4:0]               control_upsets;
  logic [ENGINES-1:0]       engine_upsets;
  logic                     compute_upset;
  logic [15:0]              compute_upsets;
  logic [15:0]              compute_upsets_next;
  logic                     compute_upsets_rise;
  logic                     counter_upset;
  logic                     upsets_counted;

  // Resets
  assign hreset = ~hresetn;

  css_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_reset (port_reset),
    .core_reset (core_reset),
    .upset      (reset_upset)
  );

  // Registers and crossings
  css_regs u_regs (
    .hclk            (hclk),
    .hreset          (hreset),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .staging         (staging),
    .commit          (commit),
    .pending         (pending),
    .commit_done     (commit_done),
    .committed_valid (committed_valid),
    .set_missing     (set_missing),
    .stripes         (fabric_stripes),
    .framing_errors  (fabric_framing_errors),
    .compute_upsets  (fabric_compute_upsets),
    .framing_rose    (framing_rose),
    .upsets_rose     (upsets_rose),
    .fabric_upset    (config_upset_fabric || status_upset_fabric)
  );

  css_config_sync u_config_sync (
    .hclk               (hclk),
    .hreset             (hreset),
    .commit             (commit),
    .staging            (staging),
    .pending            (pending),
    .done               (commit_done),
    .committed_valid    (committed_valid),
    .set_missing_fabric (set_missing),
    .upset_fabric       (config_upset_fabric),
    .clk                (clk),
    .reset              (core_reset),
    .load_wanted        (load_wanted),
    .load_grant         (load_grant),
    .shadow             (shadow),
    .shadow_valid       (shadow_valid),
    .upset_compute      (config_upset_compute)
  );

  css_status_sync u_status_sync (
    .clk                   (clk),
    .reset                 (core_reset),
    .stripes               (stripes),
    .framing_errors        (framing_errors),
    .framing_errors_rise   (framing_errors_rise),
    .compute_upsets        (compute_upsets),
    .compute_upsets_rise   (compute_upsets_rise),
    .upset_compute         (status_upset_compute),
    .hclk                  (hclk),
    .hreset                (hreset),
    .fabric_stripes        (fabric_stripes),
    .fabric_framing_errors (fabric_framing_errors),
    .fabric_compute_upsets (fabric_compute_upsets),
    .updated               (),
    .framing_rose          (framing_rose),
    .upsets_rose           (upsets_rose),
    .upset_fabric          (status_upset_fabric)
  );

  // Coefficient stage per region
  // The weights reach the engines through a chain of stages: the front end's stage in the middle region, then one
  // for each engine, so that no wire carries them across more than one region in a cycle. Each engine registers
  // them once more at its input. They reach the last engine ENGINES + 2 cycles after the shadow set changes, long
  // before the first pixel of a stripe can, since a set loads only while no stripe is open and the engines are empty.
  for (genvar i = 0; i < 9; i++) begin : g_shadow_matrix
    assign shadow_matrix[i] = shadow[16*i +: 16];
  end

  for (genvar i = 0; i < 3; i++) begin : g_shadow_weights
    assign shadow_weights[i] = shadow[16*(13+i) +: 16];
  end

  for (genvar i = 0; i < 4; i++) begin : g_shadow_inverse
    assign shadow_inverse[i] = shadow[16*(9+i) +: 16];
  end

  // On IHP the stages reload in every cycle, which is their only repair after an upset. On ASAP7 each stage of a
  // chain loads one cycle after the stage before it, so it holds the shadow set as it was k cycles earlier, exactly
  // as with a reload in every cycle. A compute reset that cuts the chain also sets the shadow set missing, and
  // nothing reads the stages before the resend's load runs the chain again.
  if (COEFFICIENT_RELOAD) begin : g_reload
    always_ff @(posedge clk) begin
      front_matrix <= shadow_matrix;
      front_weights <= shadow_weights;
      dispatch_inverse <= shadow_inverse;
      engine_weights[0] <= front_weights;
      for (int e = 1; e < ENGINES; e++) begin
        engine_weights[e] <= engine_weights[e-1];
      end
    end

    assign coefficient_load = '1;
  end else begin : g_load
    logic [ENGINES:0] coefficient_load_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        coefficient_load_q <= '0;
      end else begin
        coefficient_load_q <= {coefficient_load_q[ENGINES-1:0], load_wanted && load_grant};
      end
    end

    always_ff @(posedge clk) begin
      if (coefficient_load_q[0]) begin
        front_matrix <= shadow_matrix;
        front_weights <= shadow_weights;
        dispatch_inverse <= shadow_inverse;
      end
      if (coefficient_load_q[1]) begin
        engine_weights[0] <= front_weights;
      end
      for (int e = 1; e < ENGINES; e++) begin
        if (coefficient_load_q[e+1]) begin
          engine_weights[e] <= engine_weights[e-1];
        end
      end
    end

    assign coefficient_load = coefficient_load_q;
  end

  // Stream input
  css_axis_in #(
    .TARGET_ENTRIES (TARGET_ENTRIES),
    .PAIR_SLOTS     (PAIR_SLOTS)
  ) u_axis_in (
    .clk            (clk),
    .port_reset     (port_reset),
    .core_reset     (core_reset),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .load_wanted    (load_wanted),
    .shadow_valid   (shadow_valid && front_flushed),
    .load_grant     (load_grant),
    .target_release (issue),
    .pair_release   (pair_release),
    .pixel_retired  (|result_valid),
    .front_valid    (front_in_valid),
    .front_pixel    (front_in_pixel),
    .front_first    (front_in_first),
    .front_end      (front_in_end),
    .front_rgb      (front_in_rgb),
    .framing_errors (framing_errors),
    .framing_errors_rise (framing_errors_rise),
    .upset          (input_upset)
  );

  // Front end; an end event travels as a beat without a pixel
  css_front #(
    .TAG_BITS (TAG_BITS)
  ) u_front (
    .clk             (clk),
    .matrix          (front_matrix),
    .weights         (front_weights),
    .coefficient_load(coefficient_load[1]),
    .in_valid        (front_in_valid),
    .in_rgb          (front_in_rgb),
    .in_tag          ({front_in_end, front_in_first, front_in_pixel}),
    .out_valid       (front_out_valid),
    .out_chroma_blue (front_chroma_blue),
    .out_chroma_red  (front_chroma_red),
    .out_target      (front_target),
    .out_tag         (front_tag),
    .upset           (front_upset)
  );

  // The front end has no reset, so pixels still in it when the compute reset ends are dropped here, and no stripe
  // starts before they have left.
  assign front_flushed = front_flush_count == 4'd0;
  assign front_flush_next = front_flushed ? front_flush_count : front_flush_count - 4'd1;

  css_tmr_reg #(
    .WIDTH       (4),
    .RESET_VALUE (4'(FRONT_LATENCY))
  ) u_front_flush (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      (front_flush_next),
    .q      (front_flush_count),
    .upset  (flush_upset)
  );

  assign front_valid = front_out_valid && front_flushed;

  // Chroma
  css_decimator u_decimator (
    .clk             (clk),
    .core_reset      (core_reset),
    .test_mode       (test_mode),
    .in_valid        (front_valid),
    .in_pixel        (front_tag[0]),
    .in_first        (front_tag[1]),
    .in_end          (front_tag[2]),
    .in_chroma_blue  (front_chroma_blue),
    .in_chroma_red   (front_chroma_red),
    .out_valid       (decimated_valid),
    .out_index       (decimated_index),
    .out_first       (decimated_first),
    .out_chroma_blue (decimated_blue),
    .out_chroma_red  (decimated_red),
    .out_end         (decimated_end),
    .upset           (decimator_upset)
  );

  css_upsampler u_upsampler (
    .clk               (clk),
    .core_reset        (core_reset),
    .test_mode         (test_mode),
    .write_valid       (decimated_valid),
    .write_index       (decimated_index),
    .write_first       (decimated_first),
    .write_chroma_blue (decimated_blue),
    .write_chroma_red  (decimated_red),
    .write_end         (decimated_end),
    .issue_allowed     (issue_allowed),
    .issue             (issue),
    .out_valid         (upsampled_valid),
    .out_chroma_blue   (upsampled_blue),
    .out_chroma_red    (upsampled_red),
    .row_slot          (row_slot),
    .row_beat          (row_beat),
    .row_data          (row_data),
    .row_first         (row_first),
    .row_last          (row_last),
    .upset             (upsampler_upset)
  );

  // Targets
  css_target_buffer #(
    .ENTRIES      (TARGET_ENTRIES),
    .READ_LATENCY (UPSAMPLER_LATENCY)
  ) u_target_buffer (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_mode    (test_mode),
    .write_valid  (front_valid && front_tag[0]),
    .write_target (front_target),
    .read         (issue),
    .out_valid    (target_valid),
    .out_target   (target),
    .upset        (target_upset)
  );

  // The target delay line matches the upsampler's three stages
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (target_valid == upsampled_valid);
    end
  end

  // Dispatch
  css_dispatch #(
    .QUEUE_DEPTH  (QUEUE_DEPTH),
    .RESULT_SLOTS (RESULT_SLOTS)
  ) u_dispatch (
    .clk                 (clk),
    .core_reset          (core_reset),
    .inverse_red_v       (dispatch_inverse[0]),
    .inverse_green_u     (dispatch_inverse[1]),
    .inverse_green_v     (dispatch_inverse[2]),
    .inverse_blue_u      (dispatch_inverse[3]),
    .coefficient_load    (coefficient_load[1]),
    .issue_allowed       (issue_allowed),
    .issue               (issue),
    .in_valid            (upsampled_valid),
    .in_chroma_blue      (upsampled_blue),
    .in_chroma_red       (upsampled_red),
    .in_target           (target),
    .engine_ready        (engine_ready),
    .engine_valid        (engine_valid),
    .engine_target       (engine_target),
    .engine_offset_red   (engine_offset_red),
    .engine_offset_green (engine_offset_green),
    .engine_offset_blue  (engine_offset_blue),
    .result_release      (result_release),
    .upset               (dispatch_upset)
  );

  // Engines
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    css_engine u_engine (
      .clk             (clk),
      .reset           (core_reset),
      .test_mode       (test_mode),
      .weight_red      (engine_weights[e][0]),
      .weight_green    (engine_weights[e][1]),
      .weight_blue     (engine_weights[e][2]),
      .in_valid        (engine_valid[e]),
      .in_ready        (engine_ready[e]),
      .in_target       (engine_target),
      .in_offset_red   (engine_offset_red),
      .in_offset_green (engine_offset_green),
      .in_offset_blue  (engine_offset_blue),
      .out_valid       (result_valid[e]),
      .out_code        (result_code[10*e +: 10]),
      .busy            (),
      .upset           (engine_upset[e])
    );
  end

  // Output
  css_packer #(
    .RESULT_SLOTS (RESULT_SLOTS)
  ) u_packer (
    .clk            (clk),
    .port_reset     (port_reset),
    .core_reset     (core_reset),
    .result_valid   (result_valid),
    .result_code    (result_code),
    .row_slot       (row_slot),
    .row_beat       (row_beat),
    .row_data       (row_data),
    .row_first      (row_first),
    .row_last       (row_last),
    .result_release (result_release),
    .pair_release   (pair_release),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .stripes        (stripes),
    .upset          (packer_upset)
  );

  // Corrected upsets in the compute domain, saturating
  // Each unit registers its flag, and the flags are registered again here before they are combined, because they
  // come from the whole strip. The front end's flag joins that of the input skid beside it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_upsets <= '0;
      control_upsets <= '0;
      engine_upsets <= '0;
    end else begin
      stream_upsets <= {input_upset || front_upset, decimator_upset, upsampler_upset, target_upset, dispatch_upset,
                        packer_upset};
      control_upsets <= {reset_upset, config_upset_compute, status_upset_compute, flush_upset, counter_upset};
      engine_upsets <= engine_upset;
    end
  end

  // Registers of the stream path without a reset, such as the front end's valid and tag stages, are unknown in a
  // four-state simulation for their first cycles after the compute reset, and so is their copies' disagreement. The
  // corrected upsets count from the sixteenth cycle after the reset on, so that the count is always known; an upset
  // in those cycles is corrected but not counted. The counter that gates them is single: an upset in it only delays
  // counting.
  if (CONFIG_TMR) begin : upset_settle
    logic [3:0] settle;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        settle <= '0;
      end else if (settle != 4'hF) begin
        settle <= settle + 4'd1;
      end
    end

    assign upsets_counted = settle == 4'hF;
  end else begin : no_upset_settle
    assign upsets_counted = 1'b1;
  end

  assign compute_upset = upsets_counted && (|stream_upsets || |control_upsets || |engine_upsets);
  assign compute_upsets_rise = compute_upset && compute_upsets != 16'hFFFF;
  assign compute_upsets_next = compute_upsets_rise ? compute_upsets + 16'd1 : compute_upsets;

  css_tmr_reg #(
    .WIDTH (16)
  ) u_upset_count (
    .clk    (clk),
    .reset  (core_reset),
    .enable (1'b1),
    .d      (compute_upsets_next),
    .q      (compute_upsets),
    .upset  (counter_upset)
  );

  // Scan chains are inserted after synthesis
  assign scan_out = 8'd0;

endmodule
