# CLOCK AND SLACK FIGURES
# Latency and skew per clock and corner count every register and macro clock pin, with the SDC's derates.
proc report_clock_figures {stage} {
  set file $::env(REPORTS_DIR)/${stage}_clock.rpt
  sta::redirect_file_begin $file
  foreach scene [sta::scenes] {
    puts "== $scene"
    report_clock_latency -clocks {clk aclk} -scenes $scene
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
  }
  puts "== every corner"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
  sta::redirect_file_end
  puts "clock and slack figures of $stage in $file"
}

# TRUNK LAYERS
# A trunk net drives no register or macro clock pin. Its wire on each layer comes from the global routes, or from the
# detailed wires, where vias down to the pins are not counted.
proc trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {DF|fake} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

proc detailed_layer_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $length
      }
      set last $point
    }
  }
  return $lengths
}

proc report_trunk_layers {stage source} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set allowed $::env(CLOCK_TRUNK_LAYERS)
  set totals [dict create]
  set stray {}
  foreach net [trunk_nets] {
    if {$source eq "-global_route"} {
      set lengths [dict create]
      # One entry for each layer of the technology, cuts and implants included, in database units.
      foreach layer [[ord::get_db_tech] getLayers] length [grt::route_layer_lengths $net] {
        if {[$layer getType] eq "ROUTING" && $length > 0} {
          dict incr lengths [$layer getName] $length
        }
      }
    } else {
      set lengths [detailed_layer_lengths $net]
    }
    dict for {layer length} $lengths {
      dict incr totals $layer $length
      if {$layer ni $allowed && $length > 0} {
        lappend stray [format "%s %s %.1f" [$net getName] $layer [expr {double($length) / $units}]]
      }
    }
  }
  set file $::env(REPORTS_DIR)/${stage}_trunk_layers.rpt
  set channel [open $file w]
  dict for {layer length} $totals {
    puts $channel [format "%s %.1f um" $layer [expr {double($length) / $units}]]
  }
  puts $channel "[llength $stray] trunk wires off $allowed"
  puts $channel [join $stray \n]
  close $channel
  puts "trunk layers of $stage in $file: [llength $stray] wires off $allowed"
}
