# Settings of the top's layout sessions
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate from the extraction rules
# With the platform's wire values alone, placement estimates read the H's
# arms and the delay chain 10 to 24 ps slower at SS than extraction after the
# route, so the chain came out short and the top's registers ran ahead of the
# partitions'. The rules stay in force when the flow sources setRC.tcl again.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules -flow
