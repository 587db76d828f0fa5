# WIRES
# Writes routed nets' wires to a text file and reads them back into another database, op by op
# through OpenDB's wire decoder and encoder, so that the changed nets routed in a scratch session
# can be spliced into the changed database. Every op that the decoder can give is handled; an
# unknown one stops the flow. The decoder's getRect cannot return its four values to Tcl, so a
# patch rectangle is read from the wire's own entries: an opcode 14 (rect) and three operands
# (11), in the order that the decoder meets them.

proc wires_rects {wire} {
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      set rect {}
      for {set j 0} {$j < 4} {incr j} {
        if {$j > 0 && ([$wire getOpcode [expr {$i + $j}]] & 31) != 11} {
          error "wires: rect entry $i of a wire lacks its operands"
        }
        lappend rect [$wire getData [expr {$i + $j}]]
      }
      lappend rects $rect
    }
  }
  return $rects
}

proc wires_write {block names path} {
  set out [open $path w]
  set dec [odb::dbWireDecoder]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wires: net $name not found"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "wires: net $name has no wire"
    }
    puts $out [list net $name]
    set rects [wires_rects $wire]
    $dec begin $wire
    while {1} {
      set op [$dec next]
      switch -- $op {
        0 { puts $out [list path [[$dec getLayer] getName] [$dec getWireType]] }
        1 { puts $out [list junction [$dec getJunctionValue] [$dec getWireType]] }
        2 { puts $out [list short [$dec getJunctionValue] [[$dec getLayer] getName] [$dec getWireType]] }
        3 { puts $out [list vwire [$dec getJunctionValue] [[$dec getLayer] getName] [$dec getWireType]] }
        4 { puts $out [list point [$dec getJunctionId] {*}[$dec getPoint]] }
        5 { puts $out [list point_ext [$dec getJunctionId] {*}[$dec getPoint_ext]] }
        6 { puts $out [list via [$dec getJunctionId] [[$dec getVia] getName]] }
        7 { puts $out [list tech_via [$dec getJunctionId] [[$dec getTechVia] getName]] }
        8 { set rects [lassign $rects rect]
            if {[llength $rect] != 4} {
              error "wires: net $name has more rect ops than rect entries"
            }
            puts $out [list rect {*}$rect] }
        9 { set iterm [$dec getITerm]
            puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
        10 { puts $out [list bterm [[$dec getBTerm] getName]] }
        11 { puts $out [list rule [[[$dec getRule] getNonDefaultRule] getName]] }
        12 { if {[llength $rects] > 0} {
               error "wires: net $name has rect entries that the decoder did not give"
             }
             break }
        default { error "wires: net $name has wire op $op" }
      }
    }
    puts $out [list end]
  }
  close $out
}

# Replaces each listed net's wire with the one in the file. Returns the nets' names.
proc wires_read {block path} {
  set tech [[$block getDataBase] getTech]
  set enc [odb::dbWireEncoder]
  set junctions [dict create]
  set pending {}
  set names {}
  set in [open $path r]
  while {[gets $in line] >= 0} {
    set args [lassign $line op]
    # A path waits for the op after it, which may give it a rule.
    if {$pending ne "" && $op ne "rule"} {
      $enc newPath {*}$pending
      set pending {}
    }
    switch -- $op {
      net {
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL"} {
          error "wires: net [lindex $args 0] not found"
        }
        lappend names [lindex $args 0]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $enc begin [odb::dbWire_create $net]
        set junctions [dict create]
      }
      path {
        lassign $args layer type
        set pending [list [wires_layer $tech $layer] $type]
      }
      rule {
        set rule [$block findNonDefaultRule [lindex $args 0]]
        if {$rule eq "NULL"} {
          set rule [$tech findNonDefaultRule [lindex $args 0]]
        }
        if {$rule eq "NULL"} {
          error "wires: rule [lindex $args 0] not found"
        }
        $enc newPath {*}$pending [$rule getLayerRule [lindex $pending 0]]
        set pending {}
      }
      junction {
        lassign $args jct type
        $enc newPath [dict get $junctions $jct] $type
      }
      short {
        lassign $args jct layer type
        $enc newPathShort [dict get $junctions $jct] [wires_layer $tech $layer] $type
      }
      vwire {
        lassign $args jct layer type
        $enc newPathVirtualWire [dict get $junctions $jct] [wires_layer $tech $layer] $type
      }
      point {
        lassign $args jct x y
        dict set junctions $jct [$enc addPoint $x $y]
      }
      point_ext {
        lassign $args jct x y ext
        dict set junctions $jct [$enc addPoint $x $y $ext]
      }
      via -
      tech_via {
        # A block's own via or the technology's
        lassign $args jct name
        lassign [expr {$op eq "via" ? [list $block addVia] : [list $tech addTechVia]}] owner add
        set via [$owner findVia $name]
        if {$via eq "NULL"} {
          error "wires: via $name not found"
        }
        dict set junctions $jct [$enc $add $via]
      }
      rect {
        $enc addRect {*}$args
      }
      iterm {
        lassign $args inst mterm
        $enc addITerm [[$block findInst $inst] findITerm $mterm]
      }
      bterm {
        $enc addBTerm [$block findBTerm [lindex $args 0]]
      }
      end {
        $enc end
      }
      default {
        error "wires: unknown op $op"
      }
    }
  }
  close $in
  return $names
}

proc wires_layer {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "wires: layer $name not found"
  }
  return $layer
}

# A wire's entries (opcodes and data), which equal only if the wire is encoded the same.
proc wires_entries {wire} {
  set found {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend found [$wire getOpcode $i] [$wire getData $i]
  }
  return $found
}

# Every routed net's entries, by name.
proc wires_table {block} {
  set table [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set table [$net getName] [wires_entries [$net getWire]]
    }
  }
  return $table
}

# A wire's patch rectangles as {layer x1 y1 x2 y2}: each is given relative to the last point before it,
# on the layer where the wire stands there.
proc wires_patches {wire} {
  set rects [wires_rects $wire]
  set patches {}
  if {[llength $rects] == 0} {
    return $patches
  }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set x 0
  set y 0
  while {1} {
    set op [$dec next]
    if {$op == 12} {
      break
    }
    if {$op == 4 || $op == 5} {
      lassign [$dec getPoint] x y
    } elseif {$op == 8} {
      set rects [lassign $rects rect]
      lassign $rect dx1 dy1 dx2 dy2
      lappend patches [list [$dec getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
        [expr {$y + $dy2}]]
    }
  }
  return $patches
}
