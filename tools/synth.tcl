# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

# Words: -top T -netlist FILE -reports DIR -sdc FILE [-parameter NAME=VALUE] [-blackbox MODULE] [-liberty FILE] SOURCES..

set parameters {}
set blackboxes {}
set liberties  {}
set sources    {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top       { set argv [lassign $argv top] }
        -netlist   { set argv [lassign $argv netlist] }
        -reports   { set argv [lassign $argv reports] }
        -sdc       { set argv [lassign $argv sdc] }
        -parameter { set argv [lassign $argv value]; lappend parameters $value }
        -blackbox  { set argv [lassign $argv value]; lappend blackboxes $value }
        -liberty   { set argv [lassign $argv value]; lappend liberties $value }
        default    { lappend sources $word }
    }
}
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# RVT comes first: it sets the units and gives the wrappers' cells
set cell_libraries {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libraries \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libraries

# Macros come last
set macro_libraries {}
if {$top eq "pbuf_top"} {
    set macro_libraries [list $nldm/fakeram_256x64.lib $nldm/fakeram7_256x32.lib $nldm/fakeregfile_64x64.lib]
    read_liberty {*}$macro_libraries
}

# Macros that only one level's sources use
if {[llength $liberties]} {
    read_liberty {*}$liberties
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Small drive strengths as the platform bars them, for routability
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops come from the layout flow's swap, and clock gates only from the wrappers
lappend dont_use SDF* ICG*

# Flops and latches without a scan twin, so that the swap finds one for every flop
lappend dont_use DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*

set_dont_use $dont_use

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Each SLVT cell counts as a quarter larger, which keeps SLVT to the fastest paths
set_layout_estimate -figures {leak_price 0.25}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options {}
foreach value $parameters { lappend rtl_options -parameter $value }
foreach module $blackboxes { lappend rtl_options -blackbox $module }
read_rtl -top $top -unit_per_file -ignore_assertions {*}$rtl_options {*}$sources

# Registers pair by name with the RTL, for the sign-off's reading of the source and for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 8

read_sdc -read_dir /opt/signoff $sdc

# Wrapped clock gates stay, also where an enable is constant
set_dont_touch [get_cells -quiet *u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $reports/stages

write_netlist $netlist
report_results                     > $reports/synth_results.txt
report_cell_usage                  > $reports/synth_cells.txt
report_estimate -path_count 4      > $reports/synth_estimate.txt
report_checks -path_count 20 -format end > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
