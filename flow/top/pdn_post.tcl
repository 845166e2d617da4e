# ============================================================================
# pdn_post.tcl
# M7 supply straps cut across the slices' south pin edges
# ============================================================================

# The M7 straps of the mesh (0.544 um, 10.8 um apart) cross the slices'
# rows of M5 pins, which stand 0.096 um apart. Under a strap, pins reached
# from above cannot go on up to M7, and at one VSS strap over slice 4's
# wr_data pins the router, left with the pin band's few M6 tracks, kept a
# short there through every pass (more nets than tracks). Each M7 strap is
# therefore cut across each slice's south edge, the one that faces the
# band, from 1 um outside the edge to 1 um inside it. Sourced by
# grt_pre.tcl, before global routing.
#
# The north edges keep their straps whole. Their pins face the strip of
# rows along the die's north edge, which has fewer nets, and were routed
# clean under whole straps in every pass. Cut there too, the straps left
# the strip's cells fed only through the channels between the slices:
# they dropped 3.2% against the 1.6% of the rest of the die.
#
# Holding the band's M5 straps 8 um back from the slices as well was tried
# and dropped: the rows under the cut ends would reach a strap only in the
# channels between the slices, up to 43 um along rails of about 28 ohm/um.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc inside_zone {x1 y1 x2 y2 zones} {
  foreach zone $zones {
    lassign $zone zx1 zy1 zx2 zy2
    if {$x2 > $zx1 && $x1 < $zx2 && $y2 > $zy1 && $y1 < $zy2} {
      return 1
    }
  }
  return 0
}

set band [expr {round(1.0 * $units)}]
set m7 [$tech findLayer M7]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set edge [$box yMin]
    lappend bands [list [$box xMin] [expr {$edge - $band}] [$box xMax] [expr {$edge + $band}]]
  }
}
if {[llength $bands] == 0} {
  utl::error FLW 189 "No hardened block found whose edges the M7 straps would cross."
}

# A part of a cut strap is kept only where a via joins it to M6 or M8 of its
# own net, since a part without one would float.
proc m7_vias {net m7} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

set split 0
set removed_m7_vias 0
set dropped_pieces 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set joints {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set x1 [$sbox xMin]
      set y1 [$sbox yMin]
      set x2 [$sbox xMax]
      set y2 [$sbox yMax]
      if {![inside_zone $x1 $y1 $x2 $y2 $bands]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7} {
          odb::dbSBox_destroy $sbox
          incr removed_m7_vias
        }
        continue
      }
      if {[$sbox getTechLayer] ne $m7} {
        continue
      }
      # The strap keeps the parts outside every band that it crosses
      set pieces [list [list $y1 $y2]]
      foreach zone $bands {
        lassign $zone zx1 zy1 zx2 zy2
        if {$x2 <= $zx1 || $x1 >= $zx2} {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece p1 p2
          if {$p2 <= $zy1 || $p1 >= $zy2} {
            lappend kept $piece
            continue
          }
          if {$p1 < $zy1} {
            lappend kept [list $p1 $zy1]
          }
          if {$p2 > $zy2} {
            lappend kept [list $zy2 $p2]
          }
        }
        set pieces $kept
      }
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      lappend joints [list $swire $x1 $x2 $type $pieces]
      incr split
    }
  }
  # The vias that are left, once the bands' ones are gone, decide which
  # parts stay
  set vias [m7_vias $net $m7]
  foreach joint $joints {
    lassign $joint swire x1 x2 type pieces
    foreach piece $pieces {
      lassign $piece p1 p2
      if {$p2 - $p1 < $units || ![inside_zone $x1 $p1 $x2 $p2 $vias]} {
        incr dropped_pieces
        continue
      }
      odb::dbSBox_create $swire $m7 $x1 $p1 $x2 $p2 $type
    }
  }
}
utl::info FLW 191 "M7 straps cut across the slices' south edges: $split straps, $removed_m7_vias vias there removed, $dropped_pieces parts without a via dropped."
