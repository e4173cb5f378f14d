# Layout picture
read_db $::env(DB_IN)
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
