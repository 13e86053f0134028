# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(VIEW_DB)
set_thread_count $::env(THREADS)
set view $::env(VIEW)

# ABSTRACT
# Every layer that the block uses is closed over the whole die, as in the
# platform flow's abstracts, so a top reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $view.lef

# NETLISTS
write_verilog $view.v
write_verilog -include_pwr_gnd ${view}_pg.v
