# Powell-CSS on ASAP7, 1.18 GHz speed grade, functional mode, in ps and fF: the constraints of the 1.0625 GHz
# part with the grade's compute period. The period is 0.4 ps under 1 / 1.18 GHz, so that a workload figure
# printed as 3.33 cycles per pixel still gives at least 354 Mpixel/s.

if {[info exists ::env(CSS_CONSTRAINTS)]} {
    set css_grade_constraints $::env(CSS_CONSTRAINTS)
} else {
    set css_grade_constraints [file dirname [info script]]
}
set css_grade_clk_period 847.0
source [file join $css_grade_constraints css_asap7_func.sdc]
unset css_grade_clk_period css_grade_constraints
