source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $::env(TRACE_ABSTRACT)

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 3900000 2700000]
set master [$db findMaster cording_scc]
set scc [odb::dbInst_create $block $master u_scc]
$scc setLocation 0 0
$scc setPlacementStatus FIRM

set metal4 [$tech findLayer Metal4]
set via4 [$tech findVia Via4_YX]

# a top-level wire on each named port: up from the pin on Metal4, then as far on Metal5
set length [expr {round($::env(TRACE_TOP_WIRE_UM) * 1000)}]
foreach port $::env(TRACE_PORTS) {
    set net [odb::dbNet_create $block top_$port]
    set iterm [$scc findITerm $port]
    $iterm connect $net
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMax]

    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal4 ROUTED
    $encoder addPoint $x [expr {$y - 300}]
    $encoder addPoint $x [expr {$y + $length}]
    $encoder addTechVia $via4
    $encoder addPoint [expr {$x + $length}] [expr {$y + $length}]
    $encoder end
    puts "top wire on $port: Metal4 from ($x [expr {$y - 300}]) for [expr {($length + 300) / 1000.0}] um, then Metal5 for [expr {$length / 1000.0}] um"
}
foreach port $::env(TRACE_PORTS) {
    check_antennas -net top_$port -verbose
}
