# Block database with one pin for each supply

read_db $::env(SUPPLY_SOURCE)
set block [ord::get_db_block]

# Give each supply net one pin, with the shapes of all its pins. The grid
# leaves a net's disjoint straps on pins of their own (VDD_SLICE_1 and on),
# which the abstract and the timing model would write as pins that no
# supply port names.
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set kept [$block findBTerm [$net getName]]
  if {$kept eq "NULL"} {
    utl::error FLW 963 "Supply net [$net getName] has no pin of its own name."
  }
  set merged 0
  foreach bterm [$net getBTerms] {
    if {$bterm eq $kept} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set copy [odb::dbBPin_create $kept]
      $copy setPlacementStatus [$bpin getPlacementStatus]
      foreach box [$bpin getBoxes] {
        odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    odb::dbBTerm_destroy $bterm
    incr merged
  }
  puts "Supply pin [$net getName]: [llength [$kept getBPins]] ports, $merged pins merged into it"
}
if {!$supplies} {
  utl::error FLW 965 "The block has no supply net."
}

write_db $::env(SUPPLY_TARGET)
puts "Block with one pin for each of $supplies supplies: $::env(SUPPLY_TARGET)"
