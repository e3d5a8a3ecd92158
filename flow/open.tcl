# Stage start from the last checkpoint

source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)
foreach lib $::env(SS_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)
set ::free_test_pins 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
