# The supply grid's definition, read by the grid stage.
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, and the M8 and M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 and M6 straps stand at 10.8 um. At 5.4 um, 46% of run H1's global-routing overflow in the lookup
# logic lay in the routing tiles on the M5 straps, whose M2 to M5 vias take M3 and M4 tracks, and over the
# macros the M6 straps took horizontal tracks from the only horizontal layer left there. The rails then
# carry their current up to 5.4 um to a strap, well under 1 mV of drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# The drop was 3.6% at the writeback row's macros with this mesh at a 20 um pitch (run G2). M8 and M9 carry no
# signals, so the mesh is at 10 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run across, so narrow M7 straps under the M9 straps join them
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.0 -offset 5.528

# pdngen's default via arrays above M6 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M5 straps across each macro's M4 supply stripes, clear of the pin edge in either orientation
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 1.2
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

# No M7 straps are added above the macros. In run J6 every supply branch over 1 mA lay above the macro rows, on
# the M5-to-M6 vias, the M6 and M7 straps and the vias between them, but pairs of M7 straps above each macro
# (0.544 um at a 2.8 um pitch, 0.544 um at 5.6 um, or 0.288 um at 2.8 um) took M7 tracks from the routes across
# the macro rows: the routability-driven placement then left setup at -301.3, -259.3 and -266.4 ps after the
# repair stage, against -150.1 ps without them (runs J7 and Q2).
