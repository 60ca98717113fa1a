# Routed repair by the layout tool

# Repair slew and load limits, then setup and hold, in rounds of
# incremental routing and extraction at the slow corner's rules. The
# margins come from the flow's settings.
set margin $::env(ROUTED_LIMIT_MARGIN)
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES_slow)] \
  -design_args [list -slew_margin $margin -cap_margin $margin -match_cell_footprint] \
  -hold_margin $::env(ROUTED_HOLD_MARGIN)
