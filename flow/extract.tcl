# Parasitic extraction of a routed database

set platform $::env(PLATFORM_DIR)
set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
read_db $database
source flow/netnames.tcl

# A net named like an instance gives SPEF nodes that OpenSTA reads as pins of the instance
require_distinct_names extract

# Extract with the platform's rules, which serve every corner
puts "extract: extracting $database"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "extract: wrote $spef"
