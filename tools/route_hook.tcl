# ============================================================================
# route_hook.tcl : the router's own command for per-net layers
# ============================================================================

# laypnr keeps a net's wire, pin access included, within the layers that
# set_net_routing gives it. OpenROAD has no such command.
proc hold_net_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}
