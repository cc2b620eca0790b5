# NOTCH
# The south-east corner of the bounding box, W/3 wide and W/4 tall, belongs to the receive header parser.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die dx]
set notch_left [expr {[$die xMin] + 2 * $width / 3}]
set notch_top [expr {[$die yMin] + $width / 4}]

# The core keeps the same margin from the notch walls as from the die edges.
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set core_notch_left [expr {$notch_left - $margin}]
set core_notch_top [expr {$notch_top + $margin}]

# ROWS
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $core_notch_top || [$box xMax] <= $core_notch_left} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {($core_notch_left - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# BLOCKAGES
odb::dbBlockage_create $block $notch_left [$die yMin] [$die xMax] $notch_top
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $notch_left [$die yMin] [$die xMax] $notch_top
  }
}

# INNER CORNER
# Every wire between the two arms passes the notch's inner corner, and the arrival and completion pin rows end there.
# Global routing of pass-17 kept 64 overflows, all in the gcells within 12 um of the corner. A partial
# blockage holds cells there to half density, so that the tracks round the corner carry those wires.
set relief [odb::dbBlockage_create $block [expr {$core_notch_left - [$block micronsToDbu 12]}] \
  [expr {$notch_top - [$block micronsToDbu 6]}] [expr {$notch_left + [$block micronsToDbu 6]}] \
  [expr {$core_notch_top + [$block micronsToDbu 24]}]]
$relief setMaxDensity 50
