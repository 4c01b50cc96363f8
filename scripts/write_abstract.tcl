# Abstract of the routed block: pins and obstructions, occupied layers bloated to the outline.

read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
if {![file exists $::env(LEF_FILE)] || [file size $::env(LEF_FILE)] == 0} {
  puts "FAIL  no abstract written to $::env(LEF_FILE)"
  exit 1
}
