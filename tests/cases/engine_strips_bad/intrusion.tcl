# ----------------------------------------------------------------------------
# intrusion.tcl
# Routed engine with supply metal in a pin strip
# ----------------------------------------------------------------------------

read_db $::env(STRIPS_FROM)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# An M5 strap piece across the west strip and an M4 one beside a pin there
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M5] 100 20000 124 21000 STRIPE
odb::dbSBox_create $swire [$tech findLayer M4] 0 30000 300 30024 STRIPE

write_db $::env(STRIPS_TO)
