# ----------------------------------------------------------------------------
# pdn_xfp.tcl: VDD and VDD_PF grids of the top level
# ----------------------------------------------------------------------------
# VDD and VDD_PF share VSS. The partition brings its own grid up to its M6
# supply pins, and over it the top level runs VDD_PF and VSS straps on M7 to
# M9. Everywhere else the grid carries VDD and VSS. M8 and M9 carry no
# signals, so they hold pairs of wide straps, one strap for each net, at a
# quarter of the bump pitch on M8 and a fifth of it on M9 (half over the
# partition), with a pair under every bump row and column. Power and ground
# bumps alternate along both.

set block     [ord::get_db_block]
set die       [$block getDieArea]
set core      [$block getCoreArea]
set width     [ord::dbu_to_microns [$die dx]]
set height    [ord::dbu_to_microns [$die dy]]
set core_x    [ord::dbu_to_microns [$core xMin]]
set core_y    [ord::dbu_to_microns [$core yMin]]

set automaton {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "xfp_automaton" } {
    set automaton $inst
  }
}
set automaton_box [$automaton getBBox]
set automaton_x   [ord::dbu_to_microns [$automaton_box xMin]]
set automaton_y   [ord::dbu_to_microns [$automaton_box yMin]]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
set bump_pitch  40.0
set bump_pad    16.0
set strap_width 1.6
set strap_space 2.0

# Centre of each net's strap from the centre of its bump row or column. The
# stripe offsets below place stripe centres.
set strap_offset [expr { ($strap_width + $strap_space) / 2.0 }]

# With straps only under the bumps, the drop at the north and south edges
# and between bump columns was more than twice the top level's share.
set row_pitch    [expr { $bump_pitch / 4 }]
set column_pitch [expr { $bump_pitch / 2 }]

# At half the pitch each bump fed one strap, and the drop gathered there. At
# a fifth, a second strap of the bump's net lies 6.2 um from the pad centre,
# wholly under the 16 um pad, so every core bump feeds two M9 straps.
set core_column_pitch [expr { $bump_pitch / 5 }]

# Columns stand half a pitch either side of the partition's west edge, so
# that every pad lies wholly over one domain. Rows are centred on the die.
set bump_x {}
for { set x [expr { $automaton_x - $bump_pitch / 2.0 }] } { $x - $bump_pad / 2.0 >= 0 } { set x [expr { $x - $bump_pitch }] } {
  set bump_x [linsert $bump_x 0 $x]
}
for { set x [expr { $automaton_x + $bump_pitch / 2.0 }] } { $x + $bump_pad / 2.0 <= $width } { set x [expr { $x + $bump_pitch }] } {
  lappend bump_x $x
}
set rows   [expr { int($height / $bump_pitch) }]
set bump_y {}
for { set j 0 } { $j < $rows } { incr j } {
  lappend bump_y [expr { $height / 2.0 + $bump_pitch * ($j - ($rows - 1) / 2.0) }]
}

# Power bumps are VDD_PF over the partition and VDD elsewhere, and power and
# ground alternate along both rows and columns.
set core_columns      {}
set automaton_columns {}
set ::xfp_bumps       {}
set ::xfp_bump_pad    $bump_pad
set i 0
foreach x $bump_x {
  if { $x > $automaton_x } {
    lappend automaton_columns $x
    set power VDD_PF
  } else {
    lappend core_columns $x
    set power VDD
  }
  set j 0
  foreach y $bump_y {
    lappend ::xfp_bumps [list [expr { ($i + $j) % 2 == 0 ? $power : "VSS" }] $x $y]
    incr j
  }
  incr i
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD    -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PF -inst_pattern [$automaton getName] -pin_pattern {^VDD_PF$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# VDD_PF gets a domain of its own over the partition. As a secondary supply
# of the core domain it would also be added to the straps that pdngen puts in
# the channel below the partition.
set region [odb::dbRegion_create $block PF]
odb::dbBox_create $region [$automaton_box xMin] [$automaton_box yMin] [$automaton_box xMax] [$automaton_box yMax]
set_voltage_domain -name PF -region PF -power VDD_PF -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid, VDD
# ----------------------------------------------------------------------------
# The M6 to M7 and M8 to M9 vias take the cut pitches that the DRC deck's
# via spacing needs.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 1.0
add_pdn_stripe  -grid core -layer M8 -width $strap_width -spacing $strap_space -pitch $row_pitch \
  -offset [expr { fmod([lindex $bump_y 0] - $strap_offset - $core_y, $row_pitch) }] \
  -nets {VDD VSS}
set first_column [expr { fmod([lindex $core_columns 0] - $strap_offset - $core_x, $core_column_pitch) }]
add_pdn_stripe  -grid core -layer M9 -width $strap_width -spacing $strap_space -pitch $core_column_pitch \
  -offset $first_column \
  -number_of_straps [expr { int(($automaton_x - 1.5 - $core_x - $first_column - 2 * $strap_offset - $strap_width / 2.0) / $core_column_pitch) + 1 }] \
  -nets {VDD VSS}
# Channel ends. The rails of a narrow channel between SRAMs end at the
# channel's rows, and the M5 pattern above falls where it will, so a rail's
# end can lie up to a pitch from its last M2 to M5 via. In run S3 the rails
# of the stack's east channel ended 5.3 um past their last via, and a clock
# buffer at that end dropped VSS by 2.123% against the level's 2.1% share
# (1.1% in the rest of the channel). Each channel end that stands more than
# XFP_CHANNEL_END um from the pattern's nearest pair inside the rows gets a
# pair of its own, 0.6 um in from the end. pdngen moves the pattern's straps
# up to 0.06 um onto its grid, so a pair counts as inside only with 0.1 um to
# spare.
set m5_first [expr { $core_x + 0.3 }]
set m5_pair  [expr { 0.12 + 0.072 + 0.12 }]
set channel_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_width [ord::dbu_to_microns [$box dx]]
  if { $row_width < $::env(XFP_CHANNEL_WIDTH) } {
    dict set channel_rows "[ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]" 1
  }
}
dict for {span unused} $channel_rows {
  lassign $span west east
  set inside {}
  for { set x $m5_first } { $x < $east } { set x [expr { $x + 5.4 }] } {
    if { $x - 0.1 >= $west && $x + $m5_pair + 0.1 <= $east } {
      lappend inside $x
    }
  }
  set ends {}
  if { [llength $inside] == 0 || [lindex $inside 0] - $west > $::env(XFP_CHANNEL_END) } {
    lappend ends [expr { $west + 0.6 }]
  }
  if { [llength $inside] == 0 || $east - ([lindex $inside end] + $m5_pair) > $::env(XFP_CHANNEL_END) } {
    lappend ends [expr { $east - 0.6 - $m5_pair }]
  }
  foreach x $ends {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [expr { $x - $core_x }] -number_of_straps 1
    utl::info FLW 984 [format "M5 pair at x = %.3f um for the channel rows from %.3f to %.3f um." $x $west $east]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars under the M5 straps. Inside a macro grid's
# halo the core grid's rails get no vias to M5. The rows end 1.5 um
# (MACRO_ROWS_HALO_Y) from an SRAM, where the first row's rail, 0.018 um
# wide, reaches 9 nm into a halo of the same size: over the flow context
# (north edge 47.904 um) the rail at y = 49.41 um had no via along the
# SRAM's 36 um and was fed from its east end alone. In run S6 a clock
# buffer on that row dropped VDD by 3.126% against the level's 2.1% share
# (1.258% in run S5 with other cells there). The halo is therefore
# 0.5 um smaller than the rows' halo, which gives the first rail its vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Partition, VDD_PF
# ----------------------------------------------------------------------------
# Offsets of a macro grid count from the partition's own corner
define_pdn_grid -name automaton -voltage_domains PF -macro -instances [$automaton getName] \
  -halo {1.5 1.5 1.5 1.5} -grid_over_boundary
add_pdn_stripe  -grid automaton -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0 \
  -nets {VDD_PF VSS}
add_pdn_stripe  -grid automaton -layer M8 -width $strap_width -spacing $strap_space -pitch $row_pitch \
  -offset [expr { fmod([lindex $bump_y 0] - $strap_offset - $automaton_y, $row_pitch) }] \
  -nets {VDD_PF VSS}
set automaton_width [ord::dbu_to_microns [$automaton_box getDX]]
set first_column    [expr { [lindex $automaton_columns 0] - $strap_offset - $automaton_x }]
add_pdn_stripe  -grid automaton -layer M9 -width $strap_width -spacing $strap_space -pitch $column_pitch \
  -offset $first_column \
  -number_of_straps [expr { int(($automaton_width - 1.5 - $first_column - 2 * $strap_offset - $strap_width / 2.0) / $column_pitch) + 1 }] \
  -nets {VDD_PF VSS}
add_pdn_connect -grid automaton -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid automaton -layers {M7 M8}
add_pdn_connect -grid automaton -layers {M8 M9} -cut_pitch 0.114
