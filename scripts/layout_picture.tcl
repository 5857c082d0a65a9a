# The first pass reads the database and opens the GUI off screen, which sources this file again.
if {![info exists ::picture_open]} {
  set ::picture_open 1
  read_db $::env(PICTURE_ODB)
  gui::show "source [info script]" false
} else {
  # About 1,200 pixels across the die
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set resolution [expr {$width / 1200.0}]

  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(PICTURE_PNG)
}
