# Abstract and netlist

set views $::env(VIEWS)
read_db $::env(BUILD)/6_final.odb
puts "views: read $::env(BUILD)/6_final.odb"

# Cover every occupied layer, M1 to M7, with one obstruction
write_abstract_lef -bloat_occupied_layers $views/anatase_ltc.lef
puts "views: wrote $views/anatase_ltc.lef"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/anatase_ltc.v
puts "views: wrote $views/anatase_ltc.v"
