# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps, and an M8 and M9 mesh that
# carries the block's supply pins on M9. M6 and M8 both run east-west, so M7
# straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 1.485
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 8.0
# M8 and M9 straps are at the deck's maximum width of 2.0, and long edges on
# these layers need 1.0 of space.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
# The supply is fed at points on M9, VDD at x = 29.88 + 43.2k and VSS at x = 48.28 + 43.2k.
# A pitch of 7.2 with VDD 3.2 right of VSS keeps a strap of each net centered on them.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 7.2 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays above M6 break the cut spacing rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAMs bring their supply on M4 rails across the whole macro and draw three
# quarters of the block's current. Their own M5, M6 and M7 straps carry it
# straight up to the core's M8, because the core's sparse M6 and M7 cannot.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -cells [lsort -unique $macro_masters] -name macros \
    -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.0

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.114 0.114}
