// Bound into every css_tmr_reg, so the upset bench can check that it flips each instance
module css_upset_census;

  initial css_upset_tb.census_add($sformatf("%m"));

endmodule
