source flow/config.tcl
set_thread_count $threads

read_db $::env(FLOW_OUT)/$::env(STAGE).odb

# placement density over the macros, without the grid that would hide it
save_image -resolution 6 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(IMAGE)
