source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# The top's constraints find the bounds of the scan links between the APB and core domains
# from the scan pins that the chains use, and the swap at the floorplan has dropped the
# bounds on the registers that it rebuilt. They are therefore read again once the chains
# exist, and written where the placement's stages read theirs.
read_sdc $::env(CONSTRAINTS_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
