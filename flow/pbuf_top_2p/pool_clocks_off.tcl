# ============================================================================
# pool_clocks_off.tcl : pool clock gates off the tree's nets
# ============================================================================

# The pool's register files are clocked through gates of their own, so their pins go back on the gated nets.
# The gates' clock pins leave the tree's nets instead, for the tree builder would treat them as registers, and
# get a macro clock branch of their own once the register tree stands.
set gated_sram_pins 0
set ungated_pins    {}
foreach entry $sram_clock_pins {
    lassign $entry iterm net
    set gated 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] && [[[$load getInst] getMaster] getName] eq $pool_gate_cell} {
            set gated 1
        }
    }
    if {$gated} {
        $iterm connect $net
        incr gated_sram_pins
    } else {
        lappend ungated_pins $entry
    }
}
set sram_clock_pins $ungated_pins

set pool_gate_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pool_gate_cell} {
        continue
    }
    set iterm [$inst findITerm CLK]
    lappend pool_gate_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
if {[llength $pool_gate_clocks] != $gated_sram_pins} {
    error "cts: $gated_sram_pins gated SRAM clock pins but [llength $pool_gate_clocks] pool clock gates"
}
puts "cts: $gated_sram_pins SRAM clock pins stay on their gates, whose clock pins leave their nets"
