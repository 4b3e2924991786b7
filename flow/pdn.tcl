# ==============================================================================
# pdn.tcl : power grid of pec_engine, M1 to M9
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 21.60 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 reaches M8 through M7 straps. A stack from M5 straight to M8 would cut
# through the M6 straps of the other net, so pdngen placed none in the core:
# the logic was fed only through the stacks over the macros, and sign-off read
# a drop of 29.8% on VDD. The cuts above M6 are spread, since the default
# arrays break the V6 spacing and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# Macro grids
# ==============================================================================

# M5 straps cross each macro's M4 supply pins, and M6 and M7 straps take them
# up to the M8 straps, as in the core. A stack from M5 straight to M8 leaves an
# M6 pad as tall as the 1.6 um M8 strap, and the deck allows 640 nm (six
# M6.W.2 markers over the macros, flow run 17). Two M7 pairs an 8 um pitch
# fall on every macro, which is 16.7 um wide.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.000
add_pdn_stripe  -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513
add_pdn_stripe  -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 8.00 -offset 2.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

# The pong nets cross the ping banks on M6, so the M6 straps there are four
# times sparser than over the logic.
set ping_banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_ping_bank*" [$inst getName]]} {
    lappend ping_banks [$inst getName]
  }
}
define_pdn_grid -name ping_banks -voltage_domains CORE -macro -instances $ping_banks \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid ping_banks -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 1.000
add_pdn_stripe  -grid ping_banks -layer M6 -width 0.288 -spacing 0.096 -pitch 21.60 -offset 2.000
add_pdn_stripe  -grid ping_banks -layer M7 -width 0.544 -spacing 0.544 -pitch  8.00 -offset 2.000
add_pdn_connect -grid ping_banks -layers {M4 M5}
add_pdn_connect -grid ping_banks -layers {M5 M6}
add_pdn_connect -grid ping_banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid ping_banks -layers {M7 M8}
