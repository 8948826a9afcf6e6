# Global routing capacity by layer. The router then keeps the lower layers
# free for pin access, which shortens detailed routing.
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_LAYER_ADJUSTMENTS]} {
  foreach {layer adjustment} $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
