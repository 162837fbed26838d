# ANTENNA DIODES AT THE SRAMS
# An SRAM's abstract gives OpenROAD's antenna check the pin's gate area and its own Metal2, but the
# GDS also holds the SRAM's wiring and gates on the other layers, and the kit's rules count a
# driver or a diode only from the layer whose metal joins it to the gate. check_antennas therefore
# passes nets into and out of an SRAM that break the rule in the GDS. Every SRAM input pin gets an
# sg13g2_antennanp beside it, and so does every cell input that an SRAM output drives, each joined
# to the net; repair_antennas then adds what the routed wires need on top.
#
# The procedure adds only the diodes that are missing: a pin counts as protected when the net has
# an sg13g2_antennanp within reach of it. A stage that splits such a net, by a hold buffer in front
# of an SRAM input say, runs it again, so that the new net gets its own diode. New diodes are placed
# beside the pin, PLACED, and the caller legalizes them, connects their supplies and routes their
# nets. It returns the number added, or with -count the number that it would add, adding none.

set macro_diode_master sg13g2_antennanp
set macro_diode_reach 80.0   ;# um: the macros' halo (40 um) holds no rows, so the nearest site is past it
set macro_diode_load_reach 30.0   ;# um from a cell that an SRAM output drives

proc macro_diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::macro_diode_master} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

proc macro_diodes {prefix {count ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set halo [expr {round($::macro_halo * $dbu)}]
  set reach [expr {round($::macro_diode_reach * $dbu)}]
  set load_reach [expr {round($::macro_diode_load_reach * $dbu)}]
  set height [$master getHeight]

  # Each site is a net, a point to protect, the reach around it and the place for a new diode.
  set sites {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "macro_diodes: pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
        }
        # The pins lie on one horizontal edge: the diode goes just past the halo, outside that edge.
        if {$y - [$macro yMin] < [$macro yMax] - $y} {
          set place_y [expr {[$macro yMin] - $halo - $height}]
        } else {
          set place_y [expr {[$macro yMax] + $halo}]
        }
        lappend sites [list $net $x $y $reach $x $place_y]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq $::macro_diode_master
              || [[$load getMTerm] getIoType] ne "INPUT"} {
            continue
          }
          lassign [$load getAvgXY] found x y
          if {!$found} {
            error "macro_diodes: pin [$cell getName]/[[$load getMTerm] getName] has no shape"
          }
          lappend sites [list $net $x $y $load_reach $x $y]
        }
      }
    }
  }

  set added 0
  set index 0
  foreach site $sites {
    lassign $site net x y site_reach place_x place_y
    if {[macro_diode_near $net $x $y $site_reach]} {
      continue
    }
    if {$count eq "-count"} {
      incr added
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    if {$diode eq "NULL"} {
      error "macro_diodes: no diode ${prefix}_$index could be made"
    }
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$place_x - [$master getWidth] / 2}] $place_y
    $diode setPlacementStatus PLACED
    incr added
  }
  return $added
}
