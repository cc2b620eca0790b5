# CLOCK GATE CLONES
# A gate drives up to 520 registers, and built as one its own subtree made them up to 240 ps later than the free
# registers. Each gate's sinks are cut into clusters of at most 24 by halving along the longer side, and each cluster
# gets its own copy of the gate at its centre, so that a gated register sits one gate below the register tree's
# leaves, as a free one sits one buffer below. The resizer then buffers the enable nets that the copies widen.
set clone_start [clock milliseconds]
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_fanout 24

proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set index 0
  foreach cluster [split_sinks $sinks $gate_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
    if {$index == 0} {
      set copy $gate
      $gate swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $cluster {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts [format "Cloned %d clock gates into %d of at most %d sinks in %.1f s" [llength $gates] \
  [expr {[llength $gates] + $clones}] $gate_fanout [expr {([clock milliseconds] - $clone_start) / 1000.0}]]
