# NETLIST
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(CLIP_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
package require md5
interp recursionlimit {} 20000

# A register is a flop, latch or clock gate. Its outputs, the macros' outputs and the ports
# bound every cone.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# VALUES UNDER RANDOM PATTERNS
# Synthesis maps a changed module afresh, so its structure can differ where its function
# does not. Registers are therefore compared by the values of their D inputs under 512
# patterns, in eight 64-bit words. Every register output, macro output and port takes
# words drawn from its own name, so both netlists see the same patterns.
set words 8
set mask 0xFFFFFFFFFFFFFFFF

proc source_words {name} {
  global words
  set values {}
  for {set word 0} {$word < $words} {incr word} {
    lappend values [expr {"0x[string range [md5::md5 -hex "$name $word"] 0 15]" + 0}]
  }
  return $values
}

# One procedure a Liberty output function, with the function's pins as arguments.
proc gate_proc {master pin} {
  global gate_procs mask
  set key "$master $pin"
  if {[dict exists $gate_procs $key]} {
    return [dict get $gate_procs $key]
  }
  set cell [lindex [get_lib_cells */$master] 0]
  set function [[$cell find_liberty_port $pin] function]
  if {$function eq ""} {
    utl::error FLW 976 "$master/$pin has no Liberty function"
  }
  set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set substitutions {! ~ * & + |}
  foreach argument [lsort -command longer_first $arguments] {
    lappend substitutions $argument "\$$argument"
  }
  set body [string map $substitutions $function]
  if {$function eq "1"} {
    set body $mask
  }
  set name gate[dict size $gate_procs]
  proc $name $arguments "expr {($body) & $mask}"
  dict set gate_procs $key [list $name $arguments]
  return [list $name $arguments]
}

proc longer_first {a b} {
  expr {[string length $b] - [string length $a]}
}

proc net_values {net} {
  global values words mask
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
      utl::error FLW 977 "$name has no driver"
    }
    set result [source_words "port [[lindex $bterms 0] getName]"]
  } elseif {[is_register [$driver getInst]]} {
    set result [source_words "[[$driver getInst] getName] [[$driver getMTerm] getName]"]
  } else {
    set inst [$driver getInst]
    lassign [gate_proc [[$inst getMaster] getName] [[$driver getMTerm] getName]] gate arguments
    set inputs {}
    foreach argument $arguments {
      lappend inputs [net_values [[$inst findITerm $argument] getNet]]
    }
    set result {}
    for {set word 0} {$word < $words} {incr word} {
      lappend result [$gate {*}[lmap input $inputs {lindex $input $word}]]
    }
  }
  dict set values $name $result
  return $result
}

# REGISTER VALUES
set gate_procs [dict create]
set values [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [[$inst getMaster] isBlock]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  dict set registers [$inst getName] [join [net_values [$data getNet]] ,]
}
set stream [open $::env(CLIP_SIGNATURES) w]
dict for {name digest} $registers {
  puts $stream "$name $digest"
}
close $stream
utl::info FLW 970 "[dict size $registers] registers in [file tail $::env(CLIP_NETLIST)]"
if {![info exists ::env(CLIP_BASE_SIGNATURES)]} {
  exit
}

# NEW AND CHANGED REGISTERS
set base [dict create]
set stream [open $::env(CLIP_BASE_SIGNATURES)]
foreach line [split [string trim [read $stream]] \n] {
  dict set base {*}[split $line " "]
}
close $stream
set new_registers {}
dict for {name digest} $registers {
  if {![dict exists $base $name]} {
    lappend new_registers $name
  }
}

# A register whose cone reads a new register has changed even where the patterns never
# select that input, as a read-data bit does for all but one address.
proc reads_new {net} {
  global reads new_registers
  set name [$net getName]
  if {[dict exists $reads $name]} {
    return [dict get $reads $name]
  }
  set driver [driver_of $net]
  set result 0
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set result [expr {[$inst getName] in $new_registers}]
    } else {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [reads_new [$term getNet]]} {
          set result 1
          break
        }
      }
    }
  }
  dict set reads $name $result
  return $result
}

set reads [dict create]
set targets {}
dict for {name digest} $registers {
  if {$name in $new_registers} {
    lappend targets $name new
  } elseif {[dict get $base $name] ne $digest || [reads_new [[[$block findInst $name] findITerm D] getNet]]} {
    lappend targets $name changed
  }
}
set removed {}
foreach name [dict keys $base] {
  if {![dict exists $registers $name]} {
    lappend removed $name
  }
}
if {[llength $removed]} {
  utl::error FLW 971 "Registers of the released netlist that the patched one lacks: $removed"
}

# UNCHANGED MODULES
# A module whose synthesized text is the same in both netlists keeps its cells and their names
# in the database. A cone ends at such a cell, whose output net there is read instead of a
# copy, so that the copy adds no load to the logic behind it. The reset synchronizers' bypass
# gates are the case in point: a copy of them would load the synchronizer flop with a wire
# to the new cells, on the path from the synchronized reset to the unit clock gates.
proc module_texts {path} {
  set texts [dict create]
  set stream [open $path]
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^module (\S+)} $line -> module]} {
      set name $module
      set text ""
    }
    if {$name eq "" || [regexp {^\s*\(\* src = } $line]} continue
    append text $line \n
    if {$line eq "endmodule"} {
      dict set texts $name $text
      set name ""
    }
  }
  close $stream
  return $texts
}
set base_texts [module_texts $::env(CLIP_BASE_NETLIST)]
set unchanged [dict create]
dict for {module text} [module_texts $::env(CLIP_NETLIST)] {
  if {[regexp {\$[^.]+\.(.+)$} $module -> path] && [dict exists $base_texts $module] && [dict get $base_texts $module] eq $text} {
    dict set unchanged $path 1
  }
}
utl::info FLW 978 "[dict size $unchanged] module instances unchanged"

proc in_unchanged_module {inst} {
  global unchanged
  set path [string map {/ . \\ ""} [file dirname [$inst getName]]]
  return [dict exists $unchanged $path]
}

# FAN-IN CONES
# Each cone is walked from its register's D pin back to register outputs, ports and cells
# without inputs, or to a cell of an unchanged module. The cone file lists the registers, the
# cells with their connections, and how each boundary net is found in the database.
set cells [dict create]
set boundary [dict create]
proc walk {net} {
  global cells boundary
  set driver [driver_of $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
      utl::error FLW 972 "[$net getName] has no driver"
    }
    dict set boundary [$net getName] [list port [[lindex $bterms 0] getName]]
    return
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [in_unchanged_module $inst]} {
    dict set boundary [$net getName] [list pin [$inst getName] [[$driver getMTerm] getName]]
    return
  }
  if {[dict exists $cells [$inst getName]]} return
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      lappend connections [[$term getMTerm] getName] [[$term getNet] getName]
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $connections]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      walk [$term getNet]
    }
  }
}

set stream [open $::env(CLIP_CONE) w]
foreach {name kind} $targets {
  set inst [$block findInst $name]
  set data [[$inst findITerm D] getNet]
  walk $data
  set output [[$inst findITerm QN] getNet]

  # A new register joins the clock of the existing registers on its own clock net.
  set siblings {}
  if {$kind eq "new"} {
    foreach term [[[$inst findITerm CLK] getNet] getITerms] {
      set other [$term getInst]
      if {[$term isInputSignal] && [dict exists $base [$other getName]]} {
        lappend siblings [$other getName]
      }
    }
  }
  puts $stream [list register $name $kind [[$inst getMaster] getName] [$data getName] \
    [expr {$output eq "NULL" ? "" : [$output getName]}] $siblings]
}
dict for {name cell} $cells {
  puts $stream [list cell $name {*}$cell]
}
dict for {net source} $boundary {
  puts $stream [list boundary $net {*}$source]
}
close $stream

# CONE SIZE
set counts [dict create]
dict for {name cell} $cells {
  dict incr counts [lindex $cell 0]
}
foreach {name kind} $targets {
  utl::info FLW 973 "$kind register $name"
}
utl::info FLW 974 "Cone of [dict size $cells] cells and [dict size $boundary] boundary nets"
foreach master [lsort [dict keys $counts]] {
  utl::info FLW 975 [format "  %-28s %4d" $master [dict get $counts $master]]
}
