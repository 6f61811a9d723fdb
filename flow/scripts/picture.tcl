# Layout picture

set build build/$::env(LEVEL)
set stage $::env(STAGE)
read_db $build/$stage.odb

# Size the picture to about 480 pixels across, at 0.25 um a pixel or finer
# Cells of a wide die vanish at coarser steps.
set die [[ord::get_db_block] getDieArea]
set width_um [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db] getDbuPerMicron])}]
set resolution [expr {min($width_um / 480.0, 0.25)}]

# Hide the supply nets so that the cells show
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/reports/$stage.png
