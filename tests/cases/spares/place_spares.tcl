source [file join [file dirname [info script]] .. .. .. flow common.tcl]
set_thread_count 4
source [file join [file dirname [info script]] .. .. .. flow spares.tcl]

proc setup_lines {check} {
    with_output_to_variable text {
        check_setup -verbose $check
    }
    return [lsearch -all -inline -regexp [split $text \n] {\S}]
}

read_libraries
read_db $::env(SPARES_ODB)
read_checked_sdc $::env(FLOW_SDC)
foreach check {-no_clock -unconstrained_endpoints} {
    set before($check) [llength [setup_lines $check]]
}

# the change stages take the fill out before they place; the refill after routing is theirs
remove_fillers
add_spare_cells -report [file join $out_dir clusters.tsv]

check_placement -verbose
check_supplies

# pins that the constraint checks list, before and after the spares
foreach check {-no_clock -unconstrained_endpoints} {
    set lines [setup_lines $check]
    set spare_lines [lsearch -all -inline $lines *spare_*]
    puts "check_setup $check: $before($check) lines before the spares, [llength $lines] after,\
        [llength $spare_lines] naming a spare pin ([lrange $spare_lines 0 2])"
}

write_def [file join $out_dir spares.def]
write_db [file join $out_dir spares.odb]
