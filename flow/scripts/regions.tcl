# West to east: control and crossings, the stream units, one column per engine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set west_units {u_regs u_config_sync u_status_sync u_reset_sync}
set middle_units {u_axis_in u_front u_decimator u_upsampler u_target_buffer u_dispatch u_packer}

# Members by hierarchy
set members [dict create west {} middle {}]
set area [dict create west 0 middle 0]
set unit_pattern "^([join [concat $west_units $middle_units] |])\[./\]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_engine\[([0-9]+)\][./]} $name -> engine]} {
    set region engine_$engine
  } elseif {[regexp $unit_pattern $name -> unit]} {
    set region [expr {$unit in $west_units ? "west" : "middle"}]
  } else {
    continue
  }
  dict lappend members $region $inst
  dict incr area $region [expr {[$master getWidth] * [$master getHeight]}]
}

# Other units, such as the upset count, join the region they share most nets
# with, each as a whole. The top level's own cells, such as the coefficient
# stages, join the region of the cells they drive, or else of those that drive
# them. Wide nets such as clocks and resets say nothing about where a cell belongs.
set region_of [dict create]
dict for {region insts} $members {
  foreach inst $insts {
    dict set region_of [$inst getName] $region
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set votes [dict create]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [dict exists $region_of [$inst getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit [regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> key]
    if {!$unit} {
      set key $name
    }
    dict lappend cells $key $inst
    foreach side [expr {$unit ? "any" : "output input"}] {
      set found 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        if {$side ne "any" && ($side eq "output") != [$iterm isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other ne $iterm && [dict exists $region_of $other_name]} {
            dict lappend votes $key [dict get $region_of $other_name]
            set found 1
          }
        }
      }
      if {$found} {
        break
      }
    }
  }
  dict for {key neighbours} $votes {
    set tally [dict create]
    foreach neighbour $neighbours {
      dict incr tally $neighbour
    }
    set region [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    foreach inst [dict get $cells $key] {
      dict set region_of [$inst getName] $region
      dict lappend members $region $inst
      dict incr area $region [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
}

set engines [lsort -dictionary [lsearch -all -inline [dict keys $members] engine_*]]
set order [concat west middle $engines]
foreach region $order {
  if {[llength [dict get $members $region]] == 0} {
    utl::error FLW 904 "Region $region finds no cells."
  }
}

# Columns sized by area, so that all are equally full. Channels between them,
# along the west edge and above and below the middle region take the port
# buffers, the scan enable tree and the top level's own cells.
set core [$block getCoreArea]
set channel [expr {round($::env(REGION_CHANNEL) * $dbu)}]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_x [expr {max(1, round(double($channel) / $site_width)) * $site_width}]
set channel_y [expr {max(1, round(double($channel) / $row_height)) * $row_height}]
set free_width [expr {[$core dx] - [llength $order] * $channel_x}]
set weight_sum 0.0
foreach region $order {
  set bottom [$core yMin]
  set top [$core yMax]
  if {$region eq "middle"} {
    set bottom [expr {$bottom + $channel_y}]
    set top [expr {$top - $channel_y}]
  }
  dict set span $region [list $bottom $top]
  dict set weight $region [expr {double([dict get $area $region]) / ($top - $bottom)}]
  set weight_sum [expr {$weight_sum + [dict get $weight $region]}]
}

set x [expr {[$core xMin] + $channel_x}]
foreach region $order {
  lassign [dict get $span $region] bottom top
  set width [expr {round($free_width * [dict get $weight $region] / $weight_sum / $site_width) * $site_width}]
  if {$region eq [lindex $order end]} {
    set width [expr {[$core xMax] - $x}]
  }
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType $::env(REGION_TYPE)
  odb::dbBox_create $fence $x $bottom [expr {$x + $width}] $top
  set group [odb::dbGroup_create $fence $region]
  foreach inst [dict get $members $region] {
    $group addInst $inst
  }
  utl::info FLW 905 [format "Region %-9s x %8.2f to %8.2f um, %6d cells, %5.1f%% full." $region \
    [expr {double($x) / $dbu}] [expr {double($x + $width) / $dbu}] [llength [dict get $members $region]] \
    [expr {100.0 * [dict get $area $region] / ($width * double($top - $bottom))}]]
  set x [expr {$x + $width + $channel_x}]
}
