# Placement regions hold their registers alone

# Repair puts the buffers that it adds on a path into the region of the
# register that drives or ends it; legalizing then pulls a repeater of a
# long wire back into that region, hundreds of um off its wire. Before each
# legalization every cell but the registers leaves its group.
proc keep_regions_to_registers {} {
    set released 0
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            if {[[$inst getMaster] isSequential]} continue
            $group removeInst $inst
            incr released
        }
    }
    return $released
}
