# A net named like an instance confuses the SPEF's name map, and the timer then reads no parasitics for it
# (route 4: the 39 nets of the clock trunk script, named like their drivers). Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 786 "$renamed nets named like an instance renamed"

# global_connect leaves cells that are dont_touch alone, and the trunk's cells are
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 787 "[llength $held] dont_touch cells connected to the supplies"
