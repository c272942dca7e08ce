set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set_thread_count $::env(NUM_CORES)

# parasitics from the routed DEF
if {$view eq "parasitics"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)

    # the rules hold one model for every corner, so each corner's file is written from the same extraction
    set rules [open $::env(RCX_RULES)]
    set models [regexp -all -line {^DensityModel\s} [read $rules]]
    close $rules
    if {$models != 1} {
        error "$::env(RCX_RULES) holds $models extraction models, so the corner files would need one each"
    }

    # setRC.tcl gives the via resistances, which the technology LEF lacks. Its values are in the
    # library's units, so one library is read first.
    read_liberty $::env(LIB_FILE)
    source $::env(SET_RC_TCL)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner $::env(VIEW_CORNERS) {
        write_spef $views/lme_$corner.spef
    }
    puts "views: one extraction model, written for $::env(VIEW_CORNERS)"
    exit
}

if {$view eq "layout"} {
    read_db $::env(ODB_FILE)
    set block [ord::get_db_block]

    # netlist with fill, tap and decap cells and their supplies
    write_verilog -include_pwr_gnd $views/lme_physical.v

    # abstract
    # write_abstract_lef gives the supplies on M9 alone and blocks M8, M9 and the implant
    # layers, so the abstract is written here from the layout
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set lef [open $views/lme.lef w]
    puts $lef "VERSION 5.8 ;"
    puts $lef "BUSBITCHARS \"\[\]\" ;"
    puts $lef "DIVIDERCHAR \"/\" ;\n"
    puts $lef "MACRO lme"
    puts $lef "  CLASS BLOCK ;"
    puts $lef "  ORIGIN 0 0 ;"
    puts $lef "  FOREIGN lme 0 0 ;"
    puts $lef "  SIZE [expr {double([$die dx]) / $micron}] BY [expr {double([$die dy]) / $micron}] ;"
    puts $lef "  SYMMETRY X Y ;"

    set bterms {}
    foreach bterm [$block getBTerms] {
        dict set bterms [$bterm getName] $bterm
    }
    foreach name [lsort -dictionary [dict keys $bterms]] {
        set bterm [dict get $bterms $name]
        set use [$bterm getSigType]
        puts $lef "  PIN $name"
        puts $lef "    DIRECTION [$bterm getIoType] ;"
        puts $lef "    USE $use ;"
        puts $lef "    PORT"

        # supply pins are the straps on M8 and M9
        set shapes {}
        if {$use in {POWER GROUND}} {
            foreach swire [[$bterm getNet] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                        dict lappend shapes [[$box getTechLayer] getName] $box
                    }
                }
            }
        } else {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict lappend shapes [[$box getTechLayer] getName] $box
                }
            }
        }
        dict for {layer boxes} $shapes {
            puts $lef "      LAYER $layer ;"
            foreach box $boxes {
                set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $micron}
                }]
                puts $lef "        RECT $corners ;"
            }
        }
        puts $lef "    END"
        puts $lef "  END $name"
    }

    # the whole outline is blocked on the signal layers
    puts $lef "  OBS"
    set outline "0 0 [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]"
    foreach layer [[ord::get_db_tech] getLayers] {
        set level [$layer getRoutingLevel]
        if {$level >= 1 && $level <= 7} {
            puts $lef "    LAYER [$layer getName] ;"
            puts $lef "      RECT $outline ;"
        }
    }
    puts $lef "  END"
    puts $lef "END lme\n"
    puts $lef "END LIBRARY"
    close $lef
    puts "views: lme.lef with [llength [$block getBTerms]] pins"
    exit
}

# one corner, so that no arc takes another corner's delays
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $views/lme_$view.spef

# the port budgets refer to the registers' mean clock arrival, so the
# parasitics are read before the constraints
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# slack under the model's constraints, port paths included
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "views: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $view $setup $hold]

write_timing_model -library_name lme_$view -cell_name lme $views/lme_$view.lib
