# Top grid joins and pins

# Tell whether a box overlaps the gap of a track. A track is the strap's
# span across its direction, the gap the span along it.
proc in_gap {box vertical low high from to} {
  if {$vertical} {
    return [expr {[$box xMin] < $high && [$box xMax] > $low && [$box yMin] < $to && [$box yMax] > $from}]
  }
  return [expr {[$box yMin] < $high && [$box yMax] > $low && [$box xMin] < $to && [$box xMax] > $from}]
}

# Join the partitions' grids across the channels, and to the always-on VSS
# grid, so that each rail is one grid as it is behind the bumps. A strap of
# VDD_SLICE or VSS that stops at a partition edge and meets its twin on the
# same track across a gap is carried over the gap by one strap over both
# pieces. The VDD strap pieces, vias and pins in its way are removed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set always_on [$block findNet VDD]
set bridges 0
foreach net_name {VDD_SLICE VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach layer_name {M8 M9} {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {$layer_name eq "M9"}]

    # Collect the pieces of each track over every grid of the net
    set pieces {}
    foreach grid_wire [$net getSWires] {
      foreach wire [$grid_wire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          if {$vertical} {
            dict lappend pieces [list [$wire xMin] [$wire xMax]] [list [$wire yMin] [$wire yMax]]
          } else {
            dict lappend pieces [list [$wire yMin] [$wire yMax]] [list [$wire xMin] [$wire xMax]]
          }
        }
      }
    }

    # Bridge each gap of up to 60 um between neighbouring pieces
    dict for {track spans} $pieces {
      lassign $track low high
      set spans [lsort -integer -index 0 $spans]
      for {set i 1} {$i < [llength $spans]} {incr i} {
        lassign [lindex $spans [expr {$i - 1}]] start from
        lassign [lindex $spans $i] to end
        if {$to <= $from || $to - $from > 60000} {
          continue
        }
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
        if {$vertical} {
          odb::dbSBox_create $swire $layer $low $start $high $end STRIPE
        } else {
          odb::dbSBox_create $swire $layer $start $low $end $high STRIPE
        }
        incr bridges
      }
    }
  }
}
puts "Grid bridges: $bridges across the channels"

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
