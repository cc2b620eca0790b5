set target 52.0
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

proc area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
}

# Overlap of two boxes given as {x1 y1 x2 y2}, in um2.
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? [microns $dx] * [microns $dy] : 0.0}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $::env(CHECK_ODB)"

# L-SHAPED CORE
# The notch is the hard placement blockage in the die's south-east corner. The core keeps its die margin from the
# notch walls too, so the L is the core box less the notch grown by that margin.
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box xMin] > [$die xMin]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $notch]} {
  puts "FAIL notch: no hard placement blockage in the die's south-east corner, so the L cannot be measured"
  puts "UTILISATION CHECK FAILED: 1 items"
  exit 1
}
set margin [expr {[$core xMin] - [$die xMin]}]
lassign $notch notch_left notch_bottom notch_right notch_top
set cut [list [expr {$notch_left - $margin}] [$core yMin] [$core xMax] [expr {$notch_top + $margin}]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set l_area [expr {[area $core_box] - [overlap $core_box $cut]}]

# AREAS IN THE L
# Logic is every standard cell but taps, fill and decap. Utilisation counts logic, taps and macros, as the sign-off
# placement figures do, but over the L rather than the core box.
set logic 0.0
set taps 0.0
set filler 0.0
set macros 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set size [area $corners]
  if {[overlap $corners $die_box] < $size - 1e-6 || [overlap $corners $cut] > 0} {
    lappend outside [$inst getName]
  }
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $size}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} {
    set filler [expr {$filler + $size}]
  } else {
    set logic [expr {$logic + $size}]
  }
}
set utilisation [expr {100.0 * ($logic + $taps + $macros) / $l_area}]
set box_utilisation [expr {100.0 * ($logic + $taps + $macros) / [area $core_box]}]
judge [expr {![llength $outside]}] inside_l "[llength $outside] instances reach into the notch, its margin or out of the die [lrange $outside 0 9]"
puts [format "NOTE layout: L core %.0f um2 (box %.0f less %.0f), logic %.0f, taps %.0f, macros %.0f, fill and decap %.0f um2" \
  $l_area [area $core_box] [overlap $core_box $cut] $logic $taps $macros $filler]
puts [format "NOTE utilisation: %.1f%% of the L (%.1f%% of the core box)" $utilisation $box_utilisation]

# STARTING UTILISATION
# Synthesised cells and macros over the L. The outline was fixed at RTL freeze (a 420 by 210 um die), so the figure
# is what the RTL gives on it. More than 1.5 points off the target passes only while signoff/pending lists it under
# starting_utilisation.
set synthesised [odb::dbDatabase_create]
odb::read_db $synthesised $::env(CHECK_SYNTH_ODB)
set synthesis_area 0.0
foreach inst [[[$synthesised getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synthesis_area [expr {$synthesis_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
judge [expr {abs([microns [$die dx]] - 420) < 1e-6 && abs([microns [$die dy]] - 210) < 1e-6}] outline \
  [format "die %.2f by %.2f um, 420 by 210 um expected" [microns [$die dx]] [microns [$die dy]]]
set start [expr {100.0 * ($synthesis_area + $macros) / $l_area}]
set detail [format "%.2f%% (synthesised cells %.0f + macros %.0f um2 over the L), target %.0f%%" \
  $start $synthesis_area $macros $target]
set listed 0
set pending [open [file join [file dirname [info script]] .. signoff pending]]
foreach line [split [read $pending] \n] {
  if {[regexp {^starting_utilisation\s} $line]} {
    set listed 1
  }
}
close $pending
if {$synthesis_area > 0 && abs($start - $target) > 1.5 && $listed} {
  puts "MISS start: $detail, listed in signoff/pending"
} else {
  judge [expr {$synthesis_area > 0 && abs($start - $target) <= 1.5}] start $detail
}

if {$failures} {
  puts "UTILISATION CHECK FAILED: $failures items"
  exit 1
}
puts "UTILISATION CHECK PASSED"
