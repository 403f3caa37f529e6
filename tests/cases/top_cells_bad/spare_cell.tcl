read_db $::env(TOP_CELLS_ODB)
set block [ord::get_db_block]

# A gate that no flow step names
set spare [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] stray_nand]
set core [$block getCoreArea]
$spare setLocation [$core xMin] [$core yMin]
$spare setPlacementStatus PLACED

write_db $::env(TOP_CELLS_BAD_ODB)
