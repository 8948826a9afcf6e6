# Hand-off views of a final layout, one part a session (VIEWS_PART)
source $::env(SCRIPTS_DIR)/load.tcl

set out $::env(VIEWS_DIR)
set part $::env(VIEWS_PART)

# Libraries of the corners that this part needs. A model's session loads its own corner alone, unless
# VIEWS_LOADED_CORNERS names others too, as the checks' failing case does.
if {$part eq "model"} {
  set ::env(CORNERS) $::env(VIEWS_CORNER)
  if {[env_var_exists_and_non_empty VIEWS_LOADED_CORNERS]} {
    set ::env(CORNERS) $::env(VIEWS_LOADED_CORNERS)
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Layout, from the database or else from the DEF
if {[env_var_exists_and_non_empty VIEWS_DB]} {
  read_db $::env(VIEWS_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(VIEWS_DEF)
}

if {$part eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(VIEWS_NAME).lef

  # Fill, decap, tap and antenna cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$::env(VIEWS_NAME).v
  write_verilog -include_pwr_gnd $out/$::env(VIEWS_NAME)_physical.v
  exit
}

# Extracted wires of each corner in the session
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}

# Constraints as the final timing reads them: from the built tree, with scan off in the functional mode
set ::clock_tree_built 1
set ::env(CSS_TEST_FREE) 0

if {$part eq "sdc"} {
  read_sdc $::env(VIEWS_SDC)
  write_sdc -digits 6 $out/$::env(VIEWS_NAME)_$::env(VIEWS_MODE).sdc
  exit
}

# The copy of the constraints without set_driving_cell, so that the clock port's driver enters no arc
set ::env(CSS_CONSTRAINTS) $::env(VIEWS_MODEL_CONSTRAINTS)
read_sdc $::env(VIEWS_MODEL_CONSTRAINTS)/[file tail $::env(VIEWS_SDC)]
if {[env_var_exists_and_non_empty VIEWS_TOOL_SETTINGS]} {
  source $::env(VIEWS_TOOL_SETTINGS)
}
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) -corner $::env(VIEWS_CORNER) \
  $out/$::env(VIEWS_NAME)_$::env(VIEWS_CORNER).lib
