source $::env(FLOW_DIR)/corners.tcl
open_corners $build/place.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]

proc pad_output {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set output [[$iterm getInst] findITerm p2c]
    if {$output ne "NULL"} {
      return $output
    }
  }
  error "port $port has no pad"
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# KEEP-OUTS
# A tree buffer whose ideal place falls on a macro, its halo or a blockage is moved to the nearest
# free edge, so the legalizer does not carry it off to an arbitrary row.
set keepouts {}
set halo [expr {int($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_point {x y} {
  global keepouts core dbu
  set margin [expr {10 * $dbu}]
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $keepouts {
      lassign $box x_min y_min x_max y_max
      if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
        continue
      }
      set choices [list \
        [list [expr {$x - $x_min + $margin}] [expr {$x_min - $margin}] $y] \
        [list [expr {$x_max - $x + $margin}] [expr {$x_max + $margin}] $y] \
        [list [expr {$y - $y_min + $margin}] $x [expr {$y_min - $margin}]] \
        [list [expr {$y_max - $y + $margin}] $x [expr {$y_max + $margin}]]]
      set best ""
      foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice distance new_x new_y
        if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
          set best $choice
          break
        }
      }
      if {$best ne ""} {
        lassign $best distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# A point is free when a 16x buffer placed there, 12 um wide and one row high, clears every macro,
# halo and blockage by 5 um.
proc is_free {x y} {
  global keepouts core dbu
  set margin [expr {5 * $dbu}]
  set width [expr {12 * $dbu}]
  set height [expr {4 * $dbu}]
  if {$x <= [$core xMin] + $margin || $x + $width >= [$core xMax] - $margin || $y <= [$core yMin] + $margin || $y + $height >= [$core yMax] - $margin} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x + $width > $x_min - $margin && $x < $x_max + $margin && $y + $height > $y_min - $margin && $y < $y_max + $margin} {
      return 0
    }
  }
  return 1
}

# Places a clock buffer of the smallest size at x, y, driven by net source. Sizing comes later.
set smallest_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set clock_buffers {}

proc clock_buffer {name source x y target} {
  global block smallest_buffer clock_buffers
  set inst [odb::dbInst_create $block $smallest_buffer $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend clock_buffers [list $inst $target]
  return $net
}

proc tree_buffer {name source x y target} {
  lassign [free_point $x $y] x y
  return [clock_buffer $name $source $x $y $target]
}

# SLEW TARGETS
# The trunk and H-tree carry every edge through eight stages, so they take a tight target that keeps
# those stages short. The root and leaf buffers carry most of the clock power. At 0.16 ns, the
# transition of each size's second Liberty load point, the latest region arrived 0.04 ns later than
# at 0.12 ns, against an insertion goal of 3.2 ns.
set tree_slew 0.10
set leaf_slew 0.12

# CORE CLOCK LOADS
set pad_net [[pad_output core_clk] getNet]
set gates {}
set free_sinks {}
set mux_pins {}
foreach iterm [load_pins $pad_net] {
  set master [[$iterm getInst] getMaster]
  if {[string match sg13g2_slgcp* [$master getName]]} {
    lappend gates [$iterm getInst]
  } elseif {[string match sg13g2_mux2* [$master getName]]} {
    lappend mux_pins $iterm
  } else {
    lappend free_sinks $iterm
  }
  $iterm disconnect
}

# H-TREE GEOMETRY
# Taps stand in the centres of the core's quarters across, and in four rows that each lie in a band
# free of macros, halos and blockages at every column and half-row point. The lower two rows and the
# upper two are the same distance apart, so every tap lies the same wire length from the root.
set columns {}
foreach index {1 3 5 7} {
  lappend columns [expr {[$core xMin] + [$core dx] * $index / 8}]
}
set halves [list [expr {[$core xMin] + [$core dx] / 4}] [expr {[$core xMin] + [$core dx] * 3 / 4}]]
set centre_x [expr {[$core xMin] + [$core dx] / 2}]
set row_points [concat $columns $halves $centre_x]

set step [expr {2 * $dbu}]
set bands {}
set band_start ""
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
  set free 1
  foreach x $row_points {
    if {![is_free $x $y]} {
      set free 0
      break
    }
  }
  if {$free && $band_start eq ""} {
    set band_start $y
  } elseif {!$free && $band_start ne ""} {
    lappend bands [list $band_start [expr {$y - $step}]]
    set band_start ""
  }
}
if {$band_start ne ""} {
  lappend bands [list $band_start [expr {[$core yMax] - $step}]]
}
puts "free bands: [llength $bands]"
foreach band $bands {
  puts [format "  %.1f to %.1f um" [expr {[lindex $band 0] / double($dbu)}] [expr {[lindex $band 1] / double($dbu)}]]
}
if {[llength $bands] < 4} {
  error "the floorplan leaves [llength $bands] free bands across the core, the H-tree needs four"
}

# Returns the x nearest to x that is free on every row of rows, or "" when there is none.
proc free_x {x rows} {
  global core dbu
  set step [expr {2 * $dbu}]
  for {set offset 0} {$offset < [$core dx]} {incr offset $step} {
    foreach candidate [list [expr {$x - $offset}] [expr {$x + $offset}]] {
      set free 1
      foreach y $rows {
        if {![is_free $candidate $y]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return ""
}

# The pair nodes and the root may move along their rows. Among the row choices the one with the
# shortest root-to-tap length wins.
set best ""
set best_length 0
set row_step [expr {4 * $dbu}]
foreach {low_band} [lrange $bands 0 end-3] {
  set low_index [lsearch -exact $bands $low_band]
  foreach second [lrange $bands [expr {$low_index + 1}] end-2] {
    set second_index [lsearch -exact $bands $second]
    foreach third [lrange $bands [expr {$second_index + 1}] end-1] {
      set third_index [lsearch -exact $bands $third]
      foreach fourth [lrange $bands [expr {$third_index + 1}] end] {
        for {set row_s [lindex $low_band 0]} {$row_s <= [lindex $low_band 1]} {incr row_s $row_step} {
          for {set row_c [lindex $third 0]} {$row_c <= [lindex $third 1]} {incr row_c $row_step} {
            set gap_low [expr {max([lindex $second 0] - $row_s, 0)}]
            set gap_high [expr {[lindex $second 1] - $row_s}]
            set gap_low [expr {max($gap_low, [lindex $fourth 0] - $row_c)}]
            set gap_high [expr {min($gap_high, [lindex $fourth 1] - $row_c)}]
            for {set gap $gap_low} {$gap <= $gap_high} {incr gap $row_step} {
              set pair_low [expr {$row_s + $gap / 2}]
              set pair_high [expr {$row_c + $gap / 2}]
              set root_y [expr {($pair_low + $pair_high) / 2}]
              set length [expr {($pair_high - $pair_low) / 2 + $gap / 2}]
              if {$best ne "" && $length >= $best_length} {
                continue
              }
              set pair_x [free_x $centre_x [list $pair_low $pair_high]]
              if {$pair_x eq ""} {
                continue
              }
              set root_x [free_x $pair_x [list $root_y]]
              if {$root_x eq ""} {
                continue
              }
              set length [expr {$length + abs($pair_x - $centre_x) + abs($root_x - $pair_x)}]
              if {$best ne "" && $length >= $best_length} {
                continue
              }
              set best [list $row_s [expr {$row_s + $gap}] $row_c [expr {$row_c + $gap}] $pair_x $root_x $root_y]
              set best_length $length
            }
          }
        }
      }
    }
  }
}
if {$best eq ""} {
  error "no set of four tap rows with equal pair distances and free branch points"
}
lassign $best row_1 row_2 row_3 row_4 pair_x root_x root_y
set tap_rows [list $row_1 $row_2 $row_3 $row_4]
set pair_rows [list [expr {($row_1 + $row_2) / 2}] [expr {($row_3 + $row_4) / 2}]]
puts [format "tap rows %.1f %.1f %.1f %.1f um, pair nodes at x %.1f, root at %.1f %.1f um" \
  {*}[lmap value [list $row_1 $row_2 $row_3 $row_4 $pair_x $root_x $root_y] {expr {$value / double($dbu)}}]]

# TRUNK
# The trunk runs down the free west edge of the core, east along the middle band's tap row to the
# root's column, and down to the root, in stages of at most 700 um.
set trunk_stage [expr {700 * $dbu}]
lassign [pin_location [pad_output core_clk]] pad_x pad_y
set corner_x [expr {max($pad_x, [$core xMin] + 5 * $dbu)}]
set start_y [expr {[$core yMax] - 5 * $dbu}]
set turn_y $row_3
set points [list [list $corner_x $start_y] [list $corner_x $turn_y] [list $root_x $turn_y] [list $root_x $root_y]]
set trunk_length 0
foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
  set trunk_length [expr {$trunk_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

proc along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x_from y_from
    lassign $to x_to y_to
    set length [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]
    if {$distance <= $length} {
      set fraction [expr {$length ? double($distance) / $length : 0.0}]
      return [list [expr {int(round($x_from + ($x_to - $x_from) * $fraction))}] [expr {int(round($y_from + ($y_to - $y_from) * $fraction))}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

set trunk_buffers [expr {int(ceil(double($trunk_length) / $trunk_stage))}]
set trunk_net $pad_net
for {set index 0} {$index < $trunk_buffers} {incr index} {
  lassign [along $points [expr {$trunk_length * $index / $trunk_buffers}]] x y
  set trunk_net [tree_buffer clock_trunk_$index $trunk_net $x $y $tree_slew]
}
puts [format "core clock trunk: %d buffers over %.0f um" $trunk_buffers [expr {$trunk_length / double($dbu)}]]

# The test clock muxes take the core clock only in shift mode, so they hang off a buffer of their
# own at the trunk end.
set mux_net [tree_buffer clock_test_mux $trunk_net $root_x $root_y $tree_slew]
foreach iterm $mux_pins {
  $iterm connect $mux_net
}

# H-TREE
set root_net [clock_buffer clock_htree_0_0 $trunk_net $root_x $root_y $tree_slew]
set taps {}
set tap_nets {}
set row_nets {}
foreach pair_y $pair_rows pair_index {0 1} {
  set pair_net [clock_buffer clock_htree_1_$pair_index $root_net $pair_x $pair_y $tree_slew]
  foreach row_y [lrange $tap_rows [expr {2 * $pair_index}] [expr {2 * $pair_index + 1}]] row_child {0 1} {
    set row_index [expr {2 * $pair_index + $row_child}]
    set row_net [clock_buffer clock_htree_2_$row_index $pair_net $centre_x $row_y $tree_slew]
    foreach half_x $halves half_child {0 1} {
      set half_index [expr {2 * $row_index + $half_child}]
      set half_net [clock_buffer clock_htree_3_$half_index $row_net $half_x $row_y $tree_slew]
      foreach tap_x [lrange $columns [expr {2 * $half_child}] [expr {2 * $half_child + 1}]] tap_child {0 1} {
        set tap_index [expr {2 * $half_index + $tap_child}]
        set twins {}
        foreach side {0 1} {
          lappend twins [clock_buffer clock_htree_4_${tap_index}_$side $half_net $tap_x $row_y $tree_slew]
        }
        lappend tap_nets $twins
        lappend taps [list $tap_x $row_y]
        lappend row_nets $row_net
      }
    }
  }
}
set tap_length [expr {abs($root_y - [lindex $pair_rows 0]) + abs($root_x - $pair_x) + abs($pair_x - $centre_x) \
  + abs([lindex $pair_rows 0] - $row_1) + abs([lindex $halves 0] - $centre_x) + abs([lindex $columns 0] - [lindex $halves 0])}]
puts [format "H-tree: 16 taps of two buffers each, %.1f um from the root to every tap" [expr {$tap_length / double($dbu)}]]

proc group_by_instance {iterms} {
  set result [dict create]
  foreach iterm $iterms {
    dict lappend result [[$iterm getInst] getName] $iterm
  }
  return $result
}

# SINK LOADS
set pin_caps [dict create]

proc pin_cap {iterm} {
  global pin_caps
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $pin_caps $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $key"
    }
    dict set pin_caps $key [get_property $lib_pin capacitance]
  }
  return [dict get $pin_caps $key]
}

# Each sink is an item with a domain (its gate, or free), its pins and its load. A gate's macro
# clock pins form one item of their own, since they stay on the gate that the RTL names.
set items {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set macro_pins {}
  foreach iterm [load_pins $gated_net] {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      lappend items [list [$gate getName] [list $iterm] [pin_cap $iterm]]
    }
  }
  if {[llength $macro_pins]} {
    set load 0.0
    foreach iterm $macro_pins {
      set load [expr {$load + [pin_cap $iterm]}]
    }
    lappend items [list "[$gate getName] macros" $macro_pins $load]
  }
}
foreach iterm $free_sinks {
  lappend items [list free [list $iterm] [pin_cap $iterm]]
}
set total_load 0.0
foreach item $items {
  set total_load [expr {$total_load + [lindex $item 2]}]
}

# REGIONS
# Every item hangs from its nearest tap. The sinks are far from even over the core, so taps carry
# from a sixth of a share (the south strip under the history macro) to nearly twice one. Equal
# shares pulled sinks up to 2.3 mm from their tap, and wires that long ran over every slew target.
set tap_share [expr {$total_load / [llength $taps]}]
set assigned [dict create]
set tap_loads [lrepeat [llength $taps] 0.0]
set item_distances {}
foreach item $items item_index [lsearch -all $items *] {
  lassign [centroid [lindex $item 1]] x y
  set distances {}
  foreach tap $taps {
    lassign $tap tap_x tap_y
    lappend distances [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
  }
  lappend item_distances $distances
  set tap_index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  dict set assigned $item_index $tap_index
  lset tap_loads $tap_index [expr {[lindex $tap_loads $tap_index] + [lindex $item 2]}]
}
set choices [lmap item_index [lsearch -all $items *] {dict get $assigned $item_index}]
set farthest 0.0
foreach choice $choices distances $item_distances {
  set farthest [expr {max($farthest, [lindex $distances $choice])}]
}
puts [format "regions: tap loads %.0f to %.0f fF, farthest item %.0f um from its tap" \
  [expr {1000 * [tcl::mathfunc::min {*}$tap_loads]}] [expr {1000 * [tcl::mathfunc::max {*}$tap_loads]}] $farthest]

# Loads are cut across their longer side into the fewest parts of at most limit members, all of
# them within one member of each other in size.
proc split_loads {loads limit} {
  set parts [expr {([llength $loads] + $limit - 1) / $limit}]
  return [split_parts $loads $parts]
}

proc split_parts {loads parts} {
  if {$parts <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set ordered {}
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend ordered [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $ordered]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $ordered]) * $first_parts / $parts))}]
  set result {}
  foreach range [list [lrange $ordered 0 [expr {$cut - 1}]] [lrange $ordered $cut end]] count [list $first_parts [expr {$parts - $first_parts}]] {
    lappend result {*}[split_parts [lmap entry $range {lindex $entry 2}] $count]
  }
  return $result
}

set gates_with_macros [dict create]
foreach item $items {
  if {[string match "* macros" [lindex $item 0]]} {
    dict set gates_with_macros [lindex [lindex $item 0] 0] [dict size [group_by_instance [lindex $item 1]]]
  }
}
dict for {gate macro_count} $gates_with_macros {
  puts "$gate: $macro_count macros"
}


# GROUPS AND ROOTS
# A group holds at most 64 sinks, so its root buffer drives at most eight leaf buffers of at most
# eight sinks each. The macro item of a gate stays one group, whose leaves are its macros.
set group_size 64
set max_clock_fanout 8
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set region_roots {}
set original_used [dict create]
set clone_count 0
set region_count 0

foreach tap_index [lsearch -all $taps *] {
  set domains [dict create]
  dict for {item_index item_tap} $assigned {
    if {$item_tap == $tap_index} {
      lassign [lindex $items $item_index] domain pins load
      dict lappend domains $domain {*}$pins
    }
  }
  set groups {}
  dict for {domain pins} $domains {
    if {[string match "* macros" $domain]} {
      lappend groups [list [lindex $domain 0] macros $pins]
    } else {
      foreach part [split_loads $pins $group_size] {
        lappend groups [list $domain registers $part]
      }
    }
  }
  puts "tap $tap_index: [llength $groups] roots, [format %.1f [expr {1000 * [lindex $tap_loads $tap_index]}]] fF of clock pins"
  if {[llength $groups] > 2 * $max_clock_fanout} {
    error "tap $tap_index would drive [llength $groups] roots, over twice the fanout limit of $max_clock_fanout"
  }

  # The west half of the roots hangs from the tap's first buffer and the east half from its second.
  set ordered {}
  foreach group $groups {
    lappend ordered [list [lindex [centroid [lindex $group 2]] 0] $group]
  }
  set groups [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
  set twin_split [expr {([llength $groups] + 1) / 2}]

  # The roots stand beside their tap, so every tap drives only a few short wires, and each root
  # buffer drives the long wire out to its own leaves.
  foreach group $groups group_index [lsearch -all $groups *] {
    lassign $group domain kind pins
    lassign [free_point {*}[centroid $pins]] x y
    set tap_net [lindex $tap_nets $tap_index [expr {$group_index < $twin_split ? 0 : 1}]]

    # The frame path's gate keeps its seven macros, which span most of the north of the core, and
    # its wires out to them take about two stages more than a region of registers. A macro group
    # that spans more than two columns therefore hangs from the row node above its tap, two stages
    # earlier.
    if {$kind eq "macros"} {
      set xs [lmap iterm $pins {lindex [pin_location $iterm] 0}]
      set ys [lmap iterm $pins {lindex [pin_location $iterm] 1}]
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$span > 2 * [$core dx] / 4.0 / $dbu} {
        set tap_net [lindex $row_nets $tap_index]
        puts [format "%s: macros span %.0f um, fed from %s" $domain $span [$tap_net getName]]
      }
    }
    if {$domain eq "free"} {
      set name clock_region_${tap_index}_$region_count
      incr region_count
      set root_net [clock_buffer $name $tap_net $x $y $leaf_slew]
      set root_input [[$block findInst $name] findITerm A]
    } else {
      set gate [$block findInst $domain]
      if {$kind eq "macros" || (![dict exists $original_used $domain] && ![dict exists $gates_with_macros $domain])} {
        set root $gate
        set root_net [[$gate findITerm GCLK] getNet]
        dict set original_used $domain 1
      } else {
        set root [odb::dbInst_create $block $gate_master "${domain}_region_${tap_index}_$clone_count"]
        set root_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_region_${tap_index}_$clone_count"]
        foreach pin {GATE SCE} {
          [$root findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$root findITerm GCLK] connect $root_net
        incr clone_count
      }
      $root setLocation [expr {int($x)}] [expr {int($y)}]
      $root setPlacementStatus PLACED
      [$root findITerm CLK] connect $tap_net
      set root_input [$root findITerm CLK]
    }
    lappend region_roots $root_input

    # LEAVES
    set root_buffer_net [clock_buffer "clock_root_[regsub -all {[^A-Za-z0-9_]} [[$root_input getInst] getName] _]" \
      $root_net $x $y $leaf_slew]
    if {$kind eq "macros"} {
      set clusters [dict values [group_by_instance $pins]]
    } else {
      set clusters [split_loads $pins $max_clock_fanout]
    }
    foreach cluster $clusters cluster_index [lsearch -all $clusters *] {
      lassign [free_point {*}[centroid $cluster]] leaf_x leaf_y
      set leaf_net [clock_buffer "[$root_buffer_net getName]_leaf_$cluster_index" $root_buffer_net $leaf_x $leaf_y $leaf_slew]
      foreach iterm $cluster {
        $iterm connect $leaf_net
      }
    }
  }
}
puts "regions: [llength $region_roots] roots, $clone_count gate clones, $region_count region buffers"

# ADC AND HOST TREES
# The ADC and host trees start at their test clock muxes beside their pads.
set tree_names {}
foreach port {adc_clk host_clk} {
  foreach iterm [load_pins [[pad_output $port] getNet]] {
    lappend tree_names [[[[$iterm getInst] findITerm X] getNet] getName]
  }
}
detailed_placement
clock_tree_synthesis \
  -clk_nets [join $tree_names " "] \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 \
  -sink_clustering_levels 3 \
  -dont_use_dummy_load
report_cts -out_file $build/reports/clock_tree.txt

# A local tree that spans less than one buffer distance gets no buffers at its branch points, so its
# root can drive more than eight branches. Such a root gets one more level, one buffer for each
# group of at most eight.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads [load_pins $net]
  if {[llength $loads] <= $max_clock_fanout} {
    continue
  }
  foreach group [split_loads $loads $max_clock_fanout] {
    set pins {}
    foreach iterm $group {
      lappend pins [get_pins [pin_name $iterm]]
    }
    lassign [centroid $group] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_split -net_name clock_split_net
    incr split_buffers
  }
}
puts "fanout limit: $split_buffers buffers"

# BUFFER SIZES
# Every tree buffer starts at the smallest size and grows one size at a time while the slew at any
# pin that it drives is over its target at the slow corner.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
detailed_placement
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [load_pins [[$inst findITerm X] getNet]] {
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [pin_name $iterm]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set grown 0
  foreach entry $clock_buffers {
    lassign $entry inst target
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$size < [llength $sizes] - 1 && [worst_load_slew $inst] > $target} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr grown
    }
  }
  puts "buffer sizes, round $round: $grown buffers grown"
  if {$grown == 0} {
    break
  }
}
# The buffers of one H-tree level take the size of the strongest among them, so that the taps agree.
# Sized one by one, a half-row node and a tap buffer with light loads came out at 4x and 8x, and that
# tap's regions took the clock 0.2 ns after the others on the global route.
for {set level 0} {$level <= 4} {incr level} {
  set members {}
  set strongest 0
  foreach entry $clock_buffers {
    set inst [lindex $entry 0]
    if {[string match clock_htree_${level}_* [$inst getName]]} {
      lappend members $inst
      set strongest [expr {max($strongest, [lsearch -exact $sizes [[$inst getMaster] getName]])}]
    }
  }
  foreach inst $members {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $strongest]]
  }
  puts "H-tree level $level: [llength $members] x [lindex $sizes $strongest]"
}
set size_counts [dict create]
foreach entry $clock_buffers {
  lassign $entry inst target
  dict incr size_counts "[[$inst getMaster] getName] at [format %.2f $target] ns"
}
dict for {key count} $size_counts {
  puts "  $count x $key"
}
detailed_placement

# REGION BALANCE
# Regions differ in the wire from their tap and in their load, so an early region gets buffers ahead
# of its root for the time that its sinks are early on average against the latest region.
proc region_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} {
          continue
        }
        set load [$iterm getInst]
        if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
          lappend pending $load
        } else {
          lappend sinks [get_pins [pin_name $iterm]]
        }
      }
    }
  }
  return $sinks
}

proc region_means {roots} {
  estimate_parasitics -placement
  set means [dict create]
  foreach input $roots {
    set times {}
    foreach pin [region_sinks [$input getInst]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
    dict set means $input [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc root_location {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# One 4x buffer stage measured 0.13 ns with placement estimates.
set balance_stage 0.13
set balance_buffers 0
set means [region_means $region_roots]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set earliest [tcl::mathfunc::min {*}[dict values $means]]
puts [format "regions before balance: means %.3f to %.3f ns" $earliest $latest]
dict for {input mean} $means {
  set count [expr {int(round(($latest - $mean) / $balance_stage))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$input getNet] getName] -load_pins [get_pins [pin_name $input]] \
      -location [root_location $input] -buffer_name clock_delay -net_name clock_delay_net
    incr balance_buffers
  }
}
set means [region_means $region_roots]
puts [format "regions after balance: means %.3f to %.3f ns, %d buffers" \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $balance_buffers]
puts "region balance: $balance_buffers buffers"
detailed_placement
check_placement -verbose

# CLOCK ROUTING RULE
# The trunk and H-tree nets keep the default width, because their wire resistance is small against
# their drivers', and route at twice the default spacing on Metal2 to Metal5 to cut their coupling
# capacitance. Every routing layer is written out, because a layer left out of the rule takes the
# default width.
create_ndr -name clock_spacing \
  -width {Metal1 0.16 Metal2 0.20 Metal3 0.20 Metal4 0.20 Metal5 0.20 TopMetal1 1.64 TopMetal2 2.00} \
  -spacing {Metal1 0.18 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.28 TopMetal2 2.00}
set rule [$block findNonDefaultRule clock_spacing]
set rule_nets 0
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] || [string match clock_htree_* [$net getName]]} {
    $net setNonDefaultRule $rule
    incr rule_nets
  }
}
puts "clock routing rule on $rule_nets nets"

global_connect
write_db $build/4_1_clock_tree.odb
