# Tool bindings of the release 1.5 ECO

# ECO logic: gatesyn maps the new logic alone (tools/eco_map.tcl); the
# caller sets ECO_MAP_OUT, ECO_MAP_TOP, ECO_MAP_FILES and, for spare cells,
# ECO_CELL_KINDS.
ECO_MAP_RUN = gatesyn tools/eco_map.tcl
