# SLVT share of the instances of a layout stage (Fersmite-PNT requirements, Targets: at most 25%)
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set limit 25.0

# Taps, fillers and decaps hold no logic and leak little, so they are left out of the count, which
# can only raise the share.
set counted 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$counted == 0} {
  puts "vt_share FAIL no instances in $env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $counted}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "vt_share %s %.1f%% SLVT (%d of %d instances, %d physical cells not counted), limit %.0f%%, %s" \
  $verdict $share $slvt $counted $physical $limit [file dirname $env(CHECK_DB)]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
