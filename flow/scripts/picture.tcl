# Placement picture: cells without supply and signal wires, delay lines in colour

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::clear_highlights -1
foreach {pattern colour} {*u_rx_line* 0 *u_tx_line* 1 *u_t_line* 2} {
  select -type Inst -name $pattern -highlight $colour
}
gui::clear_selections
gui::fit
save_image -width 1600 $picture
