# Drawn inside the GUI session that scripts/unit_picture.tcl opens
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
set groups {
  0 u_tree/gen_lane*
  1 u_tree/u_sorter/*
  2 u_tree/u_survivors/*
  3 u_level_*
  4 u_list_path/*
  5 u_llr_output/*
  6 u_tree/u_control/*
  7 u_pass_through/*
}
foreach {group pattern} $groups {
  select -type Inst -name $pattern -highlight $group
}
gui::clear_selections
save_image -resolution 4 $::env(UNIT_PICTURE)
