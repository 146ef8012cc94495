# ============================================================================
# picture.tcl : picture of the finished layout
# ============================================================================
read_db $::env(PICTURE_ODB)

# ============================================================================
# Picture
# ============================================================================
# Only a GUI session can draw, so make runs this under 'openroad -gui' with an
# offscreen display. Fill and decap are hidden so that the cells and the
# signal wires show; the supply straps on M8 and M9 are hidden too.
if {![gui::enabled]} {
  error "picture: no GUI session, so no picture"
}
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
