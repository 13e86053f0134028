set out_dir [lindex $argv 0]
file mkdir $out_dir

# LIBRARIES
# The first library sets the time unit (ps); the macros' views are in ns,
# so they come last.
set_thread_count $::env(THREADS)
foreach lib $::env(CELL_LIBS_SLOW) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] { read_lef $lef }
set_dont_use $::env(DONT_USE)

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so that the netlist pairs with
# the RTL register by register in equivalence and in the sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
set ::scan_free 1
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# The RTL instantiates its clock gates. Keep every one, even where its
# enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$::env(TOP).synth.v
