# Synthesis of one Powell-CSS level, set up by the variables that tools.mk exports

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_GATE_CELL)

# Sources
set options [list -top $::env(SYNTH_TOP)]
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Each unit stays a module, so its cells carry its name into the flat netlist.
set_keep_hierarchy -all -across

# The reset synchronizer keeps its border, so its test bypass is built apart from the logic that reads the
# resets.
set_keep_hierarchy css_reset_sync

# Triplicated copies and other equal registers stay.
set_register_policy keep
set_keep_registers

# No register holds its complement, and after reset the gates know every value that the text knows, as a
# four-state simulation of the netlist needs.
set_design_rules -same_polarity -needed_arms

# Constraints see '/' between the kept levels.
set css_separator /
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where their enable turns out constant.
set gates {}
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
foreach cell [get_cells -hierarchical *] {
    if {[get_full_name $cell] ni $registers && [string match $::env(SYNTH_CLOCK_GATE) [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Inferred clock gates. Synthesis ties each gate's test pin low, and the scan step moves it to scan_en.
set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_BITS) -max_bits $::env(SYNTH_GATE_MAX_BITS) \
    -except $::env(SYNTH_GATE_EXCEPT)
set rtl_gates [lmap cell $gates { get_full_name $cell }]

# Top-level instances and their modules
set units {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        dict set units [get_full_name $cell] [get_property $cell ref_name]
    }
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints
write_hints $out/hints

write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_cell_usage > $out/usage.txt

# Counts by unit, threshold voltage and kind
set vt_names $::env(SYNTH_VT_NAMES)
set vt_suffixes $::env(SYNTH_VT_SUFFIXES)
set totals [dict create cells 0 logic 0 registers 0 buffers 0 ties 0 area 0.0]
set by_unit {}
set by_vt {}
set copies [dict create copy_0 0 copy_1 0 copy_2 0]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    set unit [lindex [split $name /] 0]
    if {![dict exists $units $unit]} {
        set unit $::env(SYNTH_TOP)
    }
    set register [dict exists $registers $name]
    set buffer [get_property $cell is_buffer]
    set tie [string match $::env(SYNTH_TIE_CELLS) $master]
    set vt [lindex $vt_names end]
    foreach suffix $vt_suffixes label $vt_names {
        if {[string match "*$suffix" $master]} {
            set vt $label
            break
        }
    }

    dict incr totals cells
    dict set totals area [expr {[dict get $totals area] + $area}]
    dict incr by_vt $vt
    foreach key {cells logic registers} {
        if {![dict exists $by_unit $unit $key]} {
            dict set by_unit $unit $key 0
        }
    }
    if {![dict exists $by_unit $unit area]} {
        dict set by_unit $unit area 0.0
    }
    dict set by_unit $unit cells [expr {[dict get $by_unit $unit cells] + 1}]
    dict set by_unit $unit area [expr {[dict get $by_unit $unit area] + $area}]
    if {$buffer} {
        dict incr totals buffers
    } elseif {$tie} {
        dict incr totals ties
    } else {
        dict incr totals logic
        dict set by_unit $unit logic [expr {[dict get $by_unit $unit logic] + 1}]
    }
    if {$register} {
        dict incr totals registers
        dict set by_unit $unit registers [expr {[dict get $by_unit $unit registers] + 1}]
        foreach copy {copy_0 copy_1 copy_2} {
            if {[string match "*${copy}*" $name]} {
                dict incr copies $copy
            }
        }
    }
}

# Inferred clock gates, each with its clock net and the register bits behind it
set gate_table [open $out/clock_gates.tsv w]
puts $gate_table "gate\tunit\tclock_net\tbits"
set gates_by_unit {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] ne $::env(SYNTH_GATE_CELL) || $name in $rtl_gates} {
        continue
    }
    set unit [lindex [split $name /] 0]
    if {![dict exists $units $unit]} {
        set unit $::env(SYNTH_TOP)
    }
    set clock_net -
    set bits 0
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[dict exists $registers [get_full_name [get_cells -of_objects $load]]]} {
                    incr bits
                }
            }
        } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
            set clock_net [get_full_name $net]
        }
    }
    puts $gate_table "$name\t$unit\t$clock_net\t$bits"
    dict lappend gates_by_unit $unit $bits
}
close $gate_table

# Area by top-level instance, for the floorplan's regions
set csv [open $out/hier_area.csv w]
puts $csv "instance,module,cells,logic_cells,registers,area_um2,area_share"
foreach unit [lsort [dict keys $by_unit]] {
    set module $::env(SYNTH_TOP)
    if {[dict exists $units $unit]} {
        set module [dict get $units $unit]
    }
    set area [dict get $by_unit $unit area]
    puts $csv [format "%s,%s,%d,%d,%d,%.3f,%.4f" $unit $module [dict get $by_unit $unit cells] \
        [dict get $by_unit $unit logic] [dict get $by_unit $unit registers] $area [expr {$area / [dict get $totals area]}]]
}
close $csv

# Summary
set report [open $out/report.txt w]
puts $report "level $::env(SYNTH_LEVEL)"
puts $report "sdc $::env(SYNTH_SDC)"
puts $report "effort $::env(SYNTH_EFFORT)"
puts $report [format "cells %d" [dict get $totals cells]]
puts $report [format "cells_without_buffers_and_ties %d" [dict get $totals logic]]
puts $report [format "buffers %d" [dict get $totals buffers]]
puts $report [format "ties %d" [dict get $totals ties]]
puts $report [format "registers %d" [dict get $totals registers]]
puts $report [format "area_um2 %.3f" [dict get $totals area]]
puts $report [format "worst_setup_slack %.4f" [worst_slack -max]]
puts $report [format "total_negative_slack %.4f" [total_negative_slack -max]]
foreach vt $vt_names {
    set count 0
    if {[dict exists $by_vt $vt]} {
        set count [dict get $by_vt $vt]
    }
    puts $report [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / [dict get $totals cells]}]]
}
dict for {copy count} $copies {
    puts $report "tmr_${copy}_registers $count"
}
set gate_count 0
set gated_bits 0
set gate_totals {}
dict for {unit counts} $gates_by_unit {
    set bits 0
    set widest 0
    foreach count $counts {
        incr bits $count
        set widest [expr {max($widest, $count)}]
    }
    dict set gate_totals $unit [list [llength $counts] $bits $widest]
    incr gate_count [llength $counts]
    incr gated_bits $bits
}
puts $report "inferred_clock_gates $gate_count"
puts $report "gated_bits $gated_bits"
puts $report ""
puts $report [format "%-28s %-20s %8s %8s %9s %12s %7s" instance module cells logic registers area_um2 share]
foreach unit [lsort [dict keys $by_unit]] {
    set module $::env(SYNTH_TOP)
    if {[dict exists $units $unit]} {
        set module [dict get $units $unit]
    }
    set area [dict get $by_unit $unit area]
    puts $report [format "%-28s %-20s %8d %8d %9d %12.3f %6.1f%%" $unit $module [dict get $by_unit $unit cells] \
        [dict get $by_unit $unit logic] [dict get $by_unit $unit registers] $area [expr {100.0 * $area / [dict get $totals area]}]]
}
puts $report ""
puts $report [format "%-28s %8s %11s %11s" instance gates gated_bits widest_bank]
foreach unit [lsort [dict keys $gate_totals]] {
    puts $report [format "%-28s %8d %11d %11d" $unit {*}[dict get $gate_totals $unit]]
}
close $report
