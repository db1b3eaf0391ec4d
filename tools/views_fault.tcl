# Router driver: the views check's fault model, written with both corners loaded (see flow/views_fault.tcl)
set_thread_count $::env(THREADS)
source flow/setup.tcl
source flow/views_fault.tcl
