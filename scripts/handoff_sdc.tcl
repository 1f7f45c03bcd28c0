source flow/setup.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set mode $::env(MODE)

# The port budgets count from a register near the mean clock arrival, which is chosen here at SS, the
# corner of the setup sign-off, and written by name, so the file needs nothing but the netlist.
read_libraries SS
read_db $build/9_final.odb
read_spef $build/final.spef
set sdc_mode $mode
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
