# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9, which carry nothing else
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signal, so their straps cover two thirds of the block at the wide-metal spacing: the
# first sign-off of the drop found most of it in a sparser mesh there
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays break V6 and V8 spacing, so these cuts get a wider pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memory grids
# M5 straps over each memory reach its M4 supply bars. The grid of a memory spans its halo too, so the straps
# start 1.5 um inside the outline and stop as far from the far edge, which leaves the pin edge free.
set halo $::env(MACRO_HALO)
foreach {name cells straps} {
    register_files {fakeregfile_128x64 fakeregfile_64x64} 4
    memories {fakeram_256x64 fakeram_256x128} 10
} {
    define_pdn_grid -name $name -macro -cells $cells -voltage_domains CORE -halo [list $halo $halo $halo $halo]
    add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset [expr {$halo + 1.5}] \
        -number_of_straps $straps
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
}
