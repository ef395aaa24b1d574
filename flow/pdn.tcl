#==============================================================================
# pdn.tcl  --  tieq power grid, rails to M9
#==============================================================================

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

# Sized for 3 W/mm2 over the logic (4.8 mA per 1,000 um2 at 0.63 V) and
# 5 W/mm2 over the 128x64 stack, fed from bumps 50 um apart on each rail.
# M5 pairs stand 5.4 um apart, as on the stock ASAP7 grid. At 2.16 um they
# put a V2-V3-V4 stack on every rail crossing, 0.54 um apart along each
# stripe, and took 8% of M5 and 6% of M3 from global routing, for a drop
# of 0.94% against 3% (route-sixth). M8 and M9 carry power only and take
# two fifths of their tracks, M6 and M7 a tenth.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.50
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.000 -pitch 10.80 -offset 2.00
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.00 -offset 1.00
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 8.00 -offset 1.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays break the deck's cut spacing on V6 and the wire check on
# V8: space their cuts out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#------------------------------------------------------------------------------
# SRAM grid
#------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. M5 straps over
# each macro meet every bar and join the core grid's M6.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram7_128x64} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.60

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
