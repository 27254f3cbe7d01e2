# Scan chains, then spare clusters

source $::env(PROJECT_ROOT)/flow/hooks/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/hooks/spares.tcl
