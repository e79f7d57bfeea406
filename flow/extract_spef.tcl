# Extraction of a saved database with the kit's OpenRCX rules, one SPEF for both corners
# Run in a session of its own that saves nothing: extract_parasitics reorders the wires of the
# database that it reads, and the detailed router then read non-orthogonal segments on 2-pin nets
# (DRT-1010 in the first ECO of r09), so no stage extracts in the session that it saves.
source [file join [file dirname [info script]] common.tcl]

read_db $::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
