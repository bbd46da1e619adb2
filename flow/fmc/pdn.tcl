# FMC power grid

source flow/fmc/setup.tcl
source flow/lib/platform.tcl
set_thread_count $threads

read_db $build/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, the platform's M5 and M6 straps, M7 straps, and an M8 and M9 mesh that
# carries the current from the bumps. M9 straps repeat every 8 um, so a 16 um pad covers two
# straps of its own rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
# The M1 to M2 rail vias stand one every 0.54 um along each rail. At the default pitch they were
# four million cuts, which held a third of the detailed router's memory. The static drop at this
# pitch is given in the plan (Power).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules of
# the kit's deck, so these two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The fakerams bring their supplies as M4 stripes across the whole macro. The core's M5 straps
# cross them, and each crossing gets a via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin must be on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins are unconnected, the first: [lindex $floating 0]"
}

save_stage pdn
