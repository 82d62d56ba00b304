# Pin place check: every port of CHECK_DB has its pin exactly where
# PIN_PLACES puts it, on the same layer and to the database unit. Fails on a
# pin off its place, a port without a place or a pin, a place for no port,
# and an unreadable line.
set ::pin_places_procs_only 1
source $::env(PROJECT_DIR)/flow/common/pin_places.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set places [pin_places_read $::env(PIN_PLACES)]
set off [pin_places_compare $places]
set ports [llength [pin_places_ports]]
dict for {name place} $places {
  if {[$block findBTerm $name] eq "NULL"} {
    puts "pin places: $name has a place but is not a port"
    incr off
  }
}
puts "Checking pin places of [$block getName] in $::env(CHECK_DB) against $::env(PIN_PLACES)"
if {$off > 0 || $ports == 0} {
  puts "PIN PLACES FAIL: $off of $ports ports off their places"
  exit 1
}
puts "PIN PLACES PASS: $ports ports at their places"
