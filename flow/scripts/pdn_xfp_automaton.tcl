# ----------------------------------------------------------------------------
# pdn_xfp_automaton.tcl: VDD_PF grid of the partition
# ----------------------------------------------------------------------------
# The partition is the whole VDD_PF domain. Its grid ends in M6 straps that
# are its supply pins, which the top level's M7 straps cross. M5 straps at
# half the pitch left too few M5 tracks for the SRAM row's nets (run P6 missed
# setup by 206 ps after routing, P5 by 72), so the pitch stays 5.4 um, where
# the partition dropped 0.40% against its 0.3% share (run P5).

# Supplies
add_global_connection -net VDD_PF -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_PF -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars, crossed by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid sram -layers {M4 M5}
