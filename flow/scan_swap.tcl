set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    fail "the netlist has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# every flop with a clock and data pin and no scan pins takes its scan twin
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" ||
        [$master findMTerm SCD] ne "NULL"} {
        continue
    }
    set twin_name [regsub {^sg13g2_} [$master getName] sg13g2_s]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
        fail "flop [$inst getName] ([$master getName]) has no scan twin"
    }

    # the master changes pin count, so a new instance takes the old name and nets
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"
if {$swapped == 0} {
    fail "no flop was swapped"
}
