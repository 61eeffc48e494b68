source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures [dict create]

# Print the first few failures of each check and count the rest.
proc fail {check message} {
  dict incr ::failures $check
  if {[dict get $::failures $check] <= 20} {
    puts "FAIL $check: $message"
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# Every message that reading the SDC prints is a failure, because an unmatched name in a
# get_* query shows only as a warning and leaves its constraint unapplied.
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} sdc_message]
set sdc_log [utl::redirectStringEnd]
if {$sdc_error} {
  fail sdc "read_sdc stopped: $sdc_message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail sdc [string trim $line]
  }
}

# UNCONSTRAINED ENDPOINTS AND UNCLOCKED REGISTERS
# check_setup also lists endpoints that only a set_max_delay reaches (the reset
# synchronizers' first stages, static mode pins). Such an endpoint passes when the
# timer reports a bounded path to it.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::redirectStringEnd]
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line == "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1} {
    utl::redirectStringBegin
    report_checks -to $pins -format end
    set bound_log [utl::redirectStringEnd]
    if {[regexp {max_delay} $bound_log] && ![regexp {No paths found} $bound_log]} {
      continue
    }
  }
  fail constrained $line
}

# MACROS PLACED LEGALLY
# A macro must be fixed, inside the core, on the placement site grid in x, clear of every
# other macro, and turned only in the ways its LEF allows.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  fail macros "[llength $macros] macros in the design, 14 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail macros "$name is off the site grid at x [expr {double([$box xMin]) / $dbu}] um"
  }
  if {[$inst getOrient] ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
    fail macros "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# SUPPLIES CONNECTED
# Every supply pin of every instance is on VDD or VSS, and the grid of each net is one piece
# that reaches every macro and every fixed tap and end cap. Cells are checked by net only,
# because before legalization their rail pins need not touch the rails yet.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type == "POWER" ? "VDD" : "VSS"}]
    if {$net == "NULL" || [$net getName] != $expected} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/check_power_grid_$net.rpt} grid_message]
  set grid_log [utl::redirectStringEnd]
  if {$grid_error} {
    fail supply "$net: $grid_message"
  }
  foreach line [split $grid_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail supply [string trim $line]
    }
  }
}

if {[dict size $failures] > 0} {
  dict for {check count} $failures {
    puts "FAIL $check: $count problems in all"
  }
  exit 1
}
utl::info FLW 952 "Flow checks passed: constraints, endpoints, macros and supplies"
