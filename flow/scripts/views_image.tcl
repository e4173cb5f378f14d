# Routed layout picture
read_db $::env(DB_IN)

# Draw the die 1200 pixels wide without the supply mesh
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1200.0}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
