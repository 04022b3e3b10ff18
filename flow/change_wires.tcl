# shapes of a routed wire: {layer xMin yMin xMax yMax} for wires and patches, {via name x y} for vias. the path
# iterator gives wires and vias with their extensions, and passes over patches, which are four offsets from the
# path's last point.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        lappend shapes [list via [$via getName] [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lappend shapes [list $layer [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
        [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]]
    }
  }
  return $shapes
}

# shapes of a net's special wiring, in the same form
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bounds [$via getBBox]
        lappend shapes [list via [$via getName] [expr {[$box xMin] - [$bounds xMin]}] \
          [expr {[$box yMin] - [$bounds yMin]}]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# a wire as a list of steps that name their layers, vias and pins, so that it can be written again into another
# database or at an offset
proc wire_steps {wire} {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set path_step [llength $steps]
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] {}]
      } \
      $odb::dbWireDecoder_JUNCTION {
        set path_step [llength $steps]
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType] {} [[$decoder getLayer] getName]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list point $id {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point $id {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend steps [list via $id [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend steps [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } \
      $odb::dbWireDecoder_RULE {
        lset steps $path_step 3 [[[$decoder getRule] getNonDefaultRule] getName]
      } \
      default {
        error "wire of [[$wire getNet] getName] has a step that is not copied (opcode $opcode)"
      }
  }
  return $steps
}

proc layer_rule {block name layer} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [[[$block getDataBase] getTech] findNonDefaultRule $name]
  }
  return [$rule getLayerRule [[[$block getDataBase] getTech] findLayer $layer]]
}

# a new wire for a net from such steps, shifted by dx. junctions refer to earlier points by their place in the
# wire, which the new wire numbers afresh.
proc write_wire {net steps {dx 0}} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer type rule
        if {$rule eq ""} {
          $encoder newPath [$tech findLayer $layer] $type
        } else {
          $encoder newPath [$tech findLayer $layer] $type [layer_rule $block $rule $layer]
        }
      }
      junction {
        lassign $step - junction type rule layer
        if {$rule eq ""} {
          $encoder newPath [dict get $junctions $junction] $type
        } else {
          $encoder newPath [dict get $junctions $junction] $type [layer_rule $block $rule $layer]
        }
      }
      point {
        lassign $step - id x y extension
        if {$extension eq ""} {
          dict set junctions $id [$encoder addPoint [expr {$x + $dx}] $y]
        } else {
          dict set junctions $id [$encoder addPoint [expr {$x + $dx}] $y $extension]
        }
      }
      tech_via {
        lassign $step - id name
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $step - id name
        dict set junctions $id [$encoder addVia [$block findVia $name]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        lassign $step - inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
    }
  }
  $encoder end
}
