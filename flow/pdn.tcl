# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 straps are sparse, at twice the kit's pitch, to leave tracks for the 576-bit pass-through.
# M8 and M9 carry power only and take the bump grid in the drop analysis.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 spread each bump's current over the die. Both are as wide as their rules allow (2 um), M8 at
# twice the pitch of the grid below and M9 three times as dense again. With both at 1.6 um every 21.6 um,
# the spread from the bumps cost over 5% of drop.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default arrays put V6 and V7 cuts 34 nm apart, and the rules want 46 nm.
# V8 takes a 0.114 um pitch, since arrays at its rule's own pitch have failed the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The macros block M1 to M4 and have their supply rails on M4. M5 straps cross each macro
# and join its rails, and the core's M6 straps above pick them up.
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeregfile_64x64} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
# Each buffer macro draws about 6.5 mA at sign-off, so its M5 straps are wide and dense. At the width and
# pitch of the core's straps, the macros read about 10 mV more drop than the cells beside them.
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# supply checks
# Every supply pin must sit on its net, and each net must be one connected grid.
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
