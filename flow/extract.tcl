# Parasitic extraction of a routed database
# The session writes no database, because extraction drops the router's patches from the one in memory.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_db $::env(EXTRACT_ODB)
read_views SS 0

# Extract with the platform's rules
# The rules hold one process corner, which serves every timing corner.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
