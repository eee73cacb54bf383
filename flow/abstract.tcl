source flow/settings.tcl
read_db $results_dir/6_final.odb

# Every metal layer that the block uses is closed over the whole die, so the
# chip's router reaches the block only at its pins.
set views_dir $results_dir/views
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/aulrx.lef
