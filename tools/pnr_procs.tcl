# Layout steps that use laypnr's own commands. The layout scripts call these
# procedures, so that they keep to OpenROAD's commands.

# Layer range of a list of nets, kept by the router as far as pin access lets it
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Wire estimates on placements and global routes from the extraction rules
# that the repair on extracted parasitics reads, in place of the platform's
# wire values alone
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Price of speed in area for the repairs, also near the target
proc price_repairs {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# Repair of setup, hold and the slew and load limits on extracted parasitics.
# Each round is routed and extracted again, and a round that loses is undone.
proc repair_on_extraction {setup_margin hold_margin slew_margin rules rounds} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds \
    -design_args [list -slew_margin $slew_margin] -extract_args [list -ext_model_file $rules]
}

# Opens, dangling wires and loops in the routed nets
proc check_routed_wiring {} {
  check_wiring
}
