# CORE AREA
# The outline holds the measured cells, the tree and repair allowance, the macro hold delay cells and
# the macros at the planned utilization.
set repair_allowance 0.15
set hold_cells 2300
set hold_cell_master sg13g2_dlygate4sd3_1

proc derive_outline {cell_area macro_area hold_cell_area} {
  global utilization repair_allowance hold_cells
  set placed_area [expr {$cell_area * (1.0 + $repair_allowance) + $hold_cells * $hold_cell_area + $macro_area}]
  set core_side [expr {sqrt($placed_area / $utilization)}]
  return [list $placed_area $core_side]
}

# PAD RING
# From the die edge inwards: seal ring margin, bond pad, pad cell, then a space for the core supply
# ring. The longest edge carries 23 pads of 80 um with at least 2 um of filler between them.
set sealring_margin 70.0
set bondpad_size 70.0
set pad_height 180.0
set pad_width 80.0
set ring_space 35.0
set most_pads_on_edge 23
set least_pad_gap 2.0

set io_offset [expr {$sealring_margin + $bondpad_size}]
set core_to_die [expr {$io_offset + $pad_height + $ring_space}]
set pad_limited_die [expr {2 * ($io_offset + $pad_height) + $most_pads_on_edge * ($pad_width + $least_pad_gap)}]

# GRID
# Cell pins sit on 0.48 um columns and 0.42 um tracks, and rows are 3.78 um high.
set column_pitch 0.48
set track_pitch 0.42
set row_height 3.78
