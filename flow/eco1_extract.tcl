# Release 1.1 extraction ahead of a repair round

source [file join [file dirname [info script]] setup.tcl]

# Extract the routed wires in a session of their own
# Extraction rewrites every net's wires in path order and drops the router's
# patches, so a repair in the same session saved them all changed, and the
# router then moved some 13,000 nets to mend the patches.
read_db $flow_dir/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_constraints $func_sdc
define_process_corner -ext_model_index 0 nominal
report_extracted $::env(ECO_OUTPUT)_start
puts "before the repair:"
report_corners
