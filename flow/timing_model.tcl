source flow/settings.tcl

# One corner a session, since the timer mixes the latencies of corners that
# are loaded together.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $results_dir/6_final.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# A copy of the SDC without set_driving_cell keeps the port drivers out of the arcs and the signed-off SDC unchanged.
set views_dir $results_dir/views
file mkdir $views_dir/work
set source [open constraints/$mode.sdc]
set lines [split [read $source] \n]
close $source
set model_sdc $views_dir/work/${mode}_${corner}.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $copy

set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

# MODEL
write_timing_model -library_name aulrx_${mode}_${corner} -cell_name aulrx $views_dir/aulrx_${mode}_${corner}.lib
