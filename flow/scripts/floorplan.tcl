# Scan flops, outline from the scan netlist, regions
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Cell area with scan flops
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]

# Core of CORE_ASPECT_RATIO at CORE_UTILIZATION, on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set ratio $::env(CORE_ASPECT_RATIO)
if {[env_var_exists_and_non_empty FIXED_CORE_SITES]} {
  # A level that must fit another's outline names its core in sites and rows
  set rows $::env(FIXED_CORE_ROWS)
  set sites $::env(FIXED_CORE_SITES)
} else {
  set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
  set rows [expr {round(sqrt($core_area * $ratio) / $row_height)}]
  set sites [expr {round($core_area / [expr {$rows * $row_height}] / $site_width)}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# The die keeps the core's shape: its side margins are the top margin over the
# ratio, on whole sites so that the rows stay on the routing tracks
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set margin_x [expr {round($margin_y / $ratio / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)
if {[env_var_exists_and_non_empty MAKE_TRACKS]} {
  source $::env(MAKE_TRACKS)
} else {
  make_tracks
}

utl::info FLW 903 [format "Outline %.2f x %.2f um, core %.2f x %.2f um, cell area %.1f um2 with scan, %.1f%% of the core." \
  $die_width $die_height $core_width $core_height $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

source $::env(FLOW_SCRIPTS)/regions.tcl
