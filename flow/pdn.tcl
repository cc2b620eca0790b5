# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M7 carry signals and the clock trunks, so the mesh joins M5 to M8 by stacked vias only. The via pitches keep
# V6 and V7 cuts 45 nm apart and V8 cuts apart as the deck wants. A stack as tall as the M8 strap (2.0 um) closes 31 M6
# tracks at every M5 crossing, which over the macro rows leaves no way east or west under the straps, so each stack is
# held to four rows of cuts.
# The M8 and M9 straps are 2.0 um wide, the widest M8 the deck allows, to carry the register files' current from the
# bumps. The spacing shrinks by as much as the width grows, so the strap centres stay under the bump feed points.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# REGISTER FILE GRID
# Each fakeregfile_64x64 draws about 4.7 mW through its M4 stripes, nearly twice a RAM's power in a third of its width,
# and one or two core M5 straps cannot carry that. Over each register file the core straps are replaced by seven pairs
# of 0.216 um straps at 1.2 um, each joined to the M8 straps by a via stack two cuts wide and six rows tall.
# Three cuts at 80 nm made the M6 to M8 vias 192 nm wide on M7, an even multiple of its 32 nm width that the deck
# forbids (110 M7.W.3 markers on pass-5), and three cuts at any wider pitch do not fit the strap. Two cuts at 88 nm
# give 120 nm, and the six rows keep the twelve cuts of a stack.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient {R0 R180 MX MY} \
  -halo {2 2 2 2}
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.2 -pitch 1.2 -offset 0.2
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch {0.088 0.08} -max_rows 6

# MACRO GRID
# The core grid's M5 straps cross every other macro, whose supply pins are M4 stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2 2 2 2} -default
add_pdn_connect -grid macros -layers {M4 M5}

