# Sourced after the floorplan by flow/scripts/post_floorplan.tcl, where POWER_WEIGHT is set:
# the layout tool's placement and repairs then price power, at POWER_WEIGHT percent of area
# for each percent of power, and price registers' clock pins by their clocks. The setting
# is kept in the database, so that every later stage reads it.
set_opt_config -area_per_power $::env(POWER_WEIGHT)
puts "power weight: $::env(POWER_WEIGHT) percent of area for each percent of power"
