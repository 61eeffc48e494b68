# Needs the GUI, even offscreen: openroad -gui with QT_QPA_PLATFORM=offscreen.
read_db $::env(LAYOUT_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
exit
