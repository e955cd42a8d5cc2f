read_db $::env(CELL_ORIGINS_ODB)
set block [ord::get_db_block]
set out [open $::env(CELL_ORIGINS_DUMP) w]
puts $out [join [list stage $::env(CELL_ORIGINS_STAGE) [$block getDefUnits]] \t]

# cells
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType] $x $y] \t]
}

# connections and pin directions, from the final layout only
if {$::env(CELL_ORIGINS_NETS)} {
    foreach net [$block getNets] {
        set name [$net getName]
        puts $out [join [list net $name [$net getSigType]] \t]
        foreach iterm [$net getITerms] {
            puts $out [join [list pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
        }
        foreach bterm [$net getBTerms] {
            puts $out [join [list port $name [$bterm getName] [$bterm getIoType]] \t]
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                puts $out [join [list mterm [$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]] \t]
            }
        }
    }
}

# a dump without this line was cut short
puts $out "end"
close $out
