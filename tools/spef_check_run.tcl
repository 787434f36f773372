source flow/lib/flow.tcl
source tools/spef_check.tcl

read_db $::env(SPEF_DB)
check_spef $::env(SPEF_FILE)
