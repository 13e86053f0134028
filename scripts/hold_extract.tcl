# Extracts the routed layout for the hold check with the kit's RC rules and
# with the resistance of each via cut that the kit's RC settings give. The
# technology LEF gives the cuts no resistance, and the flow's own extraction
# leaves them at zero; the sign-off's extraction counts them.
# Environment: HOLD_LEFS (technology LEF first), HOLD_DEF, RC_TCL, RCX_RULES
# and HOLD_SPEF, the file to write.
foreach lef $::env(HOLD_LEFS) { read_lef $lef }

# RC_TCL gives each cut in kilohms, the database takes ohms.
set cuts 0
set settings [open $::env(RC_TCL)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      puts "Error: $::env(RC_TCL) names the cut $via, which the technology LEF does not have"
      exit 1
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts "cut $via [expr {$kilohms * 1000.0}] ohm"
    incr cuts
  } elseif {[regexp {^\s*set_layer_rc\s+-via} $line]} {
    puts "Error: unparsed cut setting in $::env(RC_TCL): $line"
    exit 1
  }
}
close $settings
if {$cuts == 0} {
  puts "Error: $::env(RC_TCL) gives no cut resistance"
  exit 1
}

read_def $::env(HOLD_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_SPEF)
