# The metal fill takes the project's rules, without the layers that a level leaves to the
# one above it, in a copy beside the level's build. The platform sets FILL_CONFIG after
# the design's settings, so the rules come under a name of their own.
set ::env(FILL_CONFIG) $::env(OBJECTS_DIR)/fill.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
for layer in sys.argv[3:]:
    del rules["layers"][layer]
json.dump(rules, open(sys.argv[2], "w"), indent=1)
} $::env(DENSITY_FILL_RULES) $::env(FILL_CONFIG) {*}[expr {[info exists ::env(FILL_SKIP_LAYERS)] ? $::env(FILL_SKIP_LAYERS) : ""}]

if {[info exists ::env(LANE_FILL_TCL)]} {
  source $::env(LANE_FILL_TCL)
}
