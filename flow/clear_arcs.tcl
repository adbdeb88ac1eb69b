# The SDC that the flow writes between stages keeps no timer variables, so
# clear arcs are switched on again in every session, as the constraints do.
set ::sta_preset_clear_arcs_enabled 1
