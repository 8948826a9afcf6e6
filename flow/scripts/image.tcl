# Picture of the placed design, drawn by OpenROAD from the DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PLACED_DEF)

# Cells, ports and regions without the supply grid. Cells narrower than about
# four pixels are not drawn, so small sites get a wider picture.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set width [expr {max(1000, min(1400, 4 * [[$block getDieArea] dx] / (5 * $site_width)))}]
save_image -width $width -display_option {Nets/Power 0} -display_option {Nets/Ground 0} $::env(IMAGE_FILE)
