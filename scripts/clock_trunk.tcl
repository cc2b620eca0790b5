source [file dirname [info script]]/clock_session.tcl

set trunk_layers {M6 M7}

# The trunk runs from each clock root to the inputs of the leaf cells, which drive the register and macro clock
# pins: it is every clock net whose loads are all buffers, inverters, clock gates or muxes of the tree. Its wire
# leaves M6 and M7 only through via stacks down to the pins it joins, so every wire segment on another layer fails,
# however short.

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The straight pieces of a routed net as {layer x1 y1 x2 y2}, from consecutive points of each path. A via moves the
# path to the via's other layer at the same point.
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    }
  }
  return $segments
}

# WIRE BY LAYER
foreach clock {clk aclk} {
  set network [clock_network $clock]
  set missing [untraced_registers $clock $network]
  judge [expr {![llength $missing]}] trace/$clock \
    "[llength [dict get $network sinks]] sinks traced, [llength $missing] register clock pins not reached [lrange $missing 0 4]"

  set length [dict create trunk {} leaf {}]
  set counts [dict create trunk 0 leaf 0]
  set unrouted {}
  set strays {}
  set stray_length 0.0
  dict for {name entry} [dict get $network nets] {
    lassign $entry net kind
    dict incr counts $kind
    set db_net [sta::sta_to_db_net $net]
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted $name
      continue
    }
    foreach segment [wire_segments $wire] {
      lassign $segment layer x1 y1 x2 y2
      set span [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
      dict set length $kind $layer [expr {$span + ([dict exists $length $kind $layer] ? [dict get $length $kind $layer] : 0.0)}]
      if {$kind eq "trunk" && $layer ni $trunk_layers} {
        set stray_length [expr {$stray_length + $span}]
        lappend strays [format "%s %s %.2f um at (%.2f %.2f)" $name $layer $span [microns $x1] [microns $y1]]
      }
    }
  }

  foreach kind {trunk leaf} {
    set layers {}
    set total 0.0
    foreach layer [lsort [dict keys [dict get $length $kind]]] {
      set value [dict get $length $kind $layer]
      set total [expr {$total + $value}]
      lappend layers [format "%s %.1f" $layer $value]
    }
    puts [format "LENGTH %s/%s: %d nets, %.1f um: %s" $kind $clock [dict get $counts $kind] $total [join $layers ", "]]
  }
  judge [expr {[dict get $counts trunk] > 0}] trunk_nets/$clock "[dict get $counts trunk] trunk nets, [dict get $counts leaf] leaf nets"
  judge [expr {![llength $unrouted]}] routed/$clock "[llength $unrouted] clock nets without wire [lrange $unrouted 0 4]"
  judge [expr {![llength $strays]}] layers/$clock [format "%.1f um of trunk wire off %s in %d segments %s" \
    $stray_length [join $trunk_layers " and "] [llength $strays] [join [lrange $strays 0 9] "; "]]
}

finish "CLOCK TRUNK CHECK"
