# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps on unreserved tracks
# M7 tracks lie at 0.016 + k * 0.064 um from the die origin and every third one
# (k = 0, 3, 6, ...) is reserved. Any M7 wire wider than 0.032 um needs 0.072 um
# of space and would cover a reserved track, so the straps keep minimum width
# and sit on tracks k = 3j + 1, VDD and VSS 21 tracks (1.344 um) apart.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set strap_pitch 2.688
set strap_width 0.032
set first_track [expr {0.016 + 0.064 * (3 * ceil(($core_x - 0.016) / 0.192) + 1)}]
set strap_offset [expr {$first_track - $core_x}]

# core grid
# M5 and M6 are widened over the stock grid (0.12 and 0.288 um), since they
# carry the current from the M7 pins down to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {1.344 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart where the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM straps down to the M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo {1.0 1.08 1.0 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
