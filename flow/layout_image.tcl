read_db $::env(LEVEL_DIR)/place.odb

# The view is drawn by a hidden window, which the batch session opens itself.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
  save_image -width 400 $::env(LEVEL_DIR)/place.png
} false
exit
