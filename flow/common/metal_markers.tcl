# The router's violation report split by owner, for the metal fix's router session.
# fix_markers REPORT TOUCHED: REPORT is the text of a violation report, TOUCHED a dict whose keys
# are the touched nets. It returns {the markers that name a touched net} {the count of the
# others}. Text outside a marker, or a marker without its sources, is an error: the report is
# then not understood and nothing is counted.
proc fix_markers {report touched} {
    set kept {}
    set others 0
    set marker {}
    foreach line [split [string trimright $report \n] \n] {
        if {[string match "violation type:*" $line]} {
            if {[llength $marker]} {
                lassign [fix_marker_owner $marker $touched] ours text
                if {$ours} { lappend kept $text } else { incr others }
            }
            set marker [list $line]
        } elseif {[llength $marker] && [string match "\t*" $line]} {
            lappend marker $line
        } elseif {[string trim $line] ne ""} {
            error "violation report: unparsed line '$line'"
        }
    }
    if {[llength $marker]} {
        lassign [fix_marker_owner $marker $touched] ours text
        if {$ours} { lappend kept $text } else { incr others }
    }
    list $kept $others
}

proc fix_marker_owner {lines touched} {
    set sources [lsearch -inline -glob $lines "\tsrcs:*"]
    if {$sources eq ""} {
        error "violation report: a marker without its sources: [lindex $lines 0]"
    }
    set ours 0
    foreach source [lrange [string trim $sources] 1 end] {
        if {[string match "net:*" $source] && [dict exists $touched [string range $source 4 end]]} {
            set ours 1
        }
    }
    list $ours [join $lines \n]
}
