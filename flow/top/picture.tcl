# Layout pictures of the top

source flow/top/settings.tcl
set picture_odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$top_build/placed.odb"}]
read_db $picture_odb

# Show the partitions, cells, pins and the keep-out without the grid, and
# the signal wires of a routed database
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/images/crinoid_fdb_place.png"}]
file mkdir [file dirname $picture]
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  save_image -width 900 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Detailed view} false} \
    $picture
} else {
  save_image -width 600 \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Detailed view} true} \
    $picture
}
puts "picture: $picture"
