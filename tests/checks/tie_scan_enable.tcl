source flow/$::env(LEVEL)/setup.tcl
read_libraries slow
read_db $::env(DB_IN)

# One scan flop's SCE moves from scan_en to a tie-high cell of its own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} break
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_enable_damage_tie]
set net [odb::dbNet_create $block scan_enable_damage]
[$tie findITerm L_HI] connect $net
set sce [$inst findITerm SCE]
$sce disconnect
$sce connect $net
puts "SCE of [$inst getName] tied high"
write_db $::env(DB_OUT)
