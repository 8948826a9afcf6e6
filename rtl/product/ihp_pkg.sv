// Product parameters of the IHP SG13G2 hardening
package css_product_pkg;

  localparam int ENGINES = 2;
  localparam int STEP_CYCLES = 6;
  localparam bit CONFIG_TMR = 1'b1;
  localparam bit COEFFICIENT_RELOAD = 1'b1;

endpackage
