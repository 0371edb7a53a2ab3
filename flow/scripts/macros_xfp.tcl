# ----------------------------------------------------------------------------
# macros_xfp.tcl: stack banks, flow context and partition
# ----------------------------------------------------------------------------
set block      [ord::get_db_block]
set width      [ord::dbu_to_microns [[$block getDieArea] dx]]
set core       [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set halo       $::env(MACRO_ROWS_HALO_X)

source $::env(XFP_SCRIPTS)/macro_procs.tcl

# Rows under a blocked gap are cut, so that no tap or endcap lands there
proc cut_rows_under { block x1 y1 x2 y2 } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2 } {
      continue
    }
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set name    [$row getName]
    set west    [$box xMin]
    set east    [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr { ($x1 - $west) / $spacing }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $west $y $orient HORIZONTAL $west_sites $spacing
    }
    set start [expr { $west + (($x2 - $west + $spacing - 1) / $spacing) * $spacing }]
    set east_sites [expr { ($east - $start) / $spacing }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

set banks     [macros_of $block fakeram_256x64]
set context   [macros_of $block fakeram7_64x256]
set automaton [macros_of $block xfp_automaton]
if { [llength $banks] != 8 || [llength $context] != 1 || [llength $automaton] != 1 } {
  utl::error FLW 931 "Expected eight stack banks, one flow context and one partition."
}

# ----------------------------------------------------------------------------
# Stack banks
# ----------------------------------------------------------------------------
# Two columns between 0.27 and 0.52 of the width, each with two banks under
# the north edge and two on the south edge. All eight banks read into one
# top-of-stack select and compare in the channel between the columns, so
# every bank faces that channel. The west column's banks are mirrored to put
# their pins on the east edge, the east column's keep them on the west edge,
# and the inner banks of each row face each other across the channel. The
# gap between a north and a south bank is a hard placement blockage with its
# rows cut.
set stack_west  [expr { 0.27 * $width }]
set stack_east  [expr { 0.52 * $width }]
set bank_width  [micron_width [lindex $banks 0]]
set bank_height [micron_height [lindex $banks 0]]
set channel     [expr { ($stack_east - $stack_west - 4 * $bank_width) / 3.0 }]
if { $channel < 4.0 } {
  utl::error FLW 932 [format "Stack channel of %.2f um is too narrow." $channel]
}

set north_y [expr { floor(($core_north - $bank_height) / 0.048) * 0.048 }]
set south_y [expr { ceil($core_south / 0.048) * 0.048 }]
set columns [list $stack_west [expr { $stack_west + 2 * ($bank_width + $channel) }]]
foreach column_x $columns column [list [lrange $banks 0 3] [lrange $banks 4 7]] orientation {MY R0} {
  lassign $column north_west north_east south_west south_east
  set east_x [expr { $column_x + $bank_width + $channel }]
  place_macro $north_west $column_x $north_y $orientation
  place_macro $north_east $east_x   $north_y $orientation
  place_macro $south_west $column_x $south_y $orientation
  place_macro $south_east $east_x   $south_y $orientation

  foreach x [list $column_x $east_x] {
    set x1 [ord::microns_to_dbu [expr { $x - $halo }]]
    set x2 [ord::microns_to_dbu [expr { $x + $bank_width + $halo }]]
    set y1 [ord::microns_to_dbu [expr { $south_y + $bank_height }]]
    set y2 [ord::microns_to_dbu $north_y]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    cut_rows_under $block $x1 $y1 $x2 $y2
  }
}

# ----------------------------------------------------------------------------
# Flow context
# ----------------------------------------------------------------------------
# On the south edge right behind the last bank column, with its pins facing
# east to the verdict assembly and the partition.
set context_x [expr { $stack_east + 2 * $halo }]
place_macro [lindex $context 0] $context_x $south_y MY

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
lassign $::env(XFP_AUTOMATON_ORIGIN) automaton_x automaton_y
place_macro [lindex $automaton 0] $automaton_x $automaton_y R0

# The partition's outputs float while VDD_PF is off, so each must reach its
# clamp directly. Run S2's hold repair put a buffer on VDD between the pin and
# the clamp on match_valid, table_done and all 32 bits of table_read_data,
# whose input then floated. Those nets get no buffer, and hold is repaired
# behind the clamps.
set isolated 0
foreach iterm [[lindex $automaton 0] getITerms] {
  set net [$iterm getNet]
  if { [$iterm isOutputSignal] && $net != "NULL" && ![$net isSpecial] } {
    $net setDoNotTouch 1
    incr isolated
  }
}
utl::info FLW 932 "$isolated partition output nets held free of buffers up to their clamps."
