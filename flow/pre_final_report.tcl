# Before the final report

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# without one, which stops the drop analysis with PSM-0021 once straps stand
# there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Rename each net that has the name of a cell. The shift hold repair gives
# its buffers and their output nets one name (flow/shift_hold.tcl), and
# write_verilog then declares both, which no simulator or sign-off reader
# takes. The first routed top on the closed slice had 224 such pairs.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    utl::error FLW 1041 "Net $name shares its name with a cell and cannot be renamed."
  }
  incr renamed
}
puts "Nets renamed apart from the cells of the same name: $renamed"
