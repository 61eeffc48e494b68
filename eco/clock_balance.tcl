source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# CLOCK LEAVES
# The group trees are built one net at a time and are not balanced against each other, so the
# clk sinks spread by about 80 ps at SS. Leaves whose sinks all arrive well before the latest
# sink are slowed by a threshold-voltage step of their driver (SLVT to LVT to RVT). The cells
# keep their footprint and pins, so their wires stay as routed.
set target_skew $::env(CLOCK_BALANCE_SKEW)

proc clk_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [get_full_name [get_cells -of_objects $driver]]
    dict lappend leaves $inst [get_property $pin arrival_max_rise]
  }
  return $leaves
}

proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return "NULL"
}

proc spread {leaves} {
  set arrivals [concat {*}[dict values $leaves]]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set leaves [clk_leaves]
lassign [spread $leaves] earliest latest
utl::info FLW 960 [format "clk sinks at SS before: %.1f to %.1f ps, skew %.1f ps, %d leaves" \
  $earliest $latest [expr {$latest - $earliest}] [dict size $leaves]]

# Two rounds, one threshold step each. A swap makes the timer estimate the leaf's nets again
# from placement, so the routed parasitics are read again before the arrivals are judged. A
# swap that would make its leaf as late as the latest sink is undone.
set swapped [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set floor [expr {$latest - $target_skew}]
  set changed [dict create]
  dict for {name arrivals} $leaves {
    if {[tcl::mathfunc::min {*}$arrivals] >= $floor || [string match reset_sync* $name]} continue
    set inst [$block findInst $name]
    set old [$inst getMaster]
    if {![string match {BUF*} [$old getName]] && ![string match {ICG*} [$old getName]]} continue
    set master [slower_master [$old getName]]
    if {$master == "NULL"} continue
    $inst swapMaster $master
    dict set changed $name $old
  }
  annotate $::env(ECO_SPEF)
  set leaves [clk_leaves]
  set undone 0
  dict for {name old} $changed {
    if {[tcl::mathfunc::max {*}[dict get $leaves $name]] > $latest - 2.0} {
      [$block findInst $name] swapMaster $old
      dict unset changed $name
      incr undone
    } else {
      dict set swapped $name [[[$block findInst $name] getMaster] getName]
    }
  }
  if {$undone} {
    annotate $::env(ECO_SPEF)
    set leaves [clk_leaves]
  }
  lassign [spread $leaves] earliest latest
  utl::info FLW 961 [format "Round %d: %d leaf drivers slowed, %d undone, clk sinks %.1f to %.1f ps, skew %.1f ps" \
    $round [dict size $changed] $undone $earliest $latest [expr {$latest - $earliest}]]
}
dict for {name master} $swapped {
  puts "slowed $name $master"
}
utl::info FLW 962 "[dict size $swapped] clk leaf drivers now on a slower threshold"
write_db $::env(ECO_ODB_OUT)
