# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7 for the cells of the band, and the
# mesh on M8 and M9 that feeds everything from the die's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M1 and M2 rails are thin, so their run between the M2 to M5 via stacks
# sets most of the drop, and M5 has a finer pitch than the layers above. With
# every strap at 10.8 um the third layout dropped 2.39% under the broadcast
# repeaters, against the top's 2.0% share.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.1 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 and V8 cuts closer than the rules allow, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slice brings its supply out on M6 straps, and the M7 straps crossing it
# drop onto them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells bbe_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# A fakeram has its supply on M4 rails across its width. M5 straps over it
# join those rails to the M6 straps of the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
