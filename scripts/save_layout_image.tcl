# ============================================================================
# save_layout_image.tcl : PNG picture of a database
# ============================================================================

# Run headless as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit
#   scripts/save_layout_image.tcl with ODB and PNG set in the environment.
# The picture is drawn by the GUI, which sources this file a second time.
if {![info exists ::drawing]} {
  read_db $::env(ODB)
  set ::drawing 1
  gui::show "source [info script]" false
} else {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # Placement view
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  set height     [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 700.0}]
  save_image -resolution $resolution $::env(PNG)
}
