# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want V6 cuts 45 nm apart, and pdngen's default array leaves 34 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macro grids over the M4 supply pins
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width $m5_width -pitch $macro_strap_pitch -offset $m5_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_m5_width -pitch $macro_strap_pitch -offset $m5_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_stripe -grid regfiles -layer M6 -width $m6_width -pitch $regfile_m6_pitch -offset $regfile_m6_offset
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
