# Netlists of a level from its final database (openroad), and with ABSTRACT set, the
# level's abstract LEF
read_db $::env(CHECKPOINT)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(OUT)
file mkdir $out

# Physical-only masters have no signal pin: taps, fillers and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
puts "Physical-only masters: [lsort $physical]"

write_verilog -remove_cells $physical $out/$name.v
write_verilog $out/${name}_physical.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${name}_pg.v

if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
