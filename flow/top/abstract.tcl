# Top abstract

source $::env(FLOW_DIR)/libraries.tcl
set out $::env(FLOW_OUT)

# Block every used layer over the die
read_db $::env(FLOW_DB)
write_abstract_lef -bloat_occupied_layers $out/$::env(FLOW_TOP).lef
puts "views: $::env(FLOW_TOP).lef written"
