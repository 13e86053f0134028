# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
# Stages after the tree time the slow and fast corners together. The
# macros have a typical view only, which serves every corner.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env(CELL_LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS)] { read_liberty $lib }
}

# DESIGN
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

# CONSTRAINTS
set ::scan_free 1
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_thread_count $::env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }
proc to_um {value} { expr {double($value) / $::dbu} }

proc macros_matching {master_pattern name_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
