source flow/scripts/setup.tcl

# The port budgets count from the registers' mean clock arrival once the tree
# is built, so the SDC is read again with the layout's parasitics.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
