# ============================================================================
# common.tcl : shared procedures of the project's own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Module of each level and the SRAM masters that it places. Both tops are module pbuf_top, each with eight
# partition copies.
set level_modules {pbuf_cluster pbuf_cluster pbuf_top pbuf_top pbuf_top_2p pbuf_top}
set level_srams {
    pbuf_cluster {}
    pbuf_top     {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
    pbuf_top_2p  {fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
}

proc is_top_level {level} {
    expr {$level in {pbuf_top pbuf_top_2p}}
}

# A missing input is a failure of the check, never a pass
proc require_file {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc physical_cell {master_name} {
    foreach pattern $::physical_cells {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# Area in um2
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted parasitics of a stage where the flow wrote them, for each corner in both modes; estimates from the
# placement otherwise. Returns what was used.
proc read_level_parasitics {build_dir stage corners} {
    set spef_files [lmap corner $corners {file join $build_dir ${stage}_$corner.spef}]
    if {[file exists [lindex $spef_files 0]]} {
        foreach corner $corners spef $spef_files {
            foreach scene [list $corner shift_$corner] {
                read_spef -corner $scene [require_file $spef]
            }
        }
        return extracted
    }
    if {[string match 6_* $stage]} {
        estimate_parasitics -global_routing
        return "estimated from global routes"
    }
    estimate_parasitics -placement
    return "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Ports on which the functional constraints create clocks
proc functional_clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} {
                lappend ports [get_full_name $source]
            }
        }
    }
    if {![llength $ports]} {
        error "the functional constraints create no clock on a port"
    }
    return [lsort -unique $ports]
}

# {inst/pin port} for every input pin reached from a clock port through buffers, inverters, muxes and clock
# gates, up to the register, latch, SRAM or partition that it clocks
proc clock_pin_domains {ports} {
    set block  [ord::get_db_block]
    set domain {}
    foreach port $ports {
        set nets [list [[$block findBTerm $port] getNet]]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                dict set domain [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] $port
                if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $domain
}
