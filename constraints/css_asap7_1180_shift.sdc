# Powell-CSS on ASAP7, 1.18 GHz speed grade, scan shift mode, in ps and fF: the shift mode of the 1.0625 GHz
# part, whose 100 MHz shift does not depend on the compute period.

if {[info exists ::env(CSS_CONSTRAINTS)]} {
    set css_grade_constraints $::env(CSS_CONSTRAINTS)
} else {
    set css_grade_constraints [file dirname [info script]]
}
source [file join $css_grade_constraints css_asap7_shift.sdc]
unset css_grade_constraints
