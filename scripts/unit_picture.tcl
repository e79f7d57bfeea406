# Placement picture by unit: openroad -exit scripts/unit_picture.tcl, with UNIT_DB and UNIT_PICTURE set
# Highlight groups, in the GUI's colours: lanes green, sorter yellow, survivors cyan, level path
# magenta, list path red, LLR output dark green, tree control purple, pass-through blue
read_db $::env(UNIT_DB)
set script [file join [pwd] [file dirname [info script]] unit_picture_view.tcl]
gui::show "source $script" false
