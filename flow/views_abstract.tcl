# Abstract and constraints

source flow/settings.tcl
set build $::env(BUILD)
read_db $build/final.odb

# Write the abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $build/views/issue_scheduler.lef
puts "views: wrote $build/views/issue_scheduler.lef"
