if {[catch {
    source [file join [file dirname [info script]] settings.tcl]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)

    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    if {$::env(PICTURE_VIEW) eq "wires"} {
        # signal and clock wires over the cells and macros, without fill and supply grid
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    } else {
        # macros and pins over a map of cell density
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        gui::set_heatmap Placement GridX 40
        gui::set_heatmap Placement GridY 40
        gui::set_heatmap Placement rebuild
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
        -width 800 $::env(PICTURE_PNG)
} message]} {
    puts "picture failed: $message"
    exit 1
}
exit
