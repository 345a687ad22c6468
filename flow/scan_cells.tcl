read_db $::env(RESULTS_DIR)/pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# every register becomes a scan flop of the same name, on the same nets, with SCE on scan_en
# the swap is done here because OpenROAD's own scan replacement crashes once the power grid exists
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(sdf|dl[hl]|dfrbp_)} $master] || [regexp {^sg13g2_dfrbpq_[2-9]} $master]} {
        error "[$inst getName] is a $master, which has no scan twin in this flow"
    }
    if {$master ne "sg13g2_dfrbpq_1"} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_cells: $swapped registers swapped for sg13g2_sdfrbpq_1"

write_db $::env(RESULTS_DIR)/scan_cells.odb
