# ============================================================================
# load.tcl : libraries and level settings for every stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir build/$level
set platform  $::env(PLATFORM_DIR)

source flow/$level/settings.tcl

# Steps that are the router's own commands, given by the make include
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

# A stage names its corners before it sources this file; placement and earlier stages time the slow corner alone.
# The kit's macros have one view, which serves every corner, and a hardened block has one view a corner.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

set corner_process {slow SS typical TT fast FF}
set nldm $platform/lib/NLDM
set corner_libraries {}
foreach corner $corners {
    set process [dict get $corner_process $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
            $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    lappend files {*}$macro_libraries
    if {[info exists block_libraries]} {
        lappend files [dict get $block_libraries $corner]
    }
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach file $files {
        read_liberty {*}$corner_option $file
    }
    dict set corner_libraries $corner $files
}

# Small drive strengths as the platform bars them, for routability. Scan flops come only from the scan swap, clock
# gates only from the wrappers, and no flop without a scan twin may appear in repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*}

# The kit's delay cells give about twice the hold delay of a BUFx2 for their area (HB4xp67 34 ps for 0.102 um2
# at FF, BUFx2 13 ps for 0.073 um2). They are freed for hold repair alone, which halved the top's hold buffer
# area after the trees.
set hold_cells {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Hold repair takes setup slack down to zero unless told otherwise; a level may ask it to keep a setup margin.
proc repair_hold {margin} {
    set cells [get_lib_cells [lmap pattern $::hold_cells {string cat */ $pattern}]]
    unset_dont_use $cells
    set keep [expr {[info exists ::hold_setup_margin] ? [list -setup_margin $::hold_setup_margin] : {}}]
    repair_timing -hold -hold_margin $margin {*}$keep
    set_dont_use $cells
}

# Cells without logic, which netlists leave out
set physical_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that names a missing object, or that matches no path, only warns in the timer. Each stage stops on
# such a warning instead, so that no constraint silently drops out. Library warnings that the first timing
# update prints inside read_sdc pass.
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts -nonewline $messages
    if {[regexp -line {^\[ERROR |^\[WARNING .*(not found|does nothing|matches nothing)} $messages]} {
        error "constraints: $file names objects that do not exist or sets constraints that match nothing"
    }
}

# Both modes in one session, each at every corner, so that repair sees the shift mode's hold and the functional
# mode's setup together. Commands go to the functional mode afterwards.
# The port budgets count from the register nearest the clock's mean arrival, which the constraints choose as
# they are read. A level that sets budgets_on_parasitics has the stage's parasitics made first, by the command
# that the stage passes, so that the flow chooses that register on wires, as sign-off does on the extracted
# layout. Otherwise the choice is made on the bare netlist.
proc read_modes {func_sdc shift_sdc {parasitics {}}} {
    if {![info exists ::budgets_on_parasitics] || !$::budgets_on_parasitics} {
        set parasitics {}
    }
    set ::clock_tree_built 1
    set_mode func
    if {$parasitics ne ""} {
        uplevel #0 $parasitics
    }
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]

    set_mode shift
    dict for {corner files} $::corner_libraries {
        define_scene shift_$corner -mode shift -liberty $files
    }
    if {$parasitics ne ""} {
        uplevel #0 $parasitics
    }
    read_constraints $shift_sdc
    set_propagated_clock [all_clocks]

    # A level may hold some inputs in shift to a smaller minimum delay than its constraints, where sign-off's
    # timer reads their hold worse than the flow's
    if {[info exists ::shift_input_allowance]} {
        lassign $::shift_input_allowance patterns allowance
        set_input_delay {*}[at_mean_arrival scan_clk] -min -add_delay [expr {20.0 - $allowance}] [get_ports $patterns]
    }

    set_mode func
}
