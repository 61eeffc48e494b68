read_db $::env(ECO_ODB)

# DETAILED ROUTING
# Nets whose wires the repair sessions destroyed are routed from their new guides. The router
# also reworks the wires next to them.
set drc_report $::env(ECO_DRC_REPORT)
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

# PINS WITHOUT ACCESS POINTS
# A cell placed by the repair can leave a neighbour's pin on an untouched net without an access
# point, and the router then stops with DRT-1231. Its partial wires stay in the database, so the
# pins are written to a file and make runs this script again from the repaired database, with
# the wires of those pins' nets destroyed first.
set access_file $::env(ECO_ACCESS_PINS)
set block [ord::get_db_block]
if {[file exists $access_file]} {
  set stream [open $access_file]
  set pins [split [string trim [read $stream]] "\n"]
  close $stream
  foreach pin $pins {
    set separator [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 962 "No instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 961 "Pin $pin had no access point: wires of [$net getName] destroyed"
  }
}

proc route_or_list_pins {route_args access_file} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$message eq "DRT-1231" && $found ne {}} {
    set stream [open $access_file a]
    foreach {line pin} $found {
      puts $stream $pin
    }
    close $stream
  }
  utl::error FLW 963 "Detailed route stopped with $message"
}

route_or_list_pins $route_args $access_file

# ANTENNAS
# Rerouted long nets can break the antenna rule again, as the flow's own detailed route allows for.
for {set round 0} {[check_antennas] && $round < 3} {incr round} {
  repair_antennas
  route_or_list_pins $route_args $access_file
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_ODB_OUT)
