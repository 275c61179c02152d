# Slice abstract for the hand-off

set database $::env(HANDOFF_DB)
set lef $::env(HANDOFF_LEF)
if {![file exists $database]} {
  error "abstract: missing $database"
}
read_db $database
set block [ord::get_db_block]
puts "abstract: [llength [$block getBTerms]] pins in [$block getName] from $database"

# Write the full abstract
# Every routed layer is closed over the block, M6 among them. The views
# folder's copy leaves M6 out for the top's router, so it must not be handed
# off.
write_abstract_lef -bloat_occupied_layers $lef
puts "abstract: wrote [file tail $lef]"
