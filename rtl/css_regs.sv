// AHB-Lite register file in the fabric clock. Address phases are decoded when they are
// accepted: a good access answers OKAY with no wait state, and a bad one (unmapped address,
// a size other than a word, or a coefficient or CTRL write while a commit is pending) gets
// the two-cycle ERROR response and changes nothing. Writes land in the data phase. Read data
// is registered in the address phase from the values that include the write in progress, so
// a read right after a write returns the new value.
module css_regs
  import css_product_pkg::*;
(
  input  logic         hclk,
  input  logic         hreset,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  output logic [255:0] staging,
  output logic         commit,
  input  logic         pending,
  input  logic         commit_done,
  input  logic         committed_valid,
  input  logic         set_missing,

  input  logic [31:0]  stripes,
  input  logic [15:0]  framing_errors,
  input  logic [15:0]  compute_upsets,
  input  logic         framing_rose,
  input  logic         upsets_rose,
  input  logic         fabric_upset
);

  localparam logic [31:0] IDENTITY = 32'h4353_5301;

  // Register word indexes (haddr[6:2])
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CONFIG = 5'd1;
  localparam logic [4:0] INDEX_CTRL = 5'd2;
  localparam logic [4:0] INDEX_STATUS = 5'd3;
  localparam logic [4:0] INDEX_IRQ_STATUS = 5'd4;
  localparam logic [4:0] INDEX_IRQ_ENABLE = 5'd5;
  localparam logic [4:0] INDEX_STRIPES = 5'd6;
  localparam logic [4:0] INDEX_FRAMING_ERRORS = 5'd7;
  localparam logic [4:0] INDEX_UPSETS = 5'd8;

  // BT.2020 coefficients, COEF[0] in the lowest word
  localparam logic [255:0] COEFFICIENT_DEFAULTS = {
    16'h0F2E, 16'hAD91, 16'h4340, 16'h7869,
    16'hDB6F, 16'hF578, 16'h5E60, 16'hFD6D,
    16'hE293, 16'h2000, 16'h2000, 16'hE8F0,
    16'hF710, 16'h03CC, 16'h2B64, 16'h10D0
  };

  logic access;
  logic [4:0] index;
  logic mapped;
  logic busy;
  logic refused;
  logic good;
  logic error_start;

  logic write_pending;
  logic [4:0] write_index;
  logic response_wait;
  logic response_error;
  logic [7:0] bus_state_next;

  logic [15:0] coefficient_write;
  logic [15:0] coefficient_next [16];
  logic [2:0] irq_clear;
  logic enable_write;
  logic [2:0] irq_status;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable;
  logic [2:0] irq_enable_next;
  logic [2:0] events;
  logic [15:0] fabric_upsets;
  logic [15:0] fabric_upsets_next;
  logic any_upset;
  logic fabric_upsets_rose;
  logic [18:0] own_upsets;

  logic [31:0] read_value;

  // Address phase
  assign access = hsel & hready & htrans[1];
  assign index = haddr[6:2];
  assign mapped = (haddr[11:7] == 5'd0) & (haddr[1:0] == 2'd0) & ((index <= INDEX_UPSETS) | index[4]);
  assign busy = pending | commit;
  assign refused = hwrite & (index[4] | (index == INDEX_CTRL)) & busy;
  assign good = mapped & (hsize == 3'b010) & ~refused;
  assign error_start = access & ~good;

  // Bus state
  assign bus_state_next[0] = access & good & hwrite;
  assign bus_state_next[5:1] = index;
  assign bus_state_next[6] = error_start;
  assign bus_state_next[7] = error_start | response_wait;

  css_tmr_reg #(
    .WIDTH (8)
  ) u_bus_state (
    .clk    (hclk),
    .reset  (hreset),
    .enable (1'b1),
    .d      (bus_state_next),
    .q      ({response_error, response_wait, write_index, write_pending}),
    .upset  (own_upsets[0])
  );

  assign hreadyout = ~response_wait;
  assign hresp = response_error;

  // Data phase writes
  assign commit = write_pending & (write_index == INDEX_CTRL) & hwdata[0];
  assign irq_clear = (write_pending & (write_index == INDEX_IRQ_STATUS)) ? hwdata[2:0] : 3'd0;
  assign enable_write = write_pending & (write_index == INDEX_IRQ_ENABLE);

  // Coefficient staging
  for (genvar i = 0; i < 16; i++) begin : coefficient
    assign coefficient_write[i] = write_pending & (write_index == 5'(16 + i));
    assign coefficient_next[i] = coefficient_write[i] ? hwdata[15:0] : staging[16*i +: 16];

    css_tmr_reg #(
      .WIDTH       (16),
      .RESET_VALUE (COEFFICIENT_DEFAULTS[16*i +: 16])
    ) u_staging (
      .clk    (hclk),
      .reset  (hreset),
      .enable (coefficient_write[i]),
      .d      (hwdata[15:0]),
      .q      (staging[16*i +: 16]),
      .upset  (own_upsets[3 + i])
    );
  end

  // Fabric upset counter, saturating
  assign any_upset = fabric_upset | (|own_upsets);
  assign fabric_upsets_rose = any_upset & ~(&fabric_upsets);
  assign fabric_upsets_next = fabric_upsets + 16'(fabric_upsets_rose);

  css_tmr_reg #(
    .WIDTH (16)
  ) u_fabric_upsets (
    .clk    (hclk),
    .reset  (hreset),
    .enable (1'b1),
    .d      (fabric_upsets_next),
    .q      (fabric_upsets),
    .upset  (own_upsets[1])
  );

  // Interrupts; a new event wins over a clear in the same cycle
  assign events = {upsets_rose | fabric_upsets_rose, framing_rose, commit_done};
  assign irq_status_next = (irq_status & ~irq_clear) | events;
  assign irq_enable_next = enable_write ? hwdata[2:0] : irq_enable;

  css_tmr_reg #(
    .WIDTH (6)
  ) u_irq (
    .clk    (hclk),
    .reset  (hreset),
    .enable (1'b1),
    .d      ({irq_enable_next, irq_status_next}),
    .q      ({irq_enable, irq_status}),
    .upset  (own_upsets[2])
  );

  always_ff @(posedge hclk) begin
    if (hreset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (index[4]) begin
      read_value[15:0] = coefficient_next[index[3:0]];
    end else begin
      case (index)
        INDEX_ID: read_value = IDENTITY;
        INDEX_CONFIG: read_value[8:0] = {CONFIG_TMR, 4'(STEP_CYCLES), 4'(ENGINES)};
        INDEX_CTRL: read_value[0] = busy;
        INDEX_STATUS: read_value[2:0] = {committed_valid, set_missing, busy};
        INDEX_IRQ_STATUS: read_value[2:0] = irq_status_next;
        INDEX_IRQ_ENABLE: read_value[2:0] = irq_enable_next;
        INDEX_STRIPES: read_value = stripes;
        INDEX_FRAMING_ERRORS: read_value[15:0] = framing_errors;
        INDEX_UPSETS: read_value = {fabric_upsets, compute_upsets};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (hreset) begin
      hrdata <= 32'd0;
    end else if (access & good & ~hwrite) begin
      hrdata <= read_value;
    end
  end

endmodule
