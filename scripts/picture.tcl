# usage: ERAT_ODB=DB ERAT_PNG=OUT openroad -no_init -exit scripts/picture.tcl
# (with QT_QPA_PLATFORM=offscreen); writes the layout picture that runs/ keeps
read_db $::env(ERAT_ODB)
set ::picture_file $::env(ERAT_PNG)
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::fit
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 700.0}] $::picture_file
} false
