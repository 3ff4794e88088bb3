# The router draws a trunk net at the minimum width (a taper) wherever the
# wide rule does not fit while it searches, also away from any pin, such as a
# jog past a supply via that a keep-out pushed it into. Such a piece takes
# the net's wide rule again here, and the router's check that follows mends
# any fault that the wider piece makes. A taper that touches a pin of the
# net is pin access and stays.
proc widen_trunk_tapers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pieces 0
  set length 0
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$ndr eq "NULL" || $wire eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] { $iterm getBBox }]

    # paths of the wire as they are
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths [list]
    set path [list]
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH} {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list path [$decoder getLayer] [$decoder getWireType]]]
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        lappend path [list rule [$decoder getRule]]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        lappend path [list point {*}[$decoder getPoint]]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend path [list tech_via [$decoder getTechVia]]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend path [list via [$decoder getVia]]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lappend path [list rect {*}[$decoder getRect]]
      } else {
        error "trunk tapers: [$net getName] holds wire code $opcode, which this step does not copy"
      }
    }
    if {[llength $path]} {
      lappend paths $path
    }

    # the same paths, with the wide rule on each taper away from the pins
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      lassign [lindex $path 0] - layer type
      set items [lrange $path 1 end]
      set rule ""
      if {[lindex $items 0 0] eq "rule"} {
        set rule [lindex $items 0 1]
        set items [lrange $items 1 end]
      } elseif {[lmap item $items { lindex $item 0 }] eq {point point}} {
        lassign [lindex $items 0] - x1 y1
        lassign [lindex $items 1] - x2 y2
        set on_pin 0
        foreach box $pins {
          foreach {x y} [list $x1 $y1 $x2 $y2] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
              set on_pin 1
            }
          }
        }
        set layer_rule [$ndr getLayerRule $layer]
        if {!$on_pin && $layer_rule ne "NULL"} {
          set rule $layer_rule
          incr pieces
          incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
      }
      if {$rule ne ""} {
        $encoder newPath $layer $type $rule
      } else {
        $encoder newPath $layer $type
      }
      foreach item $items {
        switch [lindex $item 0] {
          point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
          tech_via { $encoder addTechVia [lindex $item 1] }
          via { $encoder addVia [lindex $item 1] }
          rect { $encoder addRect {*}[lrange $item 1 4] }
        }
      }
    }
    $encoder end
  }
  puts [format "trunk tapers: %d pieces, %.1f um, widened to the wide rule" $pieces [expr {double($length) / $dbu}]]
  return $pieces
}
