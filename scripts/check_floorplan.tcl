set failures 0

proc judge {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc same_box {a b} {
  if {[llength $a] != 4 || [llength $b] != 4} {
    return 0
  }
  foreach x $a y $b {
    if {abs($x - $y) > 1e-6} {
      return 0
    }
  }
  return 1
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

source $::env(FLOW_DIR)/bridges.tcl

# DATABASES
set placed $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set placed $::env(CHECK_ODB)
}
read_db $placed
set block [ord::get_db_block]
set synthesised [odb::dbDatabase_create]
odb::read_db $synthesised $::env(RESULTS_DIR)/1_synth.odb
puts "Checking $placed"

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set notch_left [expr {[$die xMin] + 2 * $width / 3}]
set notch_top [expr {[$die yMin] + $width / 4}]
set margin [expr {[$core xMin] - [$die xMin]}]
# The outline was fixed at RTL freeze, so any other die or notch fails.
set frozen {0 0 420 210}
set die_um [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
judge [same_box $die_um $frozen] outline "die [join $die_um { }] um, [join $frozen { }] um expected"
set notch_um {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box xMin] > [$die xMin]} {
    lappend notch_um [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
judge [expr {[llength $notch_um] == 1 && [same_box [lindex $notch_um 0] {280 0 420 105}]}] outline "notch [join $notch_um {, }] um, 280 0 420 105 um expected (140 by 105 um)"

# UTILISATION
# Synthesised cells and macros over the L-shaped core, which keeps the die margin from the notch walls too. The
# outline is fixed, so RTL growth since the freeze shows here. A figure more than 1.5 points off the target passes
# only while signoff/pending lists it under starting_utilisation.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cut_width [expr {[microns [$core xMax]] - [microns $notch_left] + [microns $margin]}]
set cut_height [expr {[microns $notch_top] + [microns $margin] - [microns [$core yMin]]}]
set l_area [expr {$core_area - $cut_width * $cut_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synthesised getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target $::env(START_UTILIZATION)
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set detail [format "%.1f%% (cells %.0f + macros %.0f um2 over the L's %.0f um2), target %s%%" \
  $utilisation $cell_area $macro_area $l_area $target]
set listed 0
set pending [open $::env(PROJECT_DIR)/signoff/pending]
foreach line [split [read $pending] \n] {
  if {[regexp {^starting_utilisation\s} $line]} {
    set listed 1
  }
}
close $pending
if {abs($utilisation - $target) > 1.5 && $listed} {
  puts "MISS utilisation: $detail, listed in signoff/pending"
} else {
  judge [expr {abs($utilisation - $target) <= 1.5}] utilisation $detail
}

# NOTCH
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] [expr {$notch_left - $margin}] [$die yMin] [$die xMax] [expr {$notch_top + $margin}]]} {
    incr rows
  }
}
judge [expr {$rows == 0}] notch_rows "$rows rows reach into the notch or its margin"

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_left && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= $notch_top} {
    set covered 1
  }
}
judge $covered notch_placement "hard placement blockage over the whole notch"

set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_left && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= $notch_top} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [$layer getName]
  }
}
judge [expr {![llength $missing]}] notch_routing "routing layers without a blockage over the notch: [llength $missing] [join $missing]"

# MACROS
set halo_min [$block micronsToDbu $::env(MACRO_ROWS_HALO_X)]
set macros 0
set turned {}
set loose {}
set bare {}
set crowded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    lappend turned "$name [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose "$name [$inst getPlacementStatus]"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_min} {
    lappend bare $name
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [expr {[$box xMin] - $halo_min}] [expr {[$box yMin] - $halo_min}] \
        [expr {[$box xMax] + $halo_min}] [expr {[$box yMax] + $halo_min}]]} {
      lappend crowded $name
      break
    }
  }
}
judge [expr {$macros == 20}] macro_count "$macros macros, 20 expected"
judge [expr {![llength $turned]}] orientation "[llength $turned] macros outside R0, MY, R180 and MX $turned"
judge [expr {![llength $loose]}] macro_fixed "[llength $loose] macros not fixed $loose"
judge [expr {![llength $bare]}] halo "[llength $bare] macros without a $::env(MACRO_ROWS_HALO_X) um halo $bare"
judge [expr {![llength $crowded]}] keepout "[llength $crowded] macros with rows inside their halo $crowded"

# PINS
set strays {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    m_axi_* {set side west}
    arr_* {set side notch_east}
    cpl_* {set side notch_south}
    default {set side north}
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {![llength $boxes]} {
    lappend strays "$name unplaced"
  }
  foreach box $boxes {
    switch $side {
      west {set ok [expr {[$box xMin] == [$die xMin]}]}
      north {set ok [expr {[$box yMax] == [$die yMax]}]}
      notch_east {set ok [expr {[$box xMax] == $notch_left && [$box yMin] >= [$die yMin] && [$box yMax] <= $notch_top}]}
      notch_south {set ok [expr {[$box yMin] == $notch_top && [$box xMin] >= $notch_left && [$box xMax] <= [$die xMax]}]}
    }
    set level [[$box getTechLayer] getRoutingLevel]
    if {!$ok || $level < 2 || $level > 7} {
      lappend strays "$name ([microns [$box xMin]] [microns [$box yMin]] [[$box getTechLayer] getName])"
    }
  }
  incr pins($side) [llength $boxes]
}
foreach side {west north notch_east notch_south} {
  if {![info exists pins($side)]} {
    set pins($side) 0
  }
}
judge [expr {![llength $strays]}] pins [format "west %d, north %d, notch east wall %d, notch south wall %d, off their edge or layers %d %s" \
  $pins(west) $pins(north) $pins(notch_east) $pins(notch_south) [llength $strays] [lrange $strays 0 9]]

# ROUTING LAYERS
judge [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] routing_layers \
  "flow signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M2 to M7 expected"
set low [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge [expr {$low eq "M2" && $high eq "M7"}] routing_layers "database signal layers $low to $high"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
judge [expr {$high_wires == 0}] routing_layers "$high_wires signal wire shapes above M7"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
judge [expr {![llength $floating]}] supply_pins "[llength $floating] supply pins on no net [lrange $floating 0 9]"
foreach net {VDD VSS} {
  judge [expr {![catch {check_power_grid -net $net}]}] supply_grid "$net grid reaches every cell on it"
}

# SCAN
# Every register but those of the reset bridges is a scan flop whose SE is driven from scan_en through buffers only.
set bridges [bridge_registers $::env(RESULTS_DIR)/1_2_yosys.v]
set scan_port [[$block findBTerm scan_en] getNet]
set plain {}
set scan 0
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![string match SDF* [$master getName]]} {
    if {$name ni $bridges} {
      lappend plain $name
    }
    continue
  }
  incr scan
  set net [[$inst findITerm SE] getNet]
  while {$net ne $scan_port && $net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    lappend loose $name
  }
}
judge [expr {[llength $bridges] > 0}] scan_bridges "[llength $bridges] reset-bridge registers kept plain"
judge [expr {![llength $plain]}] scan_flops "$scan scan flops, [llength $plain] plain registers outside the reset bridges [lrange $plain 0 9]"
judge [expr {![llength $loose]}] scan_enable "[llength $loose] scan flops whose SE is not on scan_en [lrange $loose 0 9]"

# SCAN CHAINS
# Sourced last, since it reuses the loop names above.
source $::env(PROJECT_DIR)/scripts/check_chains.tcl

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
