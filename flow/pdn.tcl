# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M8 runs parallel to the rails, and pdngen builds no via stack through an M8 strap, not even
# one of its own net. So each row carries one M8 strap between its two rails, VDD and VSS in
# turn, and the pillars rise between the straps. A strap of 0.14 um keeps 0.045 um from the
# 0.04 um M8 pads of the pillars on either side.
add_pdn_stripe -grid core -layer M8 -width 0.14 -spacing [expr {$row_height - 0.14}] \
  -pitch [expr {2 * $row_height}] -offset [expr {$row_height / 2}] -starts_with POWER

# M9 straps come in VDD and VSS pairs, one pair every PDN_M9_PITCH (8 um), 2 um wide, which
# is the widest M9 allowed. Each pin channel lies under a pair, whose straps stand 1.8 um
# apart so that they cover the channel rails and reach 0.7 um over the macro on either
# side, where they join that macro's M8 straps. The channel cells are then fed across the
# macros and not only along the straps from the logic band.
set m9_pitch $::env(PDN_M9_PITCH)
set m9_width 2.0
set m9_spacing 1.8
set left_bank [[$block findInst u_line_buffer/u_bank0/u_macro] getBBox]
set right_bank [[$block findInst u_line_buffer/u_bank1/u_macro] getBBox]
set channel_centre [expr {([$left_bank xMax] + [$right_bank xMin]) / 2.0 / $dbu}]
set m9_offset [expr {fmod($channel_centre - ($m9_width + $m9_spacing) / 2 - $core_left, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER

# Pillars stand at every M9 strap of their net, so 8 um apart along each rail, and are two
# cuts wide to keep M3 to M7 open beside them. Every via array keeps a cut pitch of 0.114 um,
# because the default one breaks the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# Every fakeram has its supply pins as M4 stripes parallel to M8, where a connection would
# be a via wall across the whole macro that stops signals over it. They are joined from the
# M9 straps that cross them instead, by stacks held to four cuts across. Their M7 pads then
# stay under the 640 nm maximum width of M7, and their M5 pads (0.366 um) are no multiple of
# the 48 nm minimum width, which rule M5.W.3 bars below 481 nm. Five cuts gave 0.480 um.
# M8 straps over each macro carry current across the macro row, where the core straps stop.
# They lie in the gaps between the M4 stripes, so that the stacks pass beside them. The gaps
# are read from the master's pins and mirrored for a macro flipped in y. A halo of 0.5 um
# keeps the ends of the core M8 straps clear of the ends of the macro's own.
# pdngen rips up the M4 stacks under a channel strap that overlaps the macro edge (PDN-0195,
# about 110 warnings a strap). Such a strap still reaches the macro through its M8 straps.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set stripes {}
  foreach net_name {VDD VSS} {
    foreach pin [[$master findMTerm $net_name] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend stripes [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  lassign [lindex $stripes 0] first_bottom first_top
  set second_bottom [lindex $stripes 1 0]
  set stripe_pitch [expr {$second_bottom - $first_bottom}]
  set gap_centre [expr {($first_top + $second_bottom) / 2}]
  if {[$inst getOrient] in {MX R180}} {
    set gap_centre [expr {[$master getHeight] - $gap_centre}]
  }
  set gap_centre [expr {double($gap_centre % (2 * $stripe_pitch)) / $dbu}]
  set stripe_pitch [expr {double($stripe_pitch) / $dbu}]

  set grid macro_[string map {/ _} [$inst getName]]
  define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE -halo 0.5
  add_pdn_stripe -grid $grid -layer M8 -width 0.19 -spacing [expr {$stripe_pitch - 0.19}] \
    -pitch [expr {2 * $stripe_pitch}] -offset $gap_centre -starts_with POWER
  add_pdn_connect -grid $grid -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# CHANNEL BRIDGES
# Each strap of a channel pair reaches only the macro on its own side, and the macros' M8
# straps end at the macro edges, so without a bridge neither net crosses a pin channel or a
# back-to-back gap in M8. Each macro strap is therefore joined to the strap at the same height
# in the facing macro, which is mirrored alike, wherever the bridge keeps 0.04 um from every
# M8 shape of the other net and from the edges of its own net's pillar pads.
proc bridge_pin_channels {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m8 [[ord::get_db_tech] findLayer M8]
  set spacing [expr {round(0.04 * $dbu)}]
  set overlap [expr {round(0.1 * $dbu)}]
  set strap_width [expr {round(0.19 * $dbu)}]
  set min_length [expr {round(1.0 * $dbu)}]
  set max_gap [expr {round(6.0 * $dbu)}]
  set margin [expr {round(0.5 * $dbu)}]

  foreach net_name {VDD VSS} {
    set straps($net_name) {}
    set pads($net_name) {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $m8} {
            lappend straps($net_name) $rect
          }
          continue
        }
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            lappend pads($net_name) $rect
            break
          }
        }
      }
    }
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  set count 0
  foreach west $macros {
    foreach east $macros {
      set gap [expr {[$east xMin] - [$west xMax]}]
      if {$gap <= 0 || $gap > $max_gap || [$east yMin] != [$west yMin] || [$east yMax] != [$west yMax]} {
        continue
      }
      foreach net_name {VDD VSS} other {VSS VDD} {
        set wire [lindex [[$block findNet $net_name] getSWires] 0]
        set west_ends {}
        set east_starts {}
        foreach strap $straps($net_name) {
          lassign $strap x0 y0 x1 y1
          if {$y1 - $y0 != $strap_width || $x1 - $x0 < $min_length || $y0 < [$west yMin] || $y1 > [$west yMax]} {
            continue
          }
          if {$x0 >= [$west xMin] - $margin && $x1 <= [$west xMax] + $margin} {
            dict set west_ends "$y0 $y1" $x1
          } elseif {$x0 >= [$east xMin] - $margin && $x1 <= [$east xMax] + $margin} {
            dict set east_starts "$y0 $y1" $x0
          }
        }

        # Shapes near this pair
        set foreign {}
        foreach shape [concat $straps($other) $pads($other)] {
          if {[lindex $shape 2] >= [$west xMin] && [lindex $shape 0] <= [$east xMax]} {
            lappend foreign $shape
          }
        }
        set own {}
        foreach shape $pads($net_name) {
          if {[lindex $shape 2] >= [$west xMin] && [lindex $shape 0] <= [$east xMax]} {
            lappend own $shape
          }
        }

        dict for {span west_end} $west_ends {
          if {![dict exists $east_starts $span]} {
            continue
          }
          lassign $span y0 y1
          set x0 [expr {$west_end - $overlap}]
          set x1 [expr {[dict get $east_starts $span] + $overlap}]
          set clear 1
          foreach shape $foreign {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx1 + $spacing > $x0 && $sx0 - $spacing < $x1 && $sy1 + $spacing > $y0 && $sy0 - $spacing < $y1} {
              set clear 0
              break
            }
          }
          # Between the strap ends, a pad of the net may lie wholly inside the bridge, since it
          # then adds no step.
          set east_start [dict get $east_starts $span]
          foreach shape $own {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx1 > $west_end && $sx0 < $east_start && $sy1 + $spacing > $y0 && $sy0 - $spacing < $y1
                && ($sy0 < $y0 || $sy1 > $y1)} {
              set clear 0
              break
            }
          }
          if {$clear} {
            odb::dbSBox_create $wire $m8 $x0 $y0 $x1 $y1 STRIPE
            incr count
          }
        }
      }
    }
  }
  utl::info FLW 948 "$count M8 bridges across pin channels and back-to-back gaps"
}
trace add execution pdngen leave bridge_pin_channels

# CHECKS
# The flow calls pdngen once this file is read, and the trace checks its result. Every M7
# shape of the grid must be at most 640 nm wide, which the router does not hold supply
# pads to, and each supply net must be one piece that reaches every pin.
proc check_supply_grid {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wide 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          if {![info exists via_shapes($via)]} {
            set via_shapes($via) {}
            foreach shape [$via getBoxes] {
              lappend via_shapes($via) [list [$shape getTechLayer] [expr {[$shape xMax] - [$shape xMin]}]]
            }
          }
          set shapes $via_shapes($via)
        } else {
          set shapes [list [list [$box getTechLayer] [$box getDX]]]
        }
        foreach shape $shapes {
          lassign $shape layer width
          if {[$layer getName] eq "M7" && $width > round(0.64 * $dbu)} {
            incr wide
            if {$wide <= 5} {
              utl::warn FLW 941 [format "%s M7 shape %.3f um wide at (%.3f, %.3f)" $net_name \
                [expr {double($width) / $dbu}] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            }
          }
        }
      }
    }
  }
  if {$wide > 0} {
    utl::error FLW 942 "$wide M7 shapes of the grid are wider than 640 nm."
  }

  # A 256x128 macro draws 3.0 mA at 1.25 times its 1.5 mW, and one four-cut stack from M4 to
  # M9 is about 11.6 ohm, so 35 stacks a net keep the drop into the macro under 1 mV. pdngen
  # removes stacks where a strap overlaps a macro edge, so they are counted here.
  set min_stacks 35
  set few 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set stacks 0
      foreach wire [[$block findNet $net_name] getSWires] {
        foreach via_box [$wire getWires] {
          if {![$via_box isVia]} continue
          set via [expr {[$via_box getBlockVia] ne "NULL" ? [$via_box getBlockVia] : [$via_box getTechVia]}]
          if {[[$via getBottomLayer] getName] ne "M4"} continue
          if {[$via_box xMin] >= [$box xMin] && [$via_box xMax] <= [$box xMax] &&
              [$via_box yMin] >= [$box yMin] && [$via_box yMax] <= [$box yMax]} {
            incr stacks
          }
        }
      }
      if {$stacks < $min_stacks} {
        incr few
        utl::warn FLW 944 "[$inst getName] $net_name has $stacks stacks from M4, fewer than $min_stacks"
      }
      lappend counts $stacks
    }
  }
  if {$few > 0} {
    utl::error FLW 945 "$few macro supply pins have fewer than $min_stacks stacks."
  }

  foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
  }
  utl::info FLW 943 "Grid checked: no M7 shape wider than 640 nm, at least [tcl::mathfunc::min {*}$counts] stacks on each macro supply, both nets in one piece"
}
trace add execution pdngen leave check_supply_grid
