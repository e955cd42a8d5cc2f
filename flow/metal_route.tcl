# Metal-only change, second stage: the nets whose connections changed are routed again on the
# patch's layers. The router moves the wires of neighbours to make way, so every other net is
# held as fixed special shapes in this session, and only the changed nets' wiring is taken
# from it into the edited layout (flow/metal_splice.py).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] change_common.tcl]

read_change_stage m1_edit
set block [ord::get_db_block]
set touched [read_list m1_touched.txt]

# every other net is held: its wires become special shapes, its vias their boxes
set is_touched [dict create]
foreach name $touched {
    dict set is_touched $name 1
}
set held_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $is_touched [$net getName]] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set swire [odb::dbSWire_create $net FIXED]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach via_box [$via getBoxes] {
                odb::dbSBox_create $swire [$via_box getTechLayer] [expr {$origin_x + [$via_box xMin]}] \
                    [expr {$origin_y + [$via_box yMin]}] [expr {$origin_x + [$via_box xMax]}] \
                    [expr {$origin_y + [$via_box yMax]}] STRIPE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "metal: [llength $held_nets] nets held as special shapes"

global_route -start_incremental
set nets [reroute_nets $touched]
set_net_routing -layers $metal_route_layers $nets
global_route -end_incremental -congestion_report_file [file join $out_dir m2_global_route.rpt]
puts "metal: [llength $nets] nets routed again on $metal_route_layers"

detailed_route -output_drc [file join $out_dir m2_route_drc.rpt] -verbose 1 -bridge_antennas -no_timing

# only the changed nets' wiring leaves this session; the held shapes go before it is written
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def [file join $out_dir m2_scratch.def]
write_list m2_held.txt [lsort [lmap net $held_nets {$net getName}]]
