# LIBRARIES
# All three corners are timed, so that the register which the port budgets
# count from is the one nearest the mean clock arrival at every corner.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(CELL_LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
}

# DESIGN
read_db $::env(VIEW_DB)
foreach corner $corners { read_spef -corner $corner $::env(VIEW_SPEF) }
set_thread_count $::env(THREADS)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_OUT)
