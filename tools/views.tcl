# Router driver: hand-off views of one corner (see flow/views.tcl)
set_thread_count $::env(THREADS)
source flow/setup.tcl
# Reading the functional SDC into its own mode drops what the first read set (STA-3451)
check_run -allow STA-3451 {}
source flow/views.tcl
