# a copy of the placed design with one scan flop's enable on a net of its own, which the floorplan check must refuse
read_db $::env(INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} break
}
set enable [$inst findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block scan_enable_cut]
write_db $::env(OUTPUT)
