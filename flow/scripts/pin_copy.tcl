# Pins at the places that another level's pin placement gave them, so that this level drops into its slot
if {[env_var_exists_and_non_empty PIN_PLACEMENT_FILE]} {
  source $::env(PIN_PLACEMENT_FILE)
  utl::info FLW 908 "Pins placed as in $::env(PIN_PLACEMENT_FILE)."
}
