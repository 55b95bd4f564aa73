# SLVT share of the placed cells of a level, from its DEF. Taps, fill, decaps and macros are no logic and
# are left out.
lassign $argv def limit
if {[catch {open $def} file]} {
  puts "FAIL slvt: layout not built, cannot read $def"
  exit 1
}

set cells 0
set slvt 0
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
    set in_components 1
    continue
  }
  if {!$in_components} continue
  if {[string match "END COMPONENTS*" $line]} break
  if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![string match *_ASAP7_75t_* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
close $file

if {!$in_components || $cells == 0} {
  puts "FAIL slvt: no standard cells found in $def"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= $limit}]
puts [format "%s slvt %s: %.1f%% of %d cells (%d SLVT), at most %s%%" [expr {$ok ? "PASS" : "FAIL"}] \
  [file tail $def] $share $cells $slvt $limit]
exit [expr {!$ok}]
