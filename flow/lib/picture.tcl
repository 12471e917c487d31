read_db $::env(PICTURE_DB)

# VIEW
# Supplies, fill and names are hidden so that the cells and signal wires show, which also keeps
# the file small. Without the detailed view, cells under a few pixels are not drawn.
set hidden {
  "Nets/Power" "Nets/Ground" "Instances/Physical/*" "Misc/Instances/Names" "Tracks/*"
}
set options [list -display_option {"Misc/Detailed view" true}]
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# IMAGE
save_image -width $::env(PICTURE_PIXELS) {*}$options $::env(PICTURE)
