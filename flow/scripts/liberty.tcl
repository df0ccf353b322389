# ============================================================================
# liberty.tcl : edits of a written timing view
# ============================================================================

# An asynchronous reset port reaches only the reset pins of its synchronizer, but the written model gives it setup
# and hold arcs. As data checks on an unclocked input they would count as unconstrained endpoints in the parent,
# so they become the recovery and removal checks that they stand for. Each pattern names a port or the bits of a
# bus, and must match at least one pin of the view.
proc recovery_arcs {library patterns} {
    set file [open $library]
    set text [read $file]
    close $file

    set starts [regexp -all -indices -inline {pin\("([^"]+)"\)} $text]
    set groups {}
    foreach {whole name} $starts {
        lappend groups [lindex $whole 0] [string range $text {*}$name]
    }
    lappend groups [string length $text] {}

    set edits {}
    foreach pattern $patterns {
        set found 0
        foreach {first name} [lrange $groups 0 end-2] {last -} [lrange $groups 2 end] {
            if {[string match $pattern $name]} {
                lappend edits $first [expr {$last - 1}]
                incr found
            }
        }
        if {!$found} {
            error "views: no pin matches $pattern in $library"
        }
    }

    # Edits run from the end of the file, so that earlier offsets stay valid
    foreach {first last} [lsort -integer -decreasing -stride 2 -index 0 $edits] {
        set group [string map {setup_rising recovery_rising hold_rising removal_rising} \
            [string range $text $first $last]]
        set text [string replace $text $first $last $group]
    }

    set file [open $library w]
    puts -nonewline $file $text
    close $file
}
