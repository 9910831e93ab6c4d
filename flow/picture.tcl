# a picture of a database (PICTURE_DB) as PNG (PICTURE_PNG), drawn by the
# OpenROAD GUI; the session runs without a display (QT_QPA_PLATFORM=offscreen)
# and opens the GUI only for the drawing.
# PICTURE_KIND: placement (cells, macros, pins; the default), routed (cells
# and signal wires), or congestion (the RUDY estimate of routing demand
# over the placement, as a heat map)
read_db $::env(PICTURE_DB)

proc draw_picture {} {
    set kind placement
    if {[info exists ::env(PICTURE_KIND)]} {
        set kind $::env(PICTURE_KIND)
    }
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit

    # cells, macros, blockages and pins; no wires or supply straps
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    if {$kind eq "routed"} {
        # signal wires on M2 to M7 over the cells
        gui::set_display_controls "Shape Types/Routing/*" visible true
    } elseif {$kind eq "congestion"} {
        gui::set_display_controls "Instances/*" visible false
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    } elseif {$kind ne "placement"} {
        error "picture: unknown PICTURE_KIND $kind"
    }

    # about 1,400 pixels across the die
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set resolution [expr {$width / 1400.0}]
    file mkdir [file dirname $::env(PICTURE_PNG)]
    save_image -resolution $resolution $::env(PICTURE_PNG)
}

gui::show "draw_picture" false
puts "picture: $::env(PICTURE_PNG)"
