# Placement picture

read_db $::env(PCE_IMAGE_ODB)

# Leave out the power grid and the cells' Metal1, which hide the placement
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(PCE_IMAGE_PIXELS)}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} $::env(PCE_IMAGE_PNG)
