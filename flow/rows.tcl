# Row cutting

# Cut the rows that overlap a box, keeping whole sites on either side
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x2 || [$box xMax] <= $x1 || [$box yMin] >= $y2 || [$box yMax] <= $y1} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set west_sites [expr {($x1 - $x) / $spacing}]
    set east_x [expr {$x + (($x2 - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
    incr cut
  }
  return $cut
}
