// Product parameters of the ASAP7 hardening
package css_product_pkg;

  localparam int ENGINES = 3;
  localparam int STEP_CYCLES = 8;
  localparam bit CONFIG_TMR = 1'b0;
  localparam bit COEFFICIENT_RELOAD = 1'b0;

endpackage
