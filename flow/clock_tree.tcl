source $::env(FLOW_DIR)/corners.tcl
open_corners $build/place.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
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

# Places a 16x clock buffer at a free point near x, y, driven by net source.
proc tree_buffer {name source x y} {
  global block buffer_master
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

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

# TRUNK
# The core clock pad sits at the northwest corner. The trunk runs down the west edge of the core,
# clear of the north macro tiers, and then east along the middle band to the core centre. A trunk
# stage of 600 um keeps the slew at each 16x buffer's input near 0.35 ns at the slow corner with
# placement estimates.
set trunk_stage [expr {600 * $dbu}]
set centre_x [expr {[$core xMin] + [$core dx] / 2}]
set centre_y [expr {[$core yMin] + [$core dy] / 2}]
lassign [pin_location [pad_output core_clk]] pad_x pad_y
set corner_x [expr {max($pad_x, [$core xMin] + 5 * $dbu)}]
set start_y [expr {[$core yMax] - 5 * $dbu}]
set drop [expr {$start_y - $centre_y}]
set trunk_length [expr {$drop + abs($centre_x - $corner_x)}]
set trunk_buffers [expr {int(ceil(double($trunk_length) / $trunk_stage))}]
set trunk_net $pad_net
for {set index 0} {$index < $trunk_buffers} {incr index} {
  set distance [expr {$trunk_length * $index / $trunk_buffers}]
  if {$distance <= $drop} {
    set x $corner_x
    set y [expr {$start_y - $distance}]
  } else {
    set x [expr {$corner_x + ($distance - $drop)}]
    set y $centre_y
  }
  set trunk_net [tree_buffer clock_trunk_$index $trunk_net $x $y]
}
puts [format "core clock trunk: %d buffers over %.0f um" $trunk_buffers [expr {$trunk_length / double($dbu)}]]

# The test clock muxes take the core clock only in shift mode, so they hang off a buffer of their
# own at the trunk end.
set mux_net [tree_buffer clock_test_mux $trunk_net $centre_x $centre_y]
foreach iterm $mux_pins {
  $iterm connect $mux_net
}

# H-TREE
# From the trunk end the tree halves the core four times, across and then along, so every one of the
# 16 taps lies the same wire length from the centre. Each branch point has a 16x buffer.
set htree_levels 4
set nodes {}

proc htree_node {level index box source} {
  global nodes htree_levels
  lassign $box x_min y_min x_max y_max
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  set net [tree_buffer clock_htree_${level}_$index $source $x $y]
  lappend nodes [list $level $box $net]
  if {$level == $htree_levels} {
    return
  }
  if {$level % 2 == 0} {
    set halves [list [list $x_min $y_min $x $y_max] [list $x $y_min $x_max $y_max]]
  } else {
    set halves [list [list $x_min $y_min $x_max $y] [list $x_min $y $x_max $y_max]]
  }
  foreach half $halves child {0 1} {
    htree_node [expr {$level + 1}] [expr {2 * $index + $child}] $half $net
  }
}
htree_node 0 0 [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $trunk_net

# A branch is fed from the deepest node whose box holds all its pins, so a group that spans several
# taps starts higher in the tree.
proc feed_net {iterms} {
  global nodes
  set best ""
  set best_level -1
  foreach node $nodes {
    lassign $node level box net
    if {$level <= $best_level} {
      continue
    }
    lassign $box x_min y_min x_max y_max
    set inside 1
    foreach iterm $iterms {
      lassign [pin_location $iterm] x y
      if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
        set inside 0
        break
      }
    }
    if {$inside} {
      set best $net
      set best_level $level
    }
  }
  return $best
}

# REGIONS
# Each gate is cloned into every tap's square that holds enough of its registers, and free
# registers get a region buffer per square in the same way.
set tap_size_x [expr {[$core dx] / (1 << ($htree_levels / 2))}]
set tap_size_y [expr {[$core dy] / (1 << ($htree_levels / 2))}]
set last_square [expr {(1 << ($htree_levels / 2)) - 1}]
set least_region_sinks 24

proc region_key {iterm} {
  global core tap_size_x tap_size_y last_square
  lassign [pin_location $iterm] x y
  set column [expr {min(($x - [$core xMin]) / $tap_size_x, $last_square)}]
  set row [expr {min(($y - [$core yMin]) / $tap_size_y, $last_square)}]
  return "${column}_${row}"
}

# A square that a macro tier crosses holds two rows of registers, one on each side of the tier, and
# a local tree over both spreads by about 0.3 ns. Such a square is cut where its registers leave a
# gap of more than 100 um.
set tier_gap [expr {100 * $dbu}]

proc group_by_region {sinks} {
  global least_region_sinks tier_gap
  set squares [dict create]
  foreach iterm $sinks {
    dict lappend squares [region_key $iterm] $iterm
  }
  set groups [dict create]
  dict for {key members} $squares {
    set ordered {}
    foreach iterm $members {
      lappend ordered [list [lindex [pin_location $iterm] 1] $iterm]
    }
    set part 0
    set last ""
    foreach entry [lsort -integer -index 0 $ordered] {
      lassign $entry y iterm
      if {$last ne "" && $y - $last > $tier_gap} {
        incr part
      }
      set last $y
      dict lappend groups [expr {$part ? "${key}_$part" : $key}] $iterm
    }
  }
  set large [dict filter $groups script {key members} {expr {[llength $members] >= $least_region_sinks}}]
  if {[dict size $large] == 0} {
    return [dict create [lindex [dict keys $groups] 0] $sinks]
  }

  # A small group joins the nearest large one on the same side of every tier, else it stays alone.
  dict for {key members} $groups {
    if {[dict exists $large $key]} {
      continue
    }
    lassign [centroid $members] x y
    set nearest ""
    set best 0
    dict for {other other_members} $large {
      lassign [centroid $other_members] other_x other_y
      if {abs($other_y - $y) > $tier_gap} {
        continue
      }
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest eq ""} {
      dict set large $key $members
    } else {
      dict set large $nearest [concat [dict get $large $nearest] $members]
    }
  }
  return [halve_large $large]
}

# A group of more than 200 registers is halved across its longer side, because its local tree
# gets one level more than the others and takes the whole clock later.
set most_region_sinks 200

proc halve_large {groups} {
  global most_region_sinks
  set result [dict create]
  dict for {key members} $groups {
    if {[llength $members] <= $most_region_sinks} {
      dict set result $key $members
      continue
    }
    set xs {}
    set ys {}
    set ordered {}
    foreach iterm $members {
      lassign [pin_location $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend ordered [list $x $y $iterm]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ordered [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $ordered]
    set half [expr {[llength $ordered] / 2}]
    set halves [dict create]
    foreach entry [lrange $ordered 0 [expr {$half - 1}]] {
      dict lappend halves ${key}_a [lindex $entry 2]
    }
    foreach entry [lrange $ordered $half end] {
      dict lappend halves ${key}_b [lindex $entry 2]
    }
    set result [dict merge $result [halve_large $halves]]
  }
  return $result
}

set region_nets {}
set region_roots {}

# The macros of a gate stay on the gate that carries the RTL's name, so that every latch that clocks a
# macro has a partner in the RTL. A clone that drives only flops is compared as an enable of those
# flops, but a clone that drives a macro clock pin is a latch of its own that the RTL lacks.
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set macro_pins {}
  set registers {}
  foreach iterm [load_pins $gated_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    } else {
      lappend registers $iterm
    }
  }
  set groups [group_by_region $registers]
  set branches {}
  if {[llength $macro_pins]} {
    lappend branches [list macros $macro_pins]
  }
  dict for {key members} $groups {
    lappend branches [list $key $members]
  }

  set first 1
  foreach branch $branches {
    lassign $branch key members
    lassign [centroid $members] x y
    if {$first} {
      set root $gate
      set net $gated_net
      set first 0
    } else {
      set root [odb::dbInst_create $block $gate_master "[$gate getName]_region_$key"]
      set net [odb::dbNet_create $block "[$gated_net getName]_region_$key"]
      foreach pin {GATE SCE} {
        [$root findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$root findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [free_point $x $y] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm CLK] connect [feed_net $members]
    lappend region_nets $net
    lappend region_roots [$root findITerm CLK]
  }
  puts "[$gate getName]: [llength $branches] branches, [llength $macro_pins] macro clock pins"
}

set region_master [[ord::get_db] findMaster sg13g2_buf_4]
set free_groups [group_by_region $free_sinks]
dict for {key members} $free_groups {
  lassign [free_point {*}[centroid $members]] x y
  set root [odb::dbInst_create $block $region_master clock_region_$key]
  set net [odb::dbNet_create $block clock_region_$key]
  [$root findITerm A] connect [feed_net $members]
  [$root findITerm X] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  lappend region_nets $net
  lappend region_roots [$root findITerm A]
}
puts "free registers: [dict size $free_groups] regions"

# Loads over the kit's fanout limit of 8 are halved across their longer side until each part has at
# most eight.
set max_clock_fanout 8

proc split_loads {loads} {
  global max_clock_fanout
  if {[llength $loads] <= $max_clock_fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set ordered {}
  foreach iterm $loads {
    lappend ordered [list {*}[pin_location $iterm] $iterm]
  }
  set ordered [lsort -integer -index $index $ordered]
  set half [expr {[llength $ordered] / 2}]
  set parts {}
  foreach range [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
    set part {}
    foreach entry $range {
      lappend part [lindex $entry 2]
    }
    lappend parts {*}[split_loads $part]
  }
  return $parts
}

# Branches that start above the taps are early and get delay cells later, so where they would take
# a node over the fanout limit they share one more buffer, or one buffer for each group of at most
# eight: a single shared buffer drove nine branches on the level of 086f6cb (fanout check).
foreach node $nodes {
  lassign $node level box net
  set loads [load_pins $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set branch_pins {}
  foreach iterm $loads {
    if {![string match clock_htree_* [[$iterm getInst] getName]]} {
      lappend branch_pins $iterm
    }
  }
  set driver [[$net getFirstOutput] getInst]
  set groups [split_loads $branch_pins]
  set index 0
  foreach group $groups {
    set name [$driver getName]_branches[expr {$index > 0 ? "_$index" : ""}]
    set feed [tree_buffer $name $net {*}[pin_location [$driver findITerm X]]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $feed
    }
    incr index
  }
  puts "[$net getName]: [llength $branch_pins] branches moved behind [llength $groups] buffers"
}
detailed_placement

# The ADC and host trees start at their test clock muxes beside their pads.
set tree_names {}
foreach net $region_nets {
  lappend tree_names [$net getName]
}
foreach port {adc_clk host_clk} {
  foreach iterm [load_pins [[pad_output $port] getNet]] {
    lappend tree_names [[[[$iterm getInst] findITerm X] getNet] getName]
  }
}

# LEAF TREES
# Leaf clusters stop at the kit's fanout limit of 8. About 650 um2 of core lies around each sink, so
# eight of them fit in a 60 um circle.
clock_tree_synthesis \
  -clk_nets [join $tree_names " "] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 \
  -sink_clustering_levels 3 \
  -dont_use_dummy_load \
  -repair_clock_nets
report_cts -out_file $build/reports/clock_tree.txt

# The tree builder puts each local root buffer at the centre of its tree. A gate has one drive
# strength and took up to 0.8 ns into a long wire to that buffer on the global route, so every
# gate and region buffer moves next to the root buffer that it drives.
foreach input $region_roots {
  set root [$input getInst]
  set output [expr {[$root findITerm GCLK] ne "NULL" ? [$root findITerm GCLK] : [$root findITerm X]}]
  set loads [load_pins [$output getNet]]
  if {[llength $loads] != 1} {
    continue
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  $root setLocation [expr {[$box xMin] - [[$root getMaster] getWidth]}] [$box yMin]
}
detailed_placement

# FANOUT LIMIT
# A local tree that spans less than one buffer distance gets no buffers at its branch points, so its
# root drives up to 32 branches, over the kit's fanout limit of 8. Such a root gets one more level:
# its loads are halved across their longer side until each part has at most eight, and each part
# gets a buffer at its centre. Buffers at every branch point instead added about 0.7 ns to every
# region.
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
  foreach group [split_loads $loads] {
    set pins {}
    foreach iterm $group {
      lappend pins [get_pins [pin_name $iterm]]
    }
    lassign [centroid $group] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_split -net_name clock_split_net
    incr split_buffers
  }
}
puts "fanout limit: $split_buffers buffers"

# STRAY SINKS
# The tree builder hangs an odd register on a branch buffer one level above the leaves, where it
# arrives about 0.15 ns before its neighbours. Each such sink gets a leaf buffer of its own.
set stray_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clock_split* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set branches 0
  set sinks {}
  foreach iterm [load_pins $net] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      incr branches
    } else {
      lappend sinks $iterm
    }
  }
  if {$branches == 0 || [llength $sinks] == 0} {
    continue
  }
  foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [get_pins [pin_name $iterm]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_stray -net_name clock_stray_net
    incr stray_buffers
  }
}
puts "stray sinks: $stray_buffers buffers"

# REGION BALANCE
# Branches differ in depth, so the shallow ones reach their registers early. Each branch root gets
# buffers ahead of it for the time that its sinks are early on average against the latest branch,
# and the arrivals are measured again for the log.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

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
dict for {input mean} $means {
  set count [expr {int(round(($latest - $mean) / $balance_stage))}]
  puts [format "region %s: mean %.3f ns, %d buffers" [pin_name $input] $mean $count]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$input getNet] getName] -load_pins [get_pins [pin_name $input]] \
      -location [root_location $input] -buffer_name clock_delay -net_name clock_delay_net
    incr balance_buffers
  }
}
dict for {input mean} [region_means $region_roots] {
  puts [format "region %s after balance: mean %.3f ns" [pin_name $input] $mean]
}
puts "region balance: $balance_buffers buffers"
detailed_placement
check_placement -verbose

# CLOCK ROUTING RULE
# The trunk and H-tree nets are the longest clock wires, so they route at twice the width and
# spacing of Metal2 to Metal5. Every routing layer is written out, because a layer left out of the
# rule takes the default width.
create_ndr -name clock_double \
  -width {Metal1 0.16 Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40 TopMetal1 1.64 TopMetal2 2.00} \
  -spacing {Metal1 0.18 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 1.64 TopMetal2 2.00}
set rule [$block findNonDefaultRule clock_double]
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
