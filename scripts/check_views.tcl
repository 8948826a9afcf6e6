# Port timing of the routed design at one corner, a line a figure in CHECK_OUT, times in seconds
set out [open $::env(CHECK_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Every instance a cell of the kit
set linked 0
foreach instance [get_cells *] {
  if {[$instance liberty_cell] eq "NULL"} {
    emit unlinked [get_full_name $instance] [get_property $instance ref_name]
  } else {
    incr linked
  }
}
emit linked $linked
if {[llength [get_cells *]] != $linked} {
  close $out
  exit 1
}

foreach port [get_ports *] {
  emit port [get_full_name $port] [get_property $port direction]
}

read_spef $::env(CHECK_SPEF)

# The model's constraints without the port delays and loads, which a timing model leaves out, from the built
# tree and with scan off
set ::clock_tree_built 1
set ::env(CSS_TEST_FREE) 0
set ::env(CSS_CONSTRAINTS) $::env(CHECK_CONSTRAINTS)
read_sdc $::env(CHECK_CONSTRAINTS)/[file tail $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]

# Shortest period of each clock between its registers, with the block's derates and uncertainty
foreach clock [all_clocks] {
  emit min_period [get_full_name [lindex [$clock sources] 0]] [get_name $clock] [sta::find_clk_min_period $clock 0]
}

# A timing model carries no uncertainty, which the integrator's constraints give
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

foreach clock [all_clocks] {
  emit clock [get_name $clock] [$clock period]
}

set clock_ports [get_ports [lmap clock [all_clocks] { get_name [lindex [$clock sources] 0] }]]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend inputs $port
  }
}

# Paths from one clock's ports into the other clock's registers are left out below, and OpenSTA would warn of
# each that the periods share no multiple.
suppress_msg 1010

# Input checks: data arrival from the port at the launching edge, less the clock's arrival at the capturing
# register, plus the register's own check, the largest over the port's endpoints of each clock
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach rf {rise fall} {
      foreach side {max min} {
        set worst {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 20 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL" || [get_name [$edge clock]] ne [get_name $clock]} continue
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          if {$side eq "max"} {
            set margin [expr {$arrival - $latency + [$end margin]}]
          } else {
            set margin [expr {$latency - $arrival + [$end margin]}]
          }
          set key [$edge transition]
          if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
            dict set worst $key $margin
          }
        }
        dict for {edge margin} $worst {
          emit [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name $port] [get_name $clock] $edge $rf $margin
        }
      }
    }
  }
}

# The model's clock-to-output arcs are cell delays, which the integrator's own derates scale, so they come
# without the block's. Its setup and hold keep the block's derates.
unset_timing_derate

# Clock to output: the latest and the earliest arrival at the port after each launching clock edge, with the
# port's own load
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1] {
          emit clock_to_output [get_full_name $port] [get_name $clock] $rf $side [$end data_arrival_time]
        }
      }
    }
  }
}
foreach port [all_outputs] {
  set net [[[sta::find_pin [get_full_name $port]] term] net]
  emit load [get_full_name $port] [$net capacitance [sta::cmd_scene] max]
}

# The block's own model reads
read_liberty $::env(CHECK_MODEL)
emit model_read 1
close $out
