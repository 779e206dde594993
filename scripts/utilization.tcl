# Partition utilization

# Open the database
if {![info exists ::env(UTIL_ODB)] || ![file exists $::env(UTIL_ODB)]} {
  puts "utilization: missing database '[expr {[info exists ::env(UTIL_ODB)] ? $::env(UTIL_ODB) : ""}]', set UTIL_ODB"
  exit 2
}
read_db $::env(UTIL_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
puts "Utilization of [$block getName] in $::env(UTIL_ODB)"
if {$core_area <= 0} {
  puts "utilization: the database has no core area"
  exit 2
}

# Clip a box to the core, as {x1 y1 x2 y2} in microns, or nothing outside it
proc core_box {box} {
  set x1 [expr {max([$box xMin], [$::core xMin]) / $::dbu}]
  set y1 [expr {max([$box yMin], [$::core yMin]) / $::dbu}]
  set x2 [expr {min([$box xMax], [$::core xMax]) / $::dbu}]
  set y2 [expr {min([$box yMax], [$::core yMax]) / $::dbu}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

# Sum the area of a union of boxes, one vertical strip at a time
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -real -unique $edges]
  set area 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      set y1 [expr {max($y1, $top)}]
      if {$y2 > $y1} {
        set covered [expr {$covered + $y2 - $y1}]
        set top $y2
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Sort the instances by kind
set kinds {std 0 macro 0 tap 0 fill 0 decap 0}
set areas {std 0.0 macro 0.0 tap 0.0 fill 0.0 decap 0.0}
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set kind macro
    set box [core_box [$inst getBBox]]
    if {[llength $box]} {
      lappend taken $box
    }
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    set kind fill
  } else {
    set kind std
  }
  dict incr kinds $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
if {[dict get $kinds std] == 0} {
  puts "utilization: the database has no standard cells"
  exit 2
}

# Add the hard placement blockages, which hold the keep-out
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [core_box [$blockage getBBox]]
  if {[llength $box]} {
    lappend blocked $box
    lappend taken $box
  }
}
set blocked_area [union_area $blocked]
set taken_area [union_area $taken]
set free_area [expr {$core_area - $taken_area}]
if {$free_area <= 0} {
  puts "utilization: macros and blockages cover the whole core"
  exit 2
}

# Print the table
puts [format "%-36s %8s %12s" kind count "area um2"]
foreach kind {std macro tap fill decap} {
  puts [format "%-36s %8d %12.1f" $kind [dict get $kinds $kind] [dict get $areas $kind]]
}
puts [format "%-36s %8s %12.1f" "core" "" $core_area]
puts [format "%-36s %8d %12.1f" "hard blockages in the core" [llength $blocked] $blocked_area]
puts [format "%-36s %8s %12.1f" "free (core less macros, blockages)" "" $free_area]
set cells_over_core [expr {100.0 * ([dict get $areas std] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]
puts [format "cells, taps and macros over the core: %.1f%%" $cells_over_core]

# Judge the standard cells against the free area
set limit [expr {[info exists ::env(UTIL_MAX_PCT)] ? $::env(UTIL_MAX_PCT) : 70.0}]
set utilization [expr {100.0 * [dict get $areas std] / $free_area}]
if {$utilization > $limit} {
  puts [format "FAIL utilization of the free area %.1f%%, limit %.1f%%" $utilization $limit]
  exit 1
}
puts [format "PASS utilization of the free area %.1f%%, limit %.1f%%" $utilization $limit]
