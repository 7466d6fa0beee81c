# Damaged copy of the final layout

read_db $env(FAULT_DB)
set block [ord::get_db_block]

# Move one register file onto its neighbour
set moved [$block findInst {u_tx.u_fifo.g_macro\[1\].u_regfile.u_macro}]
set still [$block findInst {u_tx.u_fifo.g_macro\[0\].u_regfile.u_macro}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$still getBBox] xMin] + 1000}] [[$still getBBox] yMin]
$moved setPlacementStatus FIRM

# Take one cell off its supply
set cell [$block findInst clk_regfile_buffer_1]
[$cell findITerm VDD] disconnect

# Move one routed cell off its wires
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[[$inst getBBox] xMin] + 2160}] [[$inst getBBox] yMin]
        break
    }
}

# Strip the wire of one net
odb::dbWire_destroy [[$block findNet clk_trunk_0] getWire]

# Name a new net after an instance
odb::dbNet_create $block clk_trunk_buffer_0

write_db $env(FAULT_OUT)/fxo.odb
