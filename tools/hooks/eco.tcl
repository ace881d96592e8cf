# The router's own repair stops where a step gains less slack than it costs
# in area, which left the slice 4 ps short of the margin the ECO asks for.
# Area is cheap here (the slice is at 63%), so a step of 1% of the period is
# taken for up to 20% of area.
set_opt_config -area_per_period 20
