# Buffered paths through the top's free area

# The slices cover most of the die, so a straight line between two points
# of the top often crosses one. These procedures lay a grid over the core,
# find the shortest paths through the cells that no macro or hard blockage
# covers, and build a tree of buffers along them. Hook scripts are sourced
# inside a procedure, so the grid and the search live in globals.

# Lay the grid, PITCH um a cell, and mark the free cells
proc path_grid {pitch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {round($pitch * [$block getDbUnitsPerMicron])}]
  set columns [expr {[$core dx] / $pitch}]
  set rows [expr {[$core dy] / $pitch}]
  set ::path_grid [list $pitch $columns $rows [$core xMin] [$core yMin]]
  array unset ::path_free
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set ::path_free($i,$j) 1
    }
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    set i1 [expr {max(0, ([$box xMin] - [$core xMin]) / $pitch)}]
    set i2 [expr {min($columns - 1, ([$box xMax] - [$core xMin]) / $pitch)}]
    set j1 [expr {max(0, ([$box yMin] - [$core yMin]) / $pitch)}]
    set j2 [expr {min($rows - 1, ([$box yMax] - [$core yMin]) / $pitch)}]
    for {set i $i1} {$i <= $i2} {incr i} {
      for {set j $j1} {$j <= $j2} {incr j} {
        unset -nocomplain ::path_free($i,$j)
      }
    }
  }
}

# Find the free cell nearest a point (database units)
proc path_cell {x y} {
  lassign $::path_grid pitch columns rows x0 y0
  set i [expr {min($columns - 1, max(0, ($x - $x0) / $pitch))}]
  set j [expr {min($rows - 1, max(0, ($y - $y0) / $pitch))}]
  for {set radius 0} {$radius < max($columns, $rows)} {incr radius} {
    for {set di -$radius} {$di <= $radius} {incr di} {
      foreach dj [lsort -unique [list [expr {$radius - abs($di)}] [expr {abs($di) - $radius}]]] {
        if {[info exists ::path_free([expr {$i + $di}],[expr {$j + $dj}])]} {
          return "[expr {$i + $di}],[expr {$j + $dj}]"
        }
      }
    }
  }
  utl::error FLW 1021 "No free grid cell near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um."
}

# Give the centre of a cell (database units)
proc path_point {cell} {
  lassign $::path_grid pitch columns rows x0 y0
  lassign [split $cell ,] i j
  return [list [expr {$x0 + $i * $pitch + $pitch / 2}] [expr {$y0 + $j * $pitch + $pitch / 2}]]
}

# Find the shortest free path from one cell to every other, as a parent
# for each cell
proc path_search {from} {
  array unset ::path_parent
  set ::path_parent($from) ""
  set frontier [list $from]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      lassign [split $cell ,] i j
      foreach key [list [expr {$i + 1}],$j [expr {$i - 1}],$j $i,[expr {$j + 1}] $i,[expr {$j - 1}]] {
        if {[info exists ::path_free($key)] && ![info exists ::path_parent($key)]} {
          set ::path_parent($key) $cell
          lappend next $key
        }
      }
    }
    set frontier $next
  }
}

# Create a placed buffer between two nets, centred on a point
proc path_buffer {master name point input output} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  lassign $point x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$site getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Build a tree of buffers from a net at the search's start cell to a list
# of ends (a name and a cell each). The paths share their cells up to where
# they part; a buffer stands at every fork and after every STEP um of wire.
# Each net takes the signal type TYPE. Returns the number of buffers and a
# dict from each end's name to the net that reaches its cell.
proc path_tree {source ends step master prefix type} {
  set block [ord::get_db_block]
  set pitch [lindex $::path_grid 0]
  set step [expr {round($step * [$block getDbUnitsPerMicron])}]
  array set children {}
  array set names {}
  set root ""
  foreach {name cell} $ends {
    if {![info exists ::path_parent($cell)]} {
      utl::error FLW 1022 "No free path reaches $name."
    }
    lappend names($cell) $name
    set key $cell
    while {$::path_parent($key) ne ""} {
      set up $::path_parent($key)
      if {![info exists children($up)] || [lsearch -exact $children($up) $key] < 0} {
        lappend children($up) $key
      }
      set key $up
    }
    set root $key
  }
  set count 0
  set reached {}
  set todo [list [list $root $source 0]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry key net length
    if {[info exists names($key)]} {
      foreach name $names($key) {
        dict set reached $name $net
      }
    }
    if {![info exists children($key)]} {
      continue
    }
    if {$length + $pitch > $step || [llength $children($key)] > 1} {
      set out [odb::dbNet_create $block ${prefix}_net_[incr count]]
      $out setSigType $type
      path_buffer $master ${prefix}_$count [path_point $key] $net $out
      set net $out
      set length 0
    }
    foreach child $children($key) {
      lappend todo [list $child $net [expr {$length + $pitch}]]
    }
  }
  return [list $count $reached]
}
