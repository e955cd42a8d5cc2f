source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set macro_corner $::env(CHECK_MACRO_CORNER)

if {[info exists clock_window]} {
    puts "WINDOW $clock_window"
} else {
    puts "MISS  the settings of block $block_name give no clock_window"
}

# mode variables, as sign-off gives them to the constraints
foreach {key value} $::env(CHECK_VARS) {
    set ::$key $value
    set ::env($key) $value
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# graded Liberty of this corner alone
set libs [list $grade_dir/lib/sg13g2_stdcell_$corner.lib]
foreach master $macro_masters {
    lappend libs $grade_dir/lib/${master}_$macro_corner.lib
}
foreach lib $libs {
    if {![file isfile $lib]} {
        puts "MISS  no graded Liberty $lib"
        exit 1
    }
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns
read_spef $::env(CHECK_SPEF)

# the three corners come from one extraction, so their counts of drivers left without
# parasitics must agree; a corner whose file lost nets shows more
with_output_to_variable text {
    report_parasitic_annotation
}
if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        && [regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "ANNOTATION $unannotated $partial"
} else {
    puts "MISS  no count of unannotated drivers in the parasitics report"
}

foreach name {clk reg_clk} {
    if {[llength [get_clocks -quiet $name]] == 0} {
        puts "MISS  the constraints define no clock $name"
        exit 1
    }
}

# Paths start at the clock pins of one clock's registers, so that port paths, which the chip
# times itself with the hand-over models, stay out. An end at an output port is skipped for
# the same reason.
proc worst_cross {check launch capture} {
    set starts [all_registers -clock $launch -clock_pins]
    if {[llength $starts] == 0} {
        puts "MISS  no register is clocked by $launch"
        return
    }
    set delay [expr {$check eq "hold" ? "min" : "max"}]
    set ends [find_timing_paths -path_delay $delay -from $starts -to [get_clocks $capture] \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set ports 0
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        if {[get_property $endpoint is_port]} {
            incr ports
            continue
        }
        if {[get_name [get_property $end startpoint_clock]] ne $launch
                || [get_name [get_property $end endpoint_clock]] ne $capture} {
            continue
        }
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            puts "MISS  $check from $launch to $capture: unreadable slack $slack"
            return
        }
        puts [format "CROSS %s %s %s %.4f %s %s" $check $launch $capture $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
        return
    }
    puts "MISS  no $check path from $launch registers to $capture registers ([llength $ends] ends, $ports at ports)"
}

foreach check {hold setup} {
    worst_cross $check clk reg_clk
    worst_cross $check reg_clk clk
}
puts "RESULT $corner"
