read_db $::env(CLIP_ODB)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Walk back from a clock pin through buffers and inverters to the group mux or unit gate that
# drives it, as the stitching after global placement does. Flops behind the register-clock
# gate belong to group 3.
proc clock_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return -1
    }
    set inst [$driver getInst]
    if {[regexp {^u_clock_ctrl/u_(group_mux|kg_gate|corr_gate)([0-3])/u_cell$} [$inst getName] -> kind group]} {
      return $group
    }
    if {[$inst getName] == "u_clock_ctrl/u_reg_gate/u_cell"} {
      return 3
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return -1
    }
    set net [[lindex $inputs 0] getNet]
  }
  return -1
}

# The next scan input on a chain: a flop's SI or the scan-out gate, reached from a net through
# the buffers and delay cells that hold repair put on the chain.
proc next_scan_input {net} {
  set found {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || [string match scan_out_gate_* [$inst getName]]} {
        lappend found $term
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 958 "[llength $found] scan inputs follow [$net getName]"
  }
  return [lindex $found 0]
}

# CHAINS OF THE RELEASE
set stream [open $::env(CLIP_CHAINS)]
gets $stream
set columns [gets $stream]
set phases [dict create]
set mapped [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line ,] index phase scan_in scan_out length
  dict set phases $index $phase
  dict set mapped $index $length
}
close $stream

set chain_of [dict create]
set lengths [dict create]
dict for {index phase} $phases {
  set term [next_scan_input [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  while {![string match scan_out_gate_* [[$term getInst] getName]]} {
    dict set chain_of [[$term getInst] getName] $index
    incr length
    set term [next_scan_input [[[$term getInst] findITerm QN] getNet]]
  }
  if {$length != [dict get $mapped $index]} {
    utl::error FLW 967 "Chain $index has $length flops in the database and [dict get $mapped $index] in the map"
  }
  dict set lengths $index $length
}
set before $lengths

proc spread {lengths} {
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set longest [tcl::mathfunc::max {*}[dict values $lengths]]
  return [expr {double($longest - $shortest) / $longest}]
}

# NEW FLOPS
# Each new flop follows the nearest flop of its own clock group on a chain that can take one
# more flop within the 2% length spread. It takes over that flop's scan output and the scan
# input that the output fed, with any hold buffers between them.
set new_flops {}
set stream [open $::env(CLIP_CONE)]
foreach line [split [string trim [read $stream]] \n] {
  if {[lindex $line 0] eq "register" && [lindex $line 2] eq "new"} {
    lappend new_flops [$block findInst [lindex $line 1]]
  }
}
close $stream

set touched [dict create]
foreach flop $new_flops {
  set group [clock_group [$flop findITerm CLK]]
  if {$group < 0} {
    utl::error FLW 959 "[$flop getName] is clocked by neither a group mux nor a unit gate"
  }
  lassign [$flop getLocation] x y
  set candidates {}
  dict for {name index} $chain_of {
    if {[dict get $phases $index] ne "scan_clk$group"} continue
    lassign [[$block findInst $name] getLocation] other_x other_y
    lappend candidates [list $name $index [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  set previous ""
  foreach candidate [lsort -integer -index 2 $candidates] {
    lassign $candidate name index
    set trial $lengths
    dict incr trial $index
    if {[spread $trial] <= 0.02} {
      set previous [$block findInst $name]
      break
    }
  }
  if {$previous eq ""} {
    utl::error FLW 960 "No chain of scan_clk$group takes [$flop getName] within the 2% spread"
  }

  set next [next_scan_input [[$previous findITerm QN] getNet]]
  set feed [$next getNet]
  $next disconnect
  [$flop findITerm SI] connect $feed
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  foreach net [list $feed [[$flop findITerm QN] getNet] [[$flop findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  dict set chain_of [$flop getName] $index
  dict incr lengths $index
  utl::info FLW 964 "[$flop getName] on chain $index (scan_clk$group) after [$previous getName], before [[$next getInst] getName]"
}

# WIRES OF THE CHANGED NETS
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# CHAIN MAP
set stream [open $::env(CLIP_CHAINS_OUT) w]
puts $stream "# Generated by eco/clip_scan.tcl from the release map, with the clip-status flops added."
puts $stream $columns
dict for {index phase} $phases {
  puts $stream "$index,$phase,scan_in\[$index\],scan_out\[$index\],[dict get $lengths $index]"
  utl::info FLW 965 "chain $index $phase: [dict get $before $index] to [dict get $lengths $index] flops"
}
close $stream
utl::info FLW 966 [format "Chains of %d to %d flops (%.2f%% apart), before %d to %d (%.2f%%)" \
  [tcl::mathfunc::min {*}[dict values $lengths]] [tcl::mathfunc::max {*}[dict values $lengths]] [expr {100 * [spread $lengths]}] \
  [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::max {*}[dict values $before]] [expr {100 * [spread $before]}]]
write_db $::env(CLIP_ODB_OUT)
