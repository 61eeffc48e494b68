read_db $::env(CLIP_ODB)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# NEW CELLS
# The registers of the cone file keep their names, and the cone cells carry the clip_ prefix
# that the copy gave them.
set new_cells [dict create]
set stream [open $::env(CLIP_CONE)]
foreach line [split [string trim [read $stream]] \n] {
  set name [lindex $line 1]
  switch [lindex $line 0] {
    register {
      if {[lindex $line 2] eq "new"} {
        dict set new_cells $name 1
      }
    }
    cell {
      regsub {([^/]*)$} $name {clip_\1} name
      dict set new_cells $name 1
    }
  }
}
close $stream

# LEGALIZATION
# Every existing cell is locked, so the new cells go into free sites next to the places that
# the copy gave them, and no start cell moves.
remove_fillers
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    dict set before [$inst getName] [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# DISPLACEMENT
set total 0.0
set largest 0.0
dict for {name place} $before {
  lassign $place x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set distance [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  set total [expr {$total + $distance}]
  set largest [expr {max($largest, $distance)}]
}
utl::info FLW 956 [format "%d new cells legalized, %.1f um mean and %.1f um largest move" \
  [dict size $before] [expr {$total / [dict size $before]}] $largest]

# WIRES OF THE NEW CELLS' NETS
set rerouted 0
dict for {name place} $before {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -end_incremental
utl::info FLW 957 "$rerouted more nets left for the router"
write_db $::env(CLIP_ODB_OUT)
