# Tie cells shared by nearby loads
#
# flow/macro_place.tcl gives every constant input a tie cell of its own
# (repair_tie_fanout), so that the placer puts each tie beside its load and
# no tie net pulls unrelated cells together. That leaves one 7.26 um2 cell
# per constant pin: on the thirteenth run 4,881 ties (35,425 um2, 0.78
# points of utilization), 3,169 of them holding the reset pins of the scan
# flops without a reset and about 1,600 holding the SRAMs' unused BIST and
# mask pins (runs/fourteenth_signoff.rst, review case G26).
#
# Here, on the legal placement, the ties of each kind are grouped by the
# 60 um square that their loads stand in, in groups of at most 8 loads (the
# Liberty fanout limit), and each group keeps the one tie nearest its
# loads' centre. The others and their nets go. A tie net has no timing arc, so only its fanout, its wire and its
# antenna change.
#
# Sourced by flow/detail_place.tcl after the first legalization; needs
# $block.

set tie_share_bin [ord::microns_to_dbu 60]
set tie_share_fanout 8

proc tie_share_pin_location {iterm} {
  # The pin's box centre where it has one, else the instance's origin
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

proc tie_share {block master_name port_name} {
  global tie_share_bin tie_share_fanout
  # Ties of this master and their one load each
  set bins [dict create]
  set ties 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} {
      error "tie $master_name [$inst getName] drives no net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      # A tie that reaches a port stays as it is
      continue
    }
    incr ties
    foreach load $loads {
      lassign [tie_share_pin_location $load] x y
      set key [list [expr {$x / $tie_share_bin}] [expr {$y / $tie_share_bin}]]
      dict lappend bins $key [list $x $y $load $inst]
    }
  }

  # Groups by bin, in order along the bin's rows of loads
  set kept 0
  set removed 0
  set moved 0
  foreach key [lsort [dict keys $bins]] {
    set entries [lsort -integer -index 0 [lsort -integer -index 1 [dict get $bins $key]]]
    for {set i 0} {$i < [llength $entries]} {incr i $tie_share_fanout} {
      set group [lrange $entries $i [expr {$i + $tie_share_fanout - 1}]]
      # Centre of the group's loads
      set sx 0
      set sy 0
      foreach entry $group {
        incr sx [lindex $entry 0]
        incr sy [lindex $entry 1]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      # Tie nearest the centre among the group's own ties
      set best ""
      set best_d 0
      foreach entry $group {
        set tie [lindex $entry 3]
        lassign [$tie getLocation] tx ty
        set d [expr {abs($tx - $cx) + abs($ty - $cy)}]
        if {$best eq "" || $d < $best_d} {
          set best $tie
          set best_d $d
        }
      }
      set keep_net [[$best findITerm $port_name] getNet]
      incr kept
      foreach entry $group {
        set load [lindex $entry 2]
        if {[$load getNet] ne $keep_net} {
          $load disconnect
          $load connect $keep_net
          incr moved
        }
      }
    }
  }

  # Ties left driving nothing go, with their nets
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }

  # Every tie net within the fanout limit, every tie with a load
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    set fanout [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$fanout < 1 || $fanout > $tie_share_fanout} {
      error "tie [$inst getName] drives $fanout loads after sharing"
    }
  }
  puts [format "%s: %d ties, %d kept, %d loads moved, %d removed" \
    $master_name $ties $kept $moved $removed]
  if {$ties - $removed != $kept} {
    error "$master_name: $ties ties less $removed removed is not the $kept kept"
  }
}

tie_share $block sg13g2_tielo L_LO
tie_share $block sg13g2_tiehi L_HI
