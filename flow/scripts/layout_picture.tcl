# ==============================================================================
# layout_picture.tcl   Picture of the layout for the README
# ==============================================================================

read_db $::env(ODB)

# The picture needs the window, which is opened offscreen and closed again
gui::show {
  # Cells, SRAMs and signal wires. The M8 and M9 mesh covers the die, so the
  # power nets are left out.
  gui::set_display_controls "Nets/Power"    visible false
  gui::set_display_controls "Nets/Ground"   visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  save_image -width 800 $::env(IMAGE)
} false
