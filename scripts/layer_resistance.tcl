source flow/settings.tcl
set source $results_dir/6_final.odb
if {[info exists ::env(RESISTANCE_SOURCE)]} {
  set source $::env(RESISTANCE_SOURCE)
}
set table build/checks/stack_resistance/database.tsv
if {[info exists ::env(RESISTANCE_TABLE)]} {
  set table $::env(RESISTANCE_TABLE)
}

file delete -force $table

# A technology LEF alone is read into a fresh database, which is how the
# tests hand a known stack to this script.
if {![file isfile $source]} {
  error "$source does not exist"
}
if {[file extension $source] eq ".lef"} {
  read_lef $source
} else {
  read_db $source
}

set tech [ord::get_db_tech]
if {$tech eq "NULL"} {
  error "$source holds no technology"
}
set dbu [$tech getDbUnitsPerMicron]

file mkdir [file dirname $table]
set file [open $table w]
puts $file "# written by scripts/layer_resistance.tcl from $source"
puts $file "layer\ttype\tresistance\twidth_um"
set count 0
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $file [join [list [$layer getName] [$layer getType] [$layer getResistance] \
      [expr {[$layer getWidth] / double($dbu)}]] \t]
    incr count
  }
}
close $file
if {$count == 0} {
  error "$source has no routing or cut layer"
}
puts "layer resistances of $count layers in $table"
