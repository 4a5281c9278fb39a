# usage: QT_QPA_PLATFORM=offscreen ODB=FILE PNG=FILE RESOLUTION=UM_PER_PIXEL [CLOCK_WIRES=1] openroad -exit scripts/layout_image.tcl
read_db $::env(ODB)
set clock_wires [expr {[info exists ::env(CLOCK_WIRES)] && $::env(CLOCK_WIRES)}]

# cells and macros, with the clock wiring where asked: supply and signal wiring, taps and fill would hide the placement
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option [list Nets/Clock [expr {$clock_wires ? "true" : "false"}]] \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/names true} \
  $::env(PNG)
