# Worst setup slack and failing endpoints by class of path, in the functional mode at the slow corner, of a
# stage's database: each engine's loop stages and weight products, the front end and the other units, the
# ports and the crossings. The scan ports' functional budgets come from sign-off's configuration, not from the
# constraints, so their class is timed without them. PATH_CLASSES_ODB names the database, PATH_CLASSES_SDC its constraints,
# PATH_CLASSES_SPEF extracted wires (else the placement or global routes estimate them), PATH_CLASSES_FILE
# the report.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) [lindex $::env(CORNERS) 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATH_CLASSES_ODB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::env(CSS_TEST_FREE) 0
read_sdc $::env(PATH_CLASSES_SDC)
if {[env_var_exists_and_non_empty PATH_CLASSES_SPEF]} {
  read_spef $::env(PATH_CLASSES_SPEF)
} elseif {[llength [[ord::get_db_block] getNets]] && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {[env_var_exists_and_non_empty PATH_CLASSES_PROPAGATED]} {
  set_propagated_clock [all_clocks]
}

# Class of a path from its start and end: the first pattern that matches wins
set classes {
  {scan_port       {^scan_}                                                       {.}}
  {scan_port       {.}                                                            {^scan_}}
  {engine_weight   {u_engine\.(luminance_q|weight|g_split\.)}                      {u_engine\.(g_split\.|weighted_q)}}
  {engine_loop     {u_engine\.}                                                   {u_engine\.}}
  {into_engine     {.}                                                            {u_engine\.}}
  {from_engine     {u_engine\.}                                                   {.}}
  {input_port      {^[^.]*$}                                                      {.}}
  {output_port     {.}                                                            {^[^.]*$}}
  {crossing        {u_(config|status)_sync\.}                                     {u_(config|status)_sync\.}}
}
set margin [expr {[env_var_exists_and_non_empty PATH_CLASSES_SLACK] ? $::env(PATH_CLASSES_SLACK) : 100.0}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set worst [dict create]
set failing [dict create]
set count [dict create]
set example [dict create]
foreach path $ends {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class ""
  foreach entry $classes {
    lassign $entry name start end
    if {[regexp $start $from] && [regexp $end $to]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    regexp {^([^.]+)\.} $to -> unit
    set class [expr {[info exists unit] ? $unit : "other"}]
    unset -nocomplain unit
  }
  dict incr count $class
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "$from -> $to"
  }
}
set report [open $::env(PATH_CLASSES_FILE) w]
puts $report [format "%-18s %9s %8s %8s  %s" class worst_ps failing within worst_path]
foreach class [lsort [dict keys $worst]] {
  puts $report [format "%-18s %9.1f %8d %8d  %s" $class [dict get $worst $class] \
    [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] [dict get $count $class] [dict get $example $class]]
}
close $report
puts [read [open $::env(PATH_CLASSES_FILE)]]
