# STEP TIMES
set eco_start [clock milliseconds]
set step_start $eco_start
proc step_done {step} {
  set now [clock milliseconds]
  set peak [exec awk {/^VmHWM/ {print int($2 / 1024)}} /proc/[pid]/status]
  puts [format "ECO step %-20s %6.0f s, peak %d MB" $step [expr {($now - $::step_start) / 1000.0}] $peak]
  set ::step_start $now
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/net_names.tcl
set block [ord::get_db_block]
step_done load

# PARASITICS
# Extraction rewrites the wires of every net, which the detailed router then reads as millions of violations, so each
# database is extracted in a session of its own and this one reads the SPEF. The kit's rules hold a single model, so
# one extraction serves both corners. Each corner reads the file by name, since one plain read_spef left hold at the
# fast corner a few ps off sign-off's.
proc read_parasitics {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set commands [list "read_db $odb" "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" "write_spef $spef"]
  exec $::env(OPENROAD_EXE) {*}$::env(OPENROAD_ARGS) -no_splash -exit << [join $commands \n] >@ stdout 2>@ stderr
  file delete $::env(DESIGN_NAME).totCap
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

# SLACK FIGURES
proc report_slack_figures {stage} {
  foreach scene [sta::scenes] {
    foreach {check delay} {hold min setup max} {
      # A list of paths lasts only until the next query, so the worst slack is read at once.
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0] slack]
      set total 0.0
      set count 0
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr count
        }
      }
      puts [format "ECO %s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $scene $check \
        $worst $total $count]
    }
  }
}

# Worst setup slack of each endpoint below a limit, over both corners.
proc setup_slacks {limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

read_parasitics $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before
step_done extraction
report_slack_figures before
set setup_watch 100
set setup_before [setup_slacks $setup_watch]
step_done figures

# SETUP REPAIR BY THRESHOLD FLAVOUR
# The cells of every path that misses setup by less than the margin take the SLVT flavour of their master. Each SLVT
# master has the outline and pins of its LVT twin, so no cell moves and no wire changes, and the extracted
# parasitics stay valid. The clock network keeps its flavour: clock gates and the tree's cells are never swapped,
# and a path's launch register is the only cell on it with a clock pin. Rounds repeat while a path still misses,
# since the swaps bring up paths that were hidden behind the worst one. Applied to pass-18's tree database with the
# placement estimate, four rounds took 804 cells (0.4%) from -59.3 ps to -7.1 ps.
set vt_margin $::env(ECO_VT_MARGIN)
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells -quiet $::env(DONT_USE_CELLS)]
set vt_swapped 0
proc swap_to_slvt {stage} {
  for {set round 1} {$round <= $::env(ECO_VT_ROUNDS)} {incr round} {
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $::vt_margin] {
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst ne "NULL" && $inst ne ""} {
          dict set names [get_full_name $inst] 1
        }
      }
    }
    set count 0
    foreach name [dict keys $names] {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] ||
        [$::db findMaster $twin] eq "NULL"} {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      incr count
    }
    incr ::vt_swapped $count
    puts [format "ECO SLVT %s round %d: %d cells swapped, %d in all, worst setup %.1f ps" $stage $round $count \
      $::vt_swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$count == 0} {
      break
    }
  }
}
swap_to_slvt placed
report_slack_figures slvt
step_done slvt

# HOLD DELAY CELLS
# Only pins that keep enough setup slack get cells (see hold_delays.tcl), with the extracted parasitics.
remove_fillers
source $::env(FLOW_DIR)/route_pre.tcl
global_route -start_incremental
set ::hold_delay_prefix eco_hold_delay
source $::env(FLOW_DIR)/hold_delays.tcl

proc take_out_chain {iterm length} {
  set cells {}
  set net [$iterm getNet]
  for {set index 0} {$index < $length} {incr index} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  $iterm disconnect
  foreach cell $cells {
    set out [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
  }
  $iterm connect $net
}

# A test run keeps the chains of the first ECO_PIN_LIMIT pins only.
if {[info exists ::env(ECO_PIN_LIMIT)] && $::env(ECO_PIN_LIMIT) > 0} {
  foreach entry [lrange $planned $::env(ECO_PIN_LIMIT) end] {
    lassign $entry iterm chain
    take_out_chain $iterm [llength $chain]
  }
  set planned [lrange $planned 0 [expr {$::env(ECO_PIN_LIMIT) - 1}]]
}

# SETUP CHECK OF THE CHAINS
# The cells are sized at 2 fF, and the 5 fF of a macro input doubled the last one's delay, so each pin is timed again
# with its cells in place. A chain that leaves less setup slack than the reserve is taken out again.
set late_pins {}
foreach entry $planned {
  lassign $entry iterm chain
  set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
  if {[string is double -strict $slack] && $slack < $setup_reserve} {
    lappend late_pins $entry
  }
}
foreach entry $late_pins {
  lassign $entry iterm chain
  take_out_chain $iterm [llength $chain]
}
puts "ECO chains taken out for their setup slack: [llength $late_pins]"

set added {}
foreach inst [$block getInsts] {
  if {[string match ${::hold_delay_prefix}_* [$inst getName]]} {
    lappend added $inst
  }
}
step_done hold_delays

# LEGALISATION
# Only the new cells may move. A site is kept clear beside each, so that no routed cell gets a new neighbour at its
# edge.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${::hold_delay_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  set_placement_padding -instances [get_cells ${::hold_delay_prefix}_*] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
step_done placement

# WIRES OF CHANGED NETS
proc destroy_wires {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "ECO wires removed from [destroy_wires $added] nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Routed around the kept wires, the new nets left shorts and end-of-line misses against them that the router's
# later iterations never took up. So every signal net loses its wires here and is routed again from its guides.
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
  }
}
puts "ECO wires removed from all $signal_nets routed signal nets"
step_done global_route

# DETAILED ROUTE
# The same arguments as the detailed route stage.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set arguments $::env(DETAILED_ROUTE_ARGS)
} else {
  set arguments [concat $additional_args {-drc_report_iter_step 5}]
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log] $arguments]

# On a routed block the router can stop on a pin without an access point (DRT-1231) whose net kept its wires. Every
# net of that pin's cell then loses its wires too, and the route starts again.
set route_runs 0
proc route_eco {} {
  for {set attempt 1} {1} {incr attempt} {
    incr ::route_runs
    set log $::env(LOG_DIR)/5_4_eco_route_$::route_runs.log
    if {![catch {tee -file $log [list detailed_route {*}$::route_args]} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error $message
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set insts {}
    foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set split [string last / $name]
      set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    if {[llength $insts] == 0} {
      error "DRT-1231 without a cell that can be found in $log"
    }
    puts "ECO wires removed from [destroy_wires $insts] more nets, route run $::route_runs failed on DRT-1231"
  }
}

# Violations left by the last route run, from its last iteration.
proc route_violations {} {
  set channel [open $::env(LOG_DIR)/5_4_eco_route_$::route_runs.log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
  close $channel
  return [lindex $counts end]
}

if {[llength $added] > 0} {
  route_eco
  puts "ECO detailed route: [route_violations] violations"
}
step_done detailed_route

# ANTENNAS
# The kit has no diode cell, so a repair that places nothing ends the loop rather than routing again.
if {[llength $added] > 0 && ![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] &&
  [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
    route_eco
    incr antenna_rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
if {$route_runs > 0} {
  puts "ECO router violations at the end: [route_violations], $route_runs route runs"
}
step_done antennas

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
step_done fill

# FIGURES AFTER
read_parasitics $::env(RESULTS_DIR)/5_4_eco.odb 5_4_eco_after
step_done extraction
report_slack_figures after

# The cells may take a pin's setup slack down to the reserve of hold_delays.tcl. Any endpoint that ends below it
# must have lost no more than a few ps.
set losses {}
dict for {name slack} [setup_slacks $setup_reserve] {
  if {[dict exists $setup_before $name]} {
    set loss [expr {[dict get $setup_before $name] - $slack}]
  } else {
    set loss [expr {$setup_watch - $slack}]
  }
  lappend losses [list $loss $name $slack]
}
set losses [lsort -real -decreasing -index 0 $losses]
set worse 0
foreach entry $losses {
  if {[lindex $entry 0] > 5.0} {
    incr worse
  }
}
if {[llength $losses] > 0} {
  lassign [lindex $losses 0] loss name slack
  puts [format "ECO setup below %g ps: %d endpoints, %d lost more than 5 ps, worst loss %.1f ps at %s (now %.1f ps)" \
    $setup_reserve [llength $losses] $worse $loss $name $slack]
} else {
  puts "ECO setup below $setup_reserve ps: no endpoint"
}

# SETUP REPAIR AFTER ROUTE
# The routed parasitics stay valid through the swaps, so the database is written again without a new route.
swap_to_slvt routed
report_slack_figures routed_slvt
write_db $::env(RESULTS_DIR)/5_4_eco.odb
step_done slvt_routed

set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
puts "ECO cells added: [llength $added] ($masters)"
step_done figures
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_route.odb
puts [format "ECO total %.0f s" [expr {([clock milliseconds] - $eco_start) / 1000.0}]]
