# run as: openroad -exit scripts/layout_picture.tcl, with DEF and PICTURE, under QT_QPA_PLATFORM=offscreen
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE)
