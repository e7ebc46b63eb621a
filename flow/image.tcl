read_db $::env(FLOW_OUT)/$::env(STAGE).odb

# cells and macros without the grid that would hide them
save_image -resolution 4 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Rows false} \
    $::env(IMAGE)
