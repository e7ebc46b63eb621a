read_db $::env(FLOW_OUT)/$::env(STAGE).odb
save_image -resolution 3 $::env(IMAGE)
