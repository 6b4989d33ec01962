add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails, M5 and M6 as in the platform grid, then M7 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 just under the deck's widest strap (2 um), and over the 1 um that wide straps keep apart
add_pdn_stripe -grid top -layer M8 -width 1.92 -spacing 1.08 -pitch 6 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 1.08 -pitch 6 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: supply pins on M6, reached from M7 straps of their own that replace the
# top's over each lane. The M7 count stays that of the top, one pair each 10.8 um,
# but the pairs are placed from the lane's edge so that one pair straddles the
# lane's centre line (93.177 um in), where sign-off brings the lane's whole current
# into its pins: with the top's straps up to 6 um away, the pins' own M6 between
# there and the nearest strap took half of the drop at the lanes (engine-ir-grid).
define_pdn_grid -macro -name lanes -cells match_lane -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 6.377 -starts_with GROUND
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# memories: supply pins on M4
define_pdn_grid -macro -name memories -cells {fakeram_256x128 fakeregfile_64x64} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
