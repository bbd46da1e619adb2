# FMC next stepping: picture of the final layout, as the base's fill stage draws its own

source flow/fmc/setup.tcl
source flow/lib/platform.tcl

read_db $build/final.odb
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/final.png
