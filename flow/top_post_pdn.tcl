# Top grid joins and pins

# Tell whether a box overlaps the gap of a track. A track is the strap's
# span across its direction, the gap the span along it.
proc in_gap {box vertical low high from to} {
  if {$vertical} {
    return [expr {[$box xMin] < $high && [$box xMax] > $low && [$box yMin] < $to && [$box yMax] > $from}]
  }
  return [expr {[$box yMin] < $high && [$box yMax] > $low && [$box xMin] < $to && [$box xMax] > $from}]
}

# Hand VDD the two supply tracks of every eight that it keeps over the
# partitions. Their straps and the vias between them move to VDD, and the
# vias that joined them to the slice rail's other straps and to M7 go.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set always_on [$block findNet VDD]
set always_on_wire [lindex [$always_on getSWires] 0]
set slice_rail [$block findNet VDD_SLICE]
set step [expr {round([dict get $::upper_grid always_on_pitch] * $dbu)}]
set first_x [expr {round(([dict get $::upper_grid supply_x] + [dict get $::upper_grid always_on]) * $dbu)}]
set first_y [expr {round(([dict get $::upper_grid supply_y] + [dict get $::upper_grid always_on]) * $dbu)}]
set moved {}
set removed {}
foreach grid_wire [$slice_rail getSWires] {
  foreach wire [$grid_wire getWires] {
    set column [expr {([$wire xMin] + [$wire xMax]) / 2 - $first_x}]
    set row [expr {([$wire yMin] + [$wire yMax]) / 2 - $first_y}]
    set on_column [expr {$column % $step == 0}]
    set on_row [expr {$row % $step == 0}]
    if {[$wire isVia]} {
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      switch [[$via getBottomLayer] getName] {
        M7 {
          if {$on_row} {
            lappend removed $wire
          }
        }
        M8 {
          if {$on_column && $on_row} {
            lappend moved $wire
          } elseif {$on_column || $on_row} {
            lappend removed $wire
          }
        }
      }
    } else {
      set layer [[$wire getTechLayer] getName]
      if {($layer eq "M9" && $on_column) || ($layer eq "M8" && $on_row)} {
        lappend moved $wire
      }
    }
  }
}
foreach wire $moved {
  if {[$wire isVia]} {
    lassign [$wire getViaXY] x y
    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
    odb::dbSBox_create $always_on_wire $via $x $y STRIPE
  } else {
    odb::dbSBox_create $always_on_wire [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] STRIPE
  }
  odb::dbSBox_destroy $wire
}
foreach wire $removed {
  odb::dbSBox_destroy $wire
}
puts "VDD over the partitions: [llength $moved] straps and vias moved from VDD_SLICE, [llength $removed] vias removed"

# Join the upper grid across the partition edges. Every M8 and M9 track is
# cut where a partition's grid meets the core's, and pdngen ends each piece
# at its last via, up to a pitch short of the edge. Pieces of VSS or VDD
# that follow each other on one track less than 15 um apart are carried
# over the gap by one strap over both. A VDD_SLICE piece is carried across
# a channel to its twin only on the supply bump lines, so that the slice
# rail is one grid behind the bumps while the channels keep VDD on the
# other supply tracks. The VDD piece, vias and pins in such a bridge's way
# are removed.
set halo_gap [expr {15 * $dbu}]
set channel_gap [expr {60 * $dbu}]
set period [expr {round([dict get $::upper_grid period] * 8 * $dbu)}]
set bridges {VDD 0 VSS 0 VDD_SLICE 0}
foreach layer_name {M8 M9} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {$layer_name eq "M9"}]
  set line [expr {round([dict get $::upper_grid [expr {$vertical ? "supply_x" : "supply_y"}]] * $dbu)}]

  # Collect the pieces of each track over every grid
  set pieces {}
  foreach net_name {VDD VSS VDD_SLICE} {
    set net [$block findNet $net_name]
    foreach grid_wire [$net getSWires] {
      foreach wire [$grid_wire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          if {$vertical} {
            dict lappend pieces [list [$wire xMin] [$wire xMax]] [list [$wire yMin] [$wire yMax] $net_name]
          } else {
            dict lappend pieces [list [$wire yMin] [$wire yMax]] [list [$wire xMin] [$wire xMax] $net_name]
          }
        }
      }
    }
  }

  dict for {track spans} $pieces {
    lassign $track low high
    set spans [lsort -integer -index 0 $spans]
    set centre [expr {($low + $high) / 2}]
    set on_line [expr {($centre - $line) % $period == 0}]

    # Pair each piece with the next one of its own net on the track
    set gaps {}
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans [expr {$i - 1}]] start from net_name
      lassign [lindex $spans $i] to end next_name
      if {$net_name eq $next_name && $net_name ne "VDD_SLICE" && $to > $from && $to - $from <= $halo_gap} {
        lappend gaps [list $net_name $start $from $to $end]
      }
    }
    if {$on_line} {
      set slice_spans [lsearch -all -inline -index 2 $spans VDD_SLICE]
      for {set i 1} {$i < [llength $slice_spans]} {incr i} {
        lassign [lindex $slice_spans [expr {$i - 1}]] start from
        lassign [lindex $slice_spans $i] to end
        if {$to > $from && $to - $from <= $channel_gap} {
          lappend gaps [list VDD_SLICE $start $from $to $end]
        }
      }
    }

    foreach gap $gaps {
      lassign $gap net_name start from to end
      if {$net_name eq "VDD_SLICE"} {
        foreach other [$always_on getSWires] {
          foreach wire [$other getWires] {
            if {[$wire isVia]} {
              set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
              set touches [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
            } else {
              set touches [expr {[$wire getTechLayer] eq $layer}]
            }
            if {$touches && [in_gap $wire $vertical $low $high $from $to]} {
              odb::dbSBox_destroy $wire
            }
          }
        }
        foreach bterm [$always_on getBTerms] {
          foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
              if {[$pin_box getTechLayer] eq $layer && [in_gap $pin_box $vertical $low $high $from $to]} {
                odb::dbBox_destroy $pin_box
              }
            }
          }
        }
      }
      set swire [lindex [[$block findNet $net_name] getSWires] 0]
      if {$vertical} {
        odb::dbSBox_create $swire $layer $low $start $high $end STRIPE
      } else {
        odb::dbSBox_create $swire $layer $start $low $end $high STRIPE
      }
      dict incr bridges $net_name
    }
  }
}
puts "Grid bridges: $bridges"

# Make each VDD_SLICE strap on M9 a pin of the block, as the core grid does
# for VDD and VSS, since a macro grid writes no pins
set net [$block findNet VDD_SLICE]
set count 0
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
      set bterm [odb::dbBTerm_create $net [expr {$count ? "VDD_SLICE_$count" : "VDD_SLICE"}]]
      $bterm setSigType POWER
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr count
    }
  }
}
puts "VDD_SLICE pins: $count M9 straps"

source $::env(FLOW_SCRIPTS)/post_pdn.tcl
