# ============================================================================
# eco_wires.tcl : wire shapes and pin connectivity for the ECO
# ============================================================================

# Shapes of a routed net as {layer xlo ylo xhi yhi} for segments and patches
# and {via name x y} for vias. The decoder's opcodes are walked as odb's own
# shape iterator walks them, so segment ends, colinear points and non-default
# widths come out as they are drawn.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  # The decoder gives a patch's offsets only by reference, which Tcl cannot
  # take, so patches are read by their index in the wire
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches $index
    }
  }

  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set half 0
  set has_width 0
  set count 0
  set prev_x 0
  set prev_y 0
  set prev_ext 0
  set has_prev_ext 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE - \
      $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set count 0
        set has_prev_ext 0
      } \
      $odb::dbWireDecoder_RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
        set has_width 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y ext
          set has_ext 1
        } else {
          lassign [$decoder getPoint] x y
          set ext 0
          set has_ext 0
        }
        if {[incr count] == 1} {
          lassign [list $x $y $ext $has_ext] prev_x prev_y prev_ext has_prev_ext
          continue
        }
        if {$x == $prev_x && $y == $prev_y} {
          # Colinear point: an extension starts a segment, a second one
          # cancels it, and a bare one draws a square
          if {$has_ext} {
            lassign [list $ext 1] prev_ext has_prev_ext
          } elseif {$has_prev_ext} {
            lassign {0 0} prev_ext has_prev_ext
          } else {
            lappend shapes [segment_box $layer $half $prev_x $prev_y $prev_ext $has_prev_ext $x $y 0 0]
          }
          continue
        }
        lappend shapes [segment_box $layer $half $prev_x $prev_y $prev_ext $has_prev_ext $x $y $ext $has_ext]
        lassign [list $x $y $ext $has_ext] prev_x prev_y prev_ext has_prev_ext
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lappend shapes [list via $via $prev_x $prev_y]
        set layer [$decoder getLayer]
        if {!$has_width} {
          set half [expr {[$layer getWidth] / 2}]
        }
        lassign {0 0} prev_ext has_prev_ext
      } \
      $odb::dbWireDecoder_RECT {
        set patches [lassign $patches index]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        lappend shapes [list $layer [expr {$prev_x + min($x1, $x2)}] [expr {$prev_y + min($y1, $y2)}] \
                                    [expr {$prev_x + max($x1, $x2)}] [expr {$prev_y + max($y1, $y2)}]]
      }
  }
  return $shapes
}

# One segment as a box, each end extended by its own extension or half the
# width
proc segment_box {layer half x1 y1 ext1 has_ext1 x2 y2 ext2 has_ext2} {
  set end1 [expr {$has_ext1 ? $ext1 : $half}]
  set end2 [expr {$has_ext2 ? $ext2 : $half}]
  if {$x1 == $x2 && $y1 == $y2} {
    return [list $layer [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
  }
  if {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $y1 $end2 $end1] y1 y2 end1 end2
    }
    return [list $layer [expr {$x1 - $half}] [expr {$y1 - $end1}] [expr {$x1 + $half}] [expr {$y2 + $end2}]]
  }
  if {$x1 > $x2} {
    lassign [list $x2 $x1 $end2 $end1] x1 x2 end1 end2
  }
  return [list $layer [expr {$x1 - $end1}] [expr {$y1 - $half}] [expr {$x2 + $end2}] [expr {$y1 + $half}]]
}

# Boxes of every shape by layer, vias split into their own boxes. Each box
# is {layer xlo ylo xhi yhi group}, where the boxes of one via share a group.
proc shape_boxes {shapes} {
  set boxes {}
  set group 0
  foreach shape $shapes {
    incr group
    if {[lindex $shape 0] ne "via"} {
      lappend boxes [list [[lindex $shape 0] getName] {*}[lrange $shape 1 4] $group]
      continue
    }
    lassign $shape - via x y
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $group]
    }
  }
  return $boxes
}

# Terminals of a net that its wire leaves apart from the first one, as
# names. Boxes on one layer that touch are joined, and so are the boxes of
# one via and the shapes of one pin.
proc open_terms {net} {
  set boxes [shape_boxes [wire_shapes $net]]
  set group 1000000
  set terms {}
  foreach iterm [$net getITerms] {
    incr group
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend terms $name $group
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $group]
    }
  }
  foreach bterm [$net getBTerms] {
    incr group
    lappend terms [$bterm getName] $group
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      }
    }
  }

  # Union of groups
  set parent [dict create]
  foreach box $boxes {
    dict set parent [lindex $box 5] [lindex $box 5]
  }
  set by_layer [dict create]
  foreach box $boxes {
    dict lappend by_layer [lindex $box 0] $box
  }
  dict for {layer list} $by_layer {
    set list [lsort -integer -index 1 $list]
    set length [llength $list]
    for {set i 0} {$i < $length} {incr i} {
      lassign [lindex $list $i] - ax1 ay1 ax2 ay2 a
      for {set j [expr {$i + 1}]} {$j < $length} {incr j} {
        lassign [lindex $list $j] - bx1 by1 bx2 by2 b
        if {$bx1 > $ax2} {
          break
        }
        if {$by1 <= $ay2 && $ay1 <= $by2} {
          set root_a [find_root parent $a]
          set root_b [find_root parent $b]
          if {$root_a ne $root_b} {
            dict set parent $root_a $root_b
          }
        }
      }
    }
  }

  set open {}
  set first ""
  foreach {name group} $terms {
    set root [find_root parent $group]
    if {$first eq ""} {
      set first $root
    } elseif {$root ne $first} {
      lappend open $name
    }
  }
  return $open
}

proc find_root {parent_name node} {
  upvar 1 $parent_name parent
  while {[dict get $parent $node] ne $node} {
    set node [dict get $parent $node]
  }
  return $node
}

# Wires of the spliced nets, from the steps that eco_splice.py writes: block
# vias first, then for each net its paths, points, vias and patches
proc import_wires {block path} {
  set tech [[$block getDataBase] getTech]
  set channel [open $path]
  set encoder ""
  set nets 0
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      via {
        if {[llength $words] == 2} {
          set via_name [lindex $words 1]
          set tech_via [$tech findVia $via_name]
          if {$tech_via ne "NULL"} {
            $encoder addTechVia $tech_via
          } elseif {[set block_via [$block findVia $via_name]] ne "NULL"} {
            $encoder addVia $block_via
          } else {
            error "import_wires: no via $via_name"
          }
          continue
        }
        set via [odb::dbVia_create $block [lindex $words 1]]
        if {$via eq "NULL"} {
          error "import_wires: via [lindex $words 1] exists already"
        }
        foreach {layer x1 y1 x2 y2} [lrange $words 2 end] {
          odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
      }
      net {
        if {$encoder ne ""} {
          $encoder end
        }
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
          error "import_wires: net [lindex $words 1] is missing or has wires"
        }
        set rule [$net getNonDefaultRule]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        incr nets
      }
      path {
        lassign $words - layer_name type taper
        set layer [$tech findLayer $layer_name]
        if {$rule ne "NULL" && !$taper && [$rule getLayerRule $layer] ne "NULL"} {
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer $type
        }
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      default {
        error "import_wires: unparsed line '$line'"
      }
    }
  }
  close $channel
  if {$encoder ne ""} {
    $encoder end
  }
  return $nets
}
