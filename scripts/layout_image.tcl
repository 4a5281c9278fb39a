# usage: QT_QPA_PLATFORM=offscreen ODB=FILE PNG=FILE RESOLUTION=UM_PER_PIXEL openroad -exit scripts/layout_image.tcl
read_db $::env(ODB)

# cells and macros only: supply and signal wiring, taps and fill would hide the placement
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/names true} \
  $::env(PNG)
