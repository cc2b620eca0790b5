# STOCK METRICS
# From the tree on, scan_en gates clocks ahead of the reference pin of its own input delay, and report_checks -from it
# never ends. The stock metrics are skipped from here to the final report, and our own hooks report instead.
set ::env(SKIP_REPORT_METRICS) 1

# ROOT DRIVERS
# A strong buffer at each clock pin drives the trunk down to the tree's root. Left to the tree builder, the pin's net
# got five small repeaters and 170 ps. Once legal it is made firm, so that no later legalisation moves it off the pin.
# It becomes an inverter when the tree below it would otherwise invert the clock.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::root_clocks [dict create]
set root_buffers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set pin_net [$port getNet]
    set root [odb::dbNet_create $block [$pin_net getName]_root]
    $root setSigType CLOCK
    foreach iterm [$pin_net getITerms] {
      $iterm connect $root
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] [$pin_net getName]_root_buffer]
    [$driver findITerm A] connect $pin_net
    [$driver findITerm Y] connect $root
    set box [lindex [$port getBPins] 0]
    $driver setLocation [[$box getBBox] xMin] [[$box getBBox] yMin]
    $driver setPlacementStatus PLACED
    lappend root_buffers $driver
    dict set ::root_clocks [$root getName] [get_name $clock]
  }
}

# LEAF DRIVERS
# Every register hangs one cell below the tree's taps: its clock gate if it is gated, a BUFx5 if it is free. The
# enable's setup counts in full against each copy's own clock edge, and at the slow corner an ICGx5 needs 52 ps on a
# rising enable and 39 ps on a falling one, where an ICGx8DC needs 86 and 60 ps. ICGx5 switches 10 to 15 ps later, and
# BUFx5 has its output stage, so the two stay within 2 ps of each other over 5 to 20 fF at both corners. Both reach the
# 60 ps slew limit near 22 fF at the slow corner, so a free cluster or a gate copy whose estimated load exceeds 16 fF
# is halved until it does not, and each half of a gate copy gets a copy of the gate beside it. The estimate runs about
# 15% above the timer's, and at 20 fF a copy of 20 registers still reached 61 ps at its far end. Clusters hold at most
# 24 registers within 60 um. A macro clock pin loads about 25 fF and gets a BUFx12f at the pin.
# Gate placement holds a copy near its enable logic when the enable has little slack, so a gate whose registers lie
# away from it or apart drives them through a BUFx12f at each cluster, with a BUFx12f every 60 um on the way, and each
# further cluster gets a copy of the gate. Such a gate is held back, and the tree feeds it one level above the taps,
# so that its buffer takes the place of a tap. Fed from a tap like the other gates, the 457 registers behind held-back
# gates on pass-8 were the latest of the clock, 13 ps after the next. An ICGx5 driving about 90 um of wire to its
# buffer gave 60 to 63 ps at the buffer on pass-9, so the span is 60 um rather than the 100 um that ICGx8DC allowed.
# Gates are never moved here.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx5_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_size 24
set leaf_extent [expr {60 * $units}]
set leaf_load 16 ;# fF
set leaf_reach [expr {20 * $units}]
set tap_load 40 ;# fF
set tap_extent [expr {40 * $units}]
set ::tree_group_load 35 ;# fF

proc halve {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc extent {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_leaf {sinks size limit} {
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && [extent $sinks] <= $limit)} {
    return [list $sinks]
  }
  return [concat {*}[lmap part [halve $sinks] {split_leaf $part $size $limit}]]
}

set ::tree_wire_cap 0.17 ;# fF per um
set ::tree_pin_caps [dict create]

proc input_cap {iterm} {
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::tree_pin_caps $key]} {
    dict set ::tree_pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [dict get $::tree_pin_caps $key]
}

# Pin and wire load of a net over the loads, in fF, with its driver at the middle.
proc net_load {loads} {
  set wire [expr {[extent $loads] * max(1.0, 0.6 * sqrt([llength $loads] + 1)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {$::tree_wire_cap * $wire + [tcl::mathop::+ {*}[lmap load $loads {input_cap [lindex $load 2]}]]}]
}

proc split_load {loads limit reach} {
  if {[llength $loads] == 1 || ([net_load $loads] <= $limit && [extent $loads] <= $reach)} {
    return [list $loads]
  }
  return [concat {*}[lmap part [halve $loads] {split_load $part $limit $reach}]]
}

proc centre {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  return $sinks
}

proc drive {block master name loads} {
  set driver [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach load $loads {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $net
  }
  $driver setLocation {*}[centre $loads]
  $driver setPlacementStatus PLACED
  return $driver
}

# A copy of a gate at the gate's place, on its clock and enables, that takes over the given loads.
proc gate_copy {block gate loads} {
  set index 1
  set name [$gate getName]_part
  while {[$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$index]
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$copy findITerm $pin] connect $net
    }
  }
  set net [odb::dbNet_create $block [$copy getName]]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach load $loads {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $net
  }
  $copy setLocation {*}[$gate getLocation]
  $copy setPlacementStatus PLACED
  return $copy
}

proc feed {block master net loads name} {
  set driver [drive $block $master $name $loads]
  [$driver findITerm A] connect $net
  lassign [centre $loads] x y
  return [list $x $y [$driver findITerm A]]
}

# A point at a given distance along the path from one point to another, first across and then up or down.
proc along {from to distance} {
  lassign $from fx fy
  lassign $to tx ty
  set across [expr {abs($tx - $fx)}]
  if {$distance <= $across} {
    return [list [expr {$fx + ($tx >= $fx ? $distance : -$distance)}] $fy]
  }
  return [list $tx [expr {$fy + ($ty >= $fy ? 1 : -1) * ($distance - $across)}]]
}

# Repeaters at even steps of at most the span from a driver's point to one load, so that no wire of the clock is
# longer than the span. Each drives the next, and the first is joined to the driver's net.
proc relay {block net from load span master name} {
  set distance [expr {abs([lindex $load 0] - [lindex $from 0]) + abs([lindex $load 1] - [lindex $from 1])}]
  set count [expr {int(ceil(double($distance) / $span)) - 1}]
  set next $load
  for {set step $count} {$step >= 1} {incr step -1} {
    lassign [along $from [lrange $load 0 1] [expr {$distance * $step / ($count + 1)}]] x y
    set repeater [drive $block $master ${name}_$step [list $next]]
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    set next [list $x $y [$repeater findITerm A]]
  }
  if {$count > 0} {
    [lindex $next 2] connect $net
  }
  return [expr {max($count, 0)}]
}

set ::held_gates {}
set leaves [dict create]
set leaf_count 0
set gate_repeaters 0
set gate_relays 0
set gate_copies 0
set relay_span [expr {60 * $units}]
dict for {root clock} $::root_clocks {
  set inputs {}
  set gates {}
  set registers {}
  set macro_pins {}
  foreach sink [input_sinks [$block findNet $root]] {
    set inst [[lindex $sink 2] getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $sink
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $sink
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $sink
    }
  }

  foreach sink $gates {
    set gate [[lindex $sink 2] getInst]
    $gate swapMaster $gate_master
    lappend inputs $sink
    set gated [[$gate findITerm GCLK] getNet]
    set clusters [split_leaf [input_sinks $gated] $leaf_size $leaf_extent]
    lassign [centre [lindex $clusters 0]] x y
    if {[llength $clusters] > 1 || abs($x - [lindex $sink 0]) + abs($y - [lindex $sink 1]) > $leaf_reach} {
      set driver $gate
      foreach cluster $clusters {
        if {[lsearch -exact $::held_gates $driver] >= 0} {
          set driver [gate_copy $block $gate {}]
          lappend inputs [list {*}[lrange $sink 0 1] [$driver findITerm CLK]]
          incr gate_copies
        }
        lappend ::held_gates $driver
        set net [[$driver findITerm GCLK] getNet]
        set leaf [feed $block $buffer_master $net $cluster clock_leaf_[incr leaf_count]]
        incr gate_repeaters
        incr gate_relays [relay $block $net [lrange $sink 0 1] $leaf $relay_span $buffer_master clock_relay_$leaf_count]
      }
      continue
    }
    foreach part [lrange [split_load [input_sinks $gated] $leaf_load $leaf_extent] 1 end] {
      set copy [gate_copy $block $gate $part]
      lappend inputs [list {*}[lrange $sink 0 1] [$copy findITerm CLK]]
      incr gate_copies
    }
  }

  foreach cluster [split_leaf $registers $leaf_size $leaf_extent] {
    foreach part [split_load $cluster $leaf_load $leaf_extent] {
      set buffer [drive $block $leaf_master clock_leaf_[incr leaf_count] $part]
      lappend inputs [list {*}[centre $part] [$buffer findITerm A]]
    }
  }
  foreach pin $macro_pins {
    set buffer [drive $block $buffer_master clock_leaf_[incr leaf_count] [list $pin]]
    lappend inputs [list {*}[lrange $pin 0 1] [$buffer findITerm A]]
  }
  dict set leaves $root [lmap input $inputs {list {*}[lrange [[lindex $input 2] getAvgXY] 1 2] [lindex $input 2]}]
  puts "Clock $root: [llength $inputs] leaf drivers, [llength $gates] of them clock gates, [llength $macro_pins] macro clock pins"
}
puts "Buffers below clock gates at their clusters: $gate_repeaters, with $gate_relays repeaters on the way"
puts "Gate copies added for heavy or scattered loads: $gate_copies"

# CLOCK TREE
# The tree above the leaf drivers is built here. The tree builder's own put ten cells between the pin and a register,
# and its clusters left some drivers on long wires. Leaf drivers are cut into taps of at most 40 fF within 40 um. The
# box of a clock's taps is then halved across its longer side until boxes are 60 um or less, so that every tap sits at
# the same depth. Each box's driver stands at the point of the box's taps nearest its parent's driver, starting from
# the root buffer at the clock pin, so that the clock runs from the pin to every tap without turning back. With the
# drivers in the middle of their boxes, the north of the block was reached through the die's centre, 125 um further
# than its distance from the pin, and the north-east boxes were the latest of the clock. Branches are then as long as
# the taps' distance from the pin, and the padding below evens them out. Groups of taps of at most 35 fF are driven by
# inverters at the groups' middles, and a box driver near the taps whose load exceeds 40 fF drives its children through
# parts of at most 40 fF, since driven from the box's corner such a net had 120 to 135 ps of slew at its far end.
# Those drivers' branches are repeated every 50 um rather than 80, which took their worst far end from 85 to 77 ps of
# slew with global-route parasitics.
# An INVx13 takes 22 to 32 ps at 20 to 40 fF at the slow corner, and a BUFx24 38 to 43 ps, so inverters drive every
# load up to 40 fF and a BUFx24, with a third of an INVx13's input capacitance, only the heavier ones. Each cell is
# sized by its load on M6 and M7. Halving down to 45 um boxes put eight cells between the pin's root buffer and a tap,
# each driving 20 to 30 fF, and those levels alone took 190 ps of pass-8's 413 ps.
set ::tree_cells {}
set ::tree_taps [dict create]
set ::trunk_span [expr {80 * $units}]
set ::box_span [expr {50 * $units}]
set box_extent [expr {60 * $units}]
set ::part_load 40 ;# fF
set ::part_depth 4

proc tree_cell {block loads name kind {place {}}} {
  set points $loads
  if {[llength $place]} {
    lappend points [list {*}[lrange $place 0 1] ""]
  }
  set load [net_load $loads]
  if {[llength $place]} {
    set load [expr {$load + $::tree_wire_cap * ([extent $points] - [extent $loads]) / [$block getDbUnitsPerMicron]}]
  }
  # With global-route parasitics the loads came out larger than this estimate, and cells sized to it drove 55 to 90 ps
  # of slew at their own pins, so each size covers less load than its tables would allow.
  if {$kind eq "tap"} {
    set cell [expr {$load <= 20 ? "BUFx12f" : ($load <= 35 ? "BUFx16f" : "BUFx24")}]
  } elseif {$kind eq "relay"} {
    set cell [expr {$load <= 40 ? "INVx13" : "BUFx24"}]
  } else {
    set cell [expr {$load <= 15 ? "INVx11" : ($load <= 40 ? "INVx13" : "BUFx24")}]
  }
  set driver [drive $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_L] $name $loads]
  if {$kind eq "tap"} {
    dict set ::tree_taps [$driver getName] 1
  } else {
    lappend ::tree_cells $driver
  }
  if {[llength $place]} {
    $driver setLocation {*}[lrange $place 0 1]
  } else {
    set place [centre $loads]
  }
  return [list {*}[lrange $place 0 1] [$driver findITerm A]]
}

proc inside {loads box last} {
  lassign $box x0 y0 x1 y1
  lassign $last lx1 ly1
  set found {}
  foreach load $loads {
    lassign $load x y
    if {$x >= $x0 && $y >= $y0 && ($x < $x1 || $x1 == $lx1) && ($y < $y1 || $y1 == $ly1)} {
      lappend found $load
    }
  }
  return $found
}

proc nearest {point loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  lassign $point x y
  set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  return [list $x $y]
}

proc tree_box {block taps box ways name depth from} {
  if {![llength $ways]} {
    set index 0
    set groups [split_load $taps $::tree_group_load [expr {1 << 30}]]
    return [lmap group $groups {tree_cell $block $group ${name}_[incr index] trunk}]
  }
  lassign $box x0 y0 x1 y1
  if {[lindex $ways 0] eq "x"} {
    set middle [expr {($x0 + $x1) / 2}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
  }
  set here [nearest $from $taps]
  set children {}
  set index 0
  foreach half $halves {
    set half_taps [inside $taps $half [lrange $box 2 3]]
    if {[llength $half_taps]} {
      lappend children {*}[tree_box $block $half_taps $half [lrange $ways 1 end] ${name}_$index [expr {$depth + 1}] $here]
    }
    incr index
  }
  if {$depth >= $::part_depth && [net_load $children] > $::part_load} {
    set index 0
    set children [lmap part [split_load $children $::part_load [expr {1 << 30}]] \
      {tree_cell $block $part ${name}_part_[incr index] trunk [nearest $here $part]}]
  }
  set span [expr {$depth >= $::part_depth ? $::box_span : $::trunk_span}]
  set index 0
  set children [lmap child $children {trunk_relay $block $child $here ${name}_relay_[incr index] $span}]
  return [list [tree_cell $block $children $name trunk $here]]
}

# Branches longer than the span get repeaters of the trunk's kind, at the same points in every branch of a level.
# Without them the top level's wire ran 350 um with its detours and the far inverter saw 246 ps of slew.
proc trunk_relay {block child from name {span 0}} {
  set span [expr {$span ? $span : $::trunk_span}]
  set distance [expr {abs([lindex $child 0] - [lindex $from 0]) + abs([lindex $child 1] - [lindex $from 1])}]
  set count [expr {int(ceil(double($distance) / $span)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set point [along $from [lrange $child 0 1] [expr {$distance * $step / ($count + 1)}]]
    set child [tree_cell $block [list $child] ${name}_$step relay $point]
  }
  return $child
}

# PARITY
# Loads over 40 fF take a BUFx24 rather than an inverter, so branches can differ in their count of inverters. The
# driver of each group of taps becomes a buffer or an inverter of about its strength, whichever leaves the taps'
# clock true. Turning taps into inverters instead tripled their input capacitance after the groups had been sized,
# and group drivers then took up to 65 ps.
set ::parity_swap {INVx11 BUFx16f INVx13 BUFx24 BUFx24 INVx13 BUFx16f INVx11}

proc tree_parity {net parity} {
  set turned 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $::tree_cells $inst] < 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    set output [[$inst findITerm Y] getNet]
    set drives_taps 0
    foreach load [$output getITerms] {
      set name [[$load getInst] getName]
      if {[$load isInputSignal] && ([dict exists $::tree_taps $name] || [dict exists $::held_inputs $name])} {
        set drives_taps 1
      }
    }
    if {$drives_taps && [string match INV* $master] != $parity} {
      set master [dict get $::parity_swap [lindex [split $master _] 0]]_ASAP7_75t_L
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr turned
    }
    incr turned [tree_parity $output [expr {[string match INV* $master] ? 1 - $parity : $parity}]]
  }
  return $turned
}

set ::held_inputs [dict create]
dict for {root inputs} $leaves {
  set taps {}
  set held {}
  set rest {}
  foreach input $inputs {
    set inst [[lindex $input 2] getInst]
    if {[lsearch -exact $::held_gates $inst] >= 0} {
      lappend held $input
      dict set ::held_inputs [$inst getName] 1
    } else {
      lappend rest $input
    }
  }
  foreach cluster [split_load $rest $tap_load $tap_extent] {
    lappend taps [tree_cell $block $cluster ${root}_tap_[llength $taps] tap]
  }
  lappend taps {*}$held
  set xs [lmap tap $taps {lindex $tap 0}]
  set ys [lmap tap $taps {lindex $tap 1}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set width [expr {[lindex $box 2] - [lindex $box 0]}]
  set height [expr {[lindex $box 3] - [lindex $box 1]}]
  set ways {}
  while {max($width, $height) > $box_extent} {
    if {$width >= $height} {
      lappend ways x
      set width [expr {$width / 2}]
    } else {
      lappend ways y
      set height [expr {$height / 2}]
    }
  }
  set root_net [$block findNet $root]
  lassign [[[$root_net getFirstOutput] getInst] getLocation] root_x root_y
  set top [tree_box $block $taps $box $ways ${root}_tree 0 [list $root_x $root_y]]
  if {[llength $top] > 1} {
    set top [list [tree_cell $block $top ${root}_tree trunk]]
  }
  set top [trunk_relay $block [lindex $top 0] [list $root_x $root_y] ${root}_relay]
  [lindex $top 2] connect $root_net
  lappend ::tree_cells [[$root_net getFirstOutput] getInst]
  set inverting [tree_parity $root_net 0]
  puts "Clock $root: [llength $taps] taps ([llength $held] held-back gates), halved [join $ways {}] above them,\
    $inverting group drivers turned for parity"
}

# The flow clones every clock inverter at each of its loads, which would undo the tree, unless it is dont_touch.
# global_connect skips dont_touch cells (ODB-0383), so their supply pins are joined first. Without that, every cell
# of the tree was left without VDD and VSS.
global_connect
foreach cell [concat $::tree_cells [lmap tap [dict keys $::tree_taps] {$block findInst $tap}]] {
  $cell setDoNotTouch 1
}
detailed_placement
foreach driver $root_buffers {
  $driver setPlacementStatus FIRM
}

# TRUNK WIRES
set_wire_rc -clock -layers $::env(CLOCK_TRUNK_LAYERS)

# SKEW PADDING
# Branches differ in length, load and wire, so the registers' clock arrives over about 180 ps at the slow corner before
# padding, the boxes nearest the pin first. Once the tree stands, each box driver three levels below the root, then
# each group driver and then each leaf driver whose latest register is early by more than a step gets BUFx4f in front
# of it, about 28 ps each, up to four at the boxes and three below. A held-back gate is padded as a leaf driver. The
# latest register of the clock sets the target, so padding adds no insertion delay. Macro clock pins are padded last,
# by their own timing (MACRO CLOCKS below).
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pad_step 28 ;# ps
set pad_limit 3
set box_pad_limit 4
set ::pad_depth 3
set pad_margin 10 ;# ps

# Names from odb carry brackets that get_pins would read as a pattern, so they are escaped.
proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  regsub -all {([^\\])\[} $name {\1\\[} name
  regsub -all {([^\\])\]} $name {\1\\]} name
  return [get_property [get_pins $name] arrival_max_rise]
}

proc output_net {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [[$inst findITerm $pin] getNet]
}

# The latest arrival at a register or macro clock pin below a net, through the buffers and gates on the way.
proc sink_arrival {net} {
  set latest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set latest [expr {max($latest, [sink_arrival [output_net [$iterm getInst]]])}]
    } else {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  return $latest
}

# Each entry is an input to pad in front of, the latest arrival below it and whether it drives a macro clock pin.
proc pad_entries {root level} {
  set block [ord::get_db_block]
  set entries {}
  if {$level eq "box"} {
    foreach cell $::tree_cells {
      if {[regexp "^${root}_tree(_\\d+)\{$::pad_depth\}\$" [$cell getName]]} {
        dict set entries [$cell getName] [list [$cell findITerm A] [sink_arrival [output_net $cell]] 0]
      }
    }
    return [dict values $entries]
  }
  foreach tap [dict keys $::tree_taps] {
    if {![string match ${root}_tap_* $tap]} {
      continue
    }
    set tap_input [[$block findInst $tap] findITerm A]
    if {$level eq "group"} {
      set group [[[$tap_input getNet] getFirstOutput] getInst]
      dict set entries [$group getName] [list [$group findITerm A] [sink_arrival [output_net $group]] 0]
      continue
    }
    foreach iterm [[[[$block findInst $tap] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [output_net [$iterm getInst]]
        set macro 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            set macro 1
          }
        }
        dict set entries [[$iterm getInst] getName] [list $iterm [sink_arrival $net] $macro]
      }
    }
  }
  if {$level eq "leaf"} {
    foreach gate $::held_gates {
      set clock_pin [$gate findITerm CLK]
      if {[string match ${root}_* [[[[$clock_pin getNet] getFirstOutput] getInst] getName]]} {
        dict set entries [$gate getName] [list $clock_pin [sink_arrival [output_net $gate]] 0]
      }
    }
  }
  return [dict values $entries]
}

proc pad {iterm count} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set pad [odb::dbInst_create $block $::pad_master clock_pad_[llength $::pads]]
    set net [odb::dbNet_create $block [$pad getName]]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$iterm getNet]
    [$pad findITerm Y] connect $net
    # A group driver is dont_touch, and odb refuses to move its pins until that is lifted.
    set owner [$iterm getInst]
    set touch [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $owner setDoNotTouch $touch
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    lappend ::pads $pad
    set iterm [$pad findITerm A]
  }
}

set_propagated_clock [all_clocks]
set ::pad_master $pad_master
set ::pads {}
set macro_leaves [dict create]
foreach level {box group leaf} {
  estimate_parasitics -placement
  dict for {root clock} $::root_clocks {
    set entries [pad_entries $root $level]
    # A clock whose tree is shallower than the box level takes its target from the groups.
    if {$level eq "box"} {
      set ranged [expr {[llength $entries] ? $entries : [pad_entries $root group]}]
      set target($root) [tcl::mathfunc::max {*}[lmap entry $ranged {lindex $entry 1}]]
    }
    set before [llength $::pads]
    foreach entry $entries {
      lassign $entry iterm arrival macro
      if {$macro && $level eq "leaf"} {
        dict lappend macro_leaves $root $iterm
        continue
      }
      set early [expr {$target($root) - $arrival - $pad_margin}]
      pad $iterm [expr {min($level eq "box" ? $box_pad_limit : $pad_limit, int(floor($early / $pad_step)))}]
    }
    puts [format "Clock %s: %d pads at the %s level, towards %.1f ps" $root [expr {[llength $::pads] - $before}] $level \
      $target($root)]
  }
}

# MACRO CLOCKS
# A macro clock pin starts from the registers' aim, the target less the margin, and moves so that the worst setup
# slack of its inputs and that of the paths it launches, each less its margin, end equal. It stays between a step
# below the registers' aim and half a step below the target, so that it neither widens the skew nor adds insertion
# delay, and its pads are rounded to the nearest step rather than down. The slacks are read with the registers' pads
# in place and before any repair. The margins are the largest losses of setup slack at the slot macros from the tree to
# global routing on pass-9, 125 ps at an input and 70 ps at an output. A clock pin that launches nothing, such as a
# write port's, keeps the registers' aim.
# Hold at the inputs sets no limit. It is read before the hold repair, which brings every input to its margin
# wherever the macro's clock lands, and a later clock gives a failing input as much setup slack as it adds to the
# delay that input needs.
set macro_input_margin 125 ;# ps
set macro_output_margin 70 ;# ps

proc worst_slack {kind clock args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    if {[get_name [get_property $path endpoint_clock]] eq $clock} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
set macro_aims {}
dict for {root clock} $::root_clocks {
  if {![dict exists $macro_leaves $root]} {
    continue
  }
  set aim [expr {$target($root) - $pad_margin}]
  foreach iterm [dict get $macro_leaves $root] {
    foreach load [[output_net [$iterm getInst]] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set macro [$load getInst]
      set arrival [pin_arrival $load]
      set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
      set clock_pin [get_pins [$macro getName]/[[$load getMTerm] getName]]
      set input_setup [worst_slack max $clock -to $inputs]
      set output_setup [worst_slack max $clock -from $clock_pin]
      set input_hold [worst_slack min $clock -to $inputs]
      set shift [expr {$aim - $arrival}]
      set move 0
      if {$output_setup < 1e9} {
        set move [expr {($output_setup - $macro_output_margin - $input_setup + $macro_input_margin) / 2.0 - $shift}]
        set move [expr {max(min($move, $pad_margin - $pad_step / 2.0), -$pad_step)}]
      }
      set count [expr {max(0, min($pad_limit, round(($shift + $move) / $pad_step)))}]
      pad $iterm $count
      lappend macro_aims [list $load [$iterm getInst] [expr {$aim + $move}] $target($root)]
      puts [format "Macro clock %s/%s at %.1f ps: setup %.1f in, %.1f out, hold %.1f in, %+.1f ps from the registers, %d pads" \
        [$macro getName] [[$load getMTerm] getName] $arrival $input_setup $output_setup $input_hold $move $count]
    }
  }
}

# A pad in front of a macro's leaf buffer takes about 23 ps rather than 28, so each macro gets one more pad where it
# still lies more than half a step below its aim.
estimate_parasitics -placement
set before [llength $::pads]
foreach macro_aim $macro_aims {
  lassign $macro_aim load leaf goal limit
  set arrival [pin_arrival $load]
  if {$goal - $arrival > $pad_step / 2.0 && $arrival + $pad_step / 2.0 < $limit} {
    pad [$leaf findITerm A] 1
  }
}
puts "[expr {[llength $::pads] - $before}] pads added where a macro clock pin fell short of its aim"
set pads $::pads
global_connect
foreach pad $pads {
  $pad setDoNotTouch 1
}

# Pads keep a free site on each side. Abutting the gate that it fed, a pad's output via and the gate's clock via came
# out 18 nm apart corner to corner on pass-8, under the deck's 23 nm for two V1 (V1.S.2).
if {[llength $pads]} {
  set_placement_padding -instances [get_cells [lmap pad $pads {$pad getName}]] -left 1 -right 1
}
unset_propagated_clock [all_clocks]
detailed_placement
