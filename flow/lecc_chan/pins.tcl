set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set centre [expr {$width / 2}]

# ports matching the patterns, ordered by where their bit lands on the edge
proc edge_order {patterns} {
  set block [ord::get_db_block]
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend keyed [list [bit_position $name] $name]
        break
      }
    }
  }
  return [lmap entry [lsort -real -index 0 [lsort -dictionary -index 1 $keyed]] { lindex $entry 1 }]
}

# a bit's place along its bus: data bits line up with their DFI bit, so that a column carries one bit
proc bit_position {name} {
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    return 0.5
  }
  global bus_widths
  if {![info exists bus_widths($bus)]} {
    set bits 0
    while {[[ord::get_db_block] findBTerm "$bus\[$bits\]"] ne "NULL"} {
      incr bits
    }
    set bus_widths($bus) $bits
  }
  set bits $bus_widths($bus)
  if {$bits == 256} {
    return [expr {($bit % 128 + 0.5) / 128.0}]
  }
  # retry rows are {address, sideband, data}
  if {$bits == 188} {
    if {$bit < 128} {
      return [expr {($bit + 0.5) / 128.0}]
    } elseif {$bit < 160} {
      return [expr {($bit - 128 + 0.5) / 32.0}]
    }
    return [expr {($bit - 160 + 0.5) / 28.0}]
  }
  return [expr {($bit + 0.5) / $bits}]
}

# track positions in um on a layer between two points of the edge, clear of the layer's straps
proc free_tracks {layer low high} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set routing_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $routing_layer]
  if {[$routing_layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set straps {}
  if {[info exists ::env(LECC_STRAP_$layer)]} {
    lassign $::env(LECC_STRAP_$layer) strap_width spacing pitch offset
    set origin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    for {set x [expr {$origin + $offset}]} {$x < $high} {set x [expr {$x + $pitch}]} {
      lappend straps [list [expr {$x - 0.05}] [expr {$x + 2 * $strap_width + $spacing + 0.05}]]
    }
  }
  set free {}
  foreach position $positions {
    set um [expr {$position / double($dbu)}]
    if {$um < $low || $um > $high} continue
    set blocked 0
    foreach strap $straps {
      if {$um > [lindex $strap 0] && $um < [lindex $strap 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend free $um
    }
  }
  return $free
}

# spread the ports evenly over the free tracks, in order from the low end
proc place_edge {edge layer ranges patterns} {
  set ports [edge_order $patterns]
  if {![llength $ports]} {
    error "no port matches $patterns"
  }
  set tracks {}
  foreach range $ranges {
    lappend tracks {*}[free_tracks $layer {*}$range]
  }
  set step [expr {double([llength $tracks]) / [llength $ports]}]
  if {$step < 1} {
    error "[llength $ports] ports on $edge $layer need more than its [llength $tracks] free tracks"
  }
  set index 0
  foreach port $ports {
    set track [lindex $tracks [expr {int($index * $step + $step / 2)}]]
    place_port $edge $layer $port $track
    incr index
  }
  puts "pins: [llength $ports] on the $edge edge on $layer, one per [format %.2f $step] free tracks"
}

proc place_port {edge layer port position} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set depth 0.2
  set wire [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  switch $edge {
    north { set location [list $position [expr {$height - $depth / 2}]]; set size [list $wire $depth] }
    south { set location [list $position [expr {$depth / 2}]]; set size [list $wire $depth] }
    west { set location [list [expr {$depth / 2}] $position]; set size [list $depth $wire] }
    east { set location [list [expr {$width - $depth / 2}] $position]; set size [list $depth $wire] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# clocks and resets at the centre of the north edge
set clock_ports {rst_ctl_n clk_ctl clk_dfi rst_dfi_n}
set clock_tracks [free_tracks $::env(LECC_CHAN_LAYER_CLOCK) [expr {$centre - 1.0}] [expr {$centre + 1.0}]]
set nearest 0
foreach track $clock_tracks {
  if {abs($track - $centre) < abs([lindex $clock_tracks $nearest] - $centre)} {
    set nearest [lsearch $clock_tracks $track]
  }
}
set index [expr {$nearest - 6}]
foreach port $clock_ports {
  place_port north $::env(LECC_CHAN_LAYER_CLOCK) $port [lindex $clock_tracks $index]
  incr index 4
}

# controller buses, north edge, clear of the clock pins
set west_half [list 0.5 [expr {$centre - 1.0}]]
set east_half [list [expr {$centre + 1.0}] [expr {$width - 0.5}]]
place_edge north $::env(LECC_CHAN_LAYER_CTL) [list $west_half $east_half] {ctl_*}

# retry buses, north edge under the partition's SRAM group
place_edge north $::env(LECC_CHAN_LAYER_RB) [list [list 0.5 [expr {$width - 0.5}]]] {rb_*}

# PHY, south edge
place_edge south $::env(LECC_CHAN_LAYER_DFI) [list [list 0.5 [expr {$width - 0.5}]]] {dfi_*}

# sequencer, counters and scan, upper part of the side edges
set low_end [expr {0.55 * $height}]
set high_end [expr {$height - 1.0}]
place_edge west $::env(LECC_CHAN_LAYER_SIDE) [list [list $low_end [expr {$high_end - 6.0}]]] {seq_* busy wlat* cnt_clear}
place_edge west $::env(LECC_CHAN_LAYER_SIDE) [list [list [expr {$high_end - 5.0}] $high_end]] {scan_*}
place_edge east $::env(LECC_CHAN_LAYER_SIDE) [list [list $low_end $high_end]] {ev_* cnt_value*}

# every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}
