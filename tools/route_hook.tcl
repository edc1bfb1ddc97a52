# ============================================================================
# route_hook.tcl : the router's own commands for layers and repair
# ============================================================================

# laypnr keeps a net's wire, pin access included, within the layers that
# set_net_routing gives it. OpenROAD has no such command.
proc hold_net_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}

# laypnr repairs slew, load and timing on the extracted wires of a detailed
# route, and routes its changes. OpenROAD has no such command.
proc repair_extracted_routes {rules hold_margin drc_report} {
  repair_routed_timing -extract_args "-ext_model_file $rules" -hold_margin $hold_margin \
    -design_args [repair_design_margins] -route_args [list -output_drc $drc_report]
}
