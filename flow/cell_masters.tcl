# CELL MASTERS
# Writes each instance's name and master, one line each, for make swap-list.
# Run: ODB=... OUT=... openroad -no_init -no_splash -exit flow/cell_masters.tcl
read_db $::env(ODB)
set out [open $::env(OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[string map {{ } _} [$inst getName]] [[$inst getMaster] getName]"
    incr count
}
close $out
puts "cell_masters: $count instances written to $::env(OUT)"
