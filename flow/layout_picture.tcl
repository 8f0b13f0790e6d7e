# Final layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# Draw the cells and the routes from M4 up, without fill and supply wires
set draw [format {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M3" visible false
  gui::set_display_controls "Layers/V*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.5 %s
} $::env(PICTURE_FILE)]
gui::show $draw false
