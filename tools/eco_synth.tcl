set out_dir [lindex $argv 0]
file mkdir $out_dir

# LIBRARIES
# Only the spare cells' types may be used, and the patch's ports need no
# buffers of their own.
set_thread_count $::env(THREADS)
foreach lib $::env(CELL_LIBS_SLOW) { read_liberty $lib }
set_dont_use *
unset_dont_use $::env(ECO_GATES)
set_port_buffer -none

# DESIGN
read_rtl -top qps_eco_patch $::env(ECO_PATCH)

# CONSTRAINTS
read_sdc $::env(ECO_SDC)

# BUILD
synthesize -effort high
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/patch.synth.v
