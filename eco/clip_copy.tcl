read_db $::env(CLIP_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CONE FILE
set registers {}
set cells {}
set boundary [dict create]
set stream [open $::env(CLIP_CONE)]
foreach line [split [string trim [read $stream]] \n] {
  switch [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    boundary { dict set boundary [lindex $line 1] [lrange $line 2 end] }
  }
}
close $stream

# Names of the copied cells and nets take a clip_ prefix on their last part, because the
# patched netlist's numbering overlaps the database's.
proc copy_name {name} {
  regsub {([^/]*)$} $name {clip_\1} name
  return $name
}

# The net behind a port's buffers and hold buffers, where the logic of the database reads it.
proc behind_port {block name} {
  set net [[$block findBTerm $name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

# NEW REGISTERS
# Flops are created as the SDFHx1 of the threshold voltage that synthesis chose, as the scan
# replacement does. SI and SE are connected when the flop joins its chain.
set created [dict create]
set new_registers {}
foreach register $registers {
  lassign $register name kind master
  if {$kind ne "new"} continue
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  lappend new_registers $inst
  dict incr created SDFHx1_ASAP7_75t_$vt
}

# NETS
# A boundary net is the existing net of the register, macro or unchanged cell output, or of
# the port, of the same name. Every other net of the cones is new.
set nets [dict create]
set touched [dict create]
proc net_for {name} {
  global nets block boundary
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  if {[dict exists $boundary $name]} {
    set source [dict get $boundary $name]
    if {[lindex $source 0] eq "port"} {
      set net [behind_port $block [lindex $source 1]]
    } else {
      set inst [$block findInst [lindex $source 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 968 "No cell [lindex $source 1] in the database for the cone boundary $name"
      }
      set term [$inst findITerm [lindex $source 2]]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [copy_name $name]]
        $term connect $net
      }
    }
  } else {
    set net [odb::dbNet_create $block [copy_name $name]]
  }
  dict set nets $name $net
  return $net
}

# CONE CELLS
foreach cell $cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [copy_name $name]]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [net_for $net]
  }
  dict incr created $master
}

# REGISTER INPUTS AND OUTPUTS
# A changed register leaves its old D net, whose logic is swept below.
set old_nets {}
foreach register $registers {
  lassign $register name kind master data output
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "No register $name in the database"
  }
  set term [$inst findITerm D]
  if {$kind eq "changed"} {
    lappend old_nets [$term getNet]
    dict set touched [[$term getNet] getName] 1
    $term disconnect
  } elseif {$output ne ""} {
    [$inst findITerm QN] connect [net_for $output]
  }
  $term connect [net_for $data]
}

# SWEEP
# Cells of the old D logic that now drive nothing are removed, back to the registers.
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed [dict create]
set swept_names {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[has_loads $net]} continue
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  if {[llength $drivers] != 1 || ![is_logic [lindex $drivers 0]]} continue
  set inst [lindex $drivers 0]
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  dict incr removed [[$inst getMaster] getName]
  lappend swept_names [$inst getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend work $input
  }
}

# NEW FLOPS
# A new flop starts at the median place of its unit's flops that share its clock in the
# patched netlist, and hangs on the leaf net of the one nearest to that place, so that the
# tree keeps its cells.
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set places [dict create]
foreach register $registers {
  lassign $register name kind master data output siblings
  if {$kind ne "new"} continue
  set unit [lindex [split $name /] 0]
  set members {}
  foreach sibling $siblings {
    if {[lindex [split $sibling /] 0] eq $unit} {
      lappend members [$block findInst $sibling]
    }
  }
  if {![llength $members]} {
    utl::error FLW 952 "No flop of $unit shares the clock of $name"
  }
  set x [median [lmap member $members {lindex [$member getLocation] 0}]]
  set y [median [lmap member $members {lindex [$member getLocation] 1}]]
  dict set places $name [list $x $y]

  set nearest ""
  foreach member $members {
    lassign [$member getLocation] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $member
      set nearest_distance $distance
    }
  }
  set clock [[$nearest findITerm CLK] getNet]
  [[$block findInst $name] findITerm CLK] connect $clock
  dict set touched [$clock getName] 1
  utl::info FLW 953 "$name clocked by [$clock getName] as [$nearest getName]"
}

# CONE CELLS
# Each cone cell starts at the mean place of the cells on its nets, new flops included, and
# reached through other cone cells where it has no other neighbour. Clock, reset and other
# nets of more than 24 pins are left out, because their pins spread over a unit or the die.
set cone_insts [lmap cell $cells {$block findInst [copy_name [lindex $cell 0]]}]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $cone_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $name]} {
          lassign [dict get $places $name] other_x other_y
        } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
          lassign [$neighbour getLocation] other_x other_y
        } else {
          continue
        }
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst [concat $new_registers $cone_insts] {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 951 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# LOADS ON BUFFERED NETS
# A new load on a net that the flow buffered into a tree joins the net of the tree whose
# driver is nearest to it, so that the trunk of a reset or another wide net keeps its load.
# Only the existing buffers are followed, so that no copied buffer comes to drive its own
# input. Delay cells are not followed, because they belong to hold repair on a single path.
set new_names [dict create]
foreach inst [concat $new_registers $cone_insts] {
  dict set new_names [$inst getName] 1
}
proc tree_nets {net} {
  global new_names
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}
proc driver_place {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  return ""
}
set nets_by_name [dict create]
dict for {name net} $nets {
  if {![dict exists $boundary $name]} {
    dict set nets_by_name [$net getName] 1
  }
}
set moved_loads 0
foreach inst [concat $new_registers $cone_insts] {
  lassign [$inst getLocation] x y
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$term getMTerm] getName] eq "CLK" || [dict exists $nets_by_name [$net getName]]} continue
    set tree [tree_nets $net]
    if {[llength $tree] < 2} continue
    set best $net
    set best_distance ""
    foreach candidate $tree {
      set place [driver_place $candidate]
      if {$place eq ""} continue
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $term disconnect
      $term connect $best
      incr moved_loads
    }
  }
}
utl::info FLW 969 "$moved_loads new loads moved to the nearest net of their buffer tree"

# SUPPLIES AND WIRES
# Every existing net that a new cell joined, or that lost a load to the sweep, is routed again.
foreach inst [concat $new_registers $cone_insts] {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$term getNet] getName] 1
    }
  }
}
global_connect
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

# FIGURES
set added 0
dict for {master count} $created {
  incr added $count
}
set swept 0
dict for {master count} $removed {
  incr swept $count
}
utl::info FLW 954 "[llength $new_registers] flops and [llength $cells] cone cells added, [dict size $nets] nets of the cones, $swept cells swept, $rerouted existing nets left for the router"
foreach master [lsort [dict keys $removed]] {
  utl::info FLW 955 [format "  swept %-28s %4d" $master [dict get $removed $master]]
}

# The swept cells, named as the frozen check of sign-off prints them.
set stream [open $::env(CLIP_SWEPT) w]
foreach name [lsort $swept_names] {
  puts $stream [string map {/ . \\ ""} $name]
}
close $stream
write_db $::env(CLIP_ODB_OUT)
