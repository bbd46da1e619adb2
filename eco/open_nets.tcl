# FMC next stepping: signal nets that the route would leave open
#
# A signal net of two or more pins needs a route guide before the detailed route and a wire after
# it. The router routes only the nets that have guides and counts no violation for a net that it
# never routed, so such a net is an open that neither its count nor timing on its extraction
# shows. On the third ECO run 22 nets that the repair round made before its incremental global
# route started got no guide, and the route left them without a wire.

# Signal nets of two or more pins, by name, that fail the test given ("guide" or "wire").
proc open_nets {block what} {
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        switch $what {
            guide { set missing [expr {[llength [$net getGuides]] == 0}] }
            wire { set missing [expr {[$net getWire] eq "NULL"}] }
            default { error "open_nets: unknown test '$what'" }
        }
        if {$missing} {
            lappend open [$net getName]
        }
    }
    return $open
}

# Stops the run when any net fails the test.
proc stop_on_open_nets {block what} {
    set open [open_nets $block $what]
    if {[llength $open]} {
        error "[llength $open] signal nets without a route $what: [join [lrange $open 0 19] {, }][expr {[llength $open] > 20 ? ", ..." : ""}]"
    }
    puts "every signal net of two or more pins has a route $what"
}

# Standalone: openroad -no_init -exit eco/open_nets.tcl with OPEN_NETS_DB and OPEN_NETS_TEST set
if {[info exists ::env(OPEN_NETS_DB)]} {
    read_db $::env(OPEN_NETS_DB)
    stop_on_open_nets [ord::get_db_block] $::env(OPEN_NETS_TEST)
}
