// Register that is triplicated with a voter when the product asks for it.
// Without CONFIG_TMR this is one plain register with a synchronous reset and an enable.
// With it, three kept copies hold the value and q is their bitwise majority. Every copy
// reloads the majority in each cycle in which it is neither reset nor enabled, so one upset
// copy is corrected at the next edge, and upset flags the cycle in which the copies disagree.
module css_tmr_reg
  import css_product_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic             upset
);

  if (CONFIG_TMR) begin : triple
    (* keep *) logic [WIDTH-1:0] copy_0;
    (* keep *) logic [WIDTH-1:0] copy_1;
    (* keep *) logic [WIDTH-1:0] copy_2;
    logic [WIDTH-1:0] voted;
    logic [WIDTH-1:0] next;

    assign voted = (copy_0 & copy_1) | (copy_0 & copy_2) | (copy_1 & copy_2);

    always_comb begin
      if (reset) begin
        next = RESET_VALUE;
      end else if (enable) begin
        next = d;
      end else begin
        next = voted;
      end
    end

    always_ff @(posedge clk) begin
      copy_0 <= next;
    end

    always_ff @(posedge clk) begin
      copy_1 <= next;
    end

    always_ff @(posedge clk) begin
      copy_2 <= next;
    end

    assign q = voted;
    assign upset = |((copy_0 ^ copy_1) | (copy_0 ^ copy_2));
  end else begin : single
    logic [WIDTH-1:0] value;

    always_ff @(posedge clk) begin
      if (reset) begin
        value <= RESET_VALUE;
      end else if (enable) begin
        value <= d;
      end
    end

    assign q = value;
    assign upset = 1'b0;
  end

endmodule
