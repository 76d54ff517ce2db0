# Bad input for check-clock-wiring: one base clock net loses a segment

read_db $::env(WIRING_BASE_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} break
}
odb::dbWire_destroy [$net getWire]
puts "selftest: wiring of [$net getName] removed"
write_db $::env(SELFTEST_DB)
