# Picture of a window of the late change's routed layout, with the ECO's cells and new nets highlighted

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and nets that the ECO made carry its prefixes; the decap and fill that it placed again do not count
select -type Inst -name eco_threshold_* -highlight 0
select -type Inst -name eco_revision_* -highlight 1
select -type Net -name eco_threshold_* -highlight 0
select -type Net -name eco_revision_* -highlight 1

# Window: the ECO's cells with a margin of 40 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$area eq {}} {
    set area $corners
  } else {
    lassign $area x1 y1 x2 y2
    set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                   [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {$area eq {}} {
  error "no ECO cells in $::env(PICTURE_DEF)"
}
lassign $area x1 y1 x2 y2
set margin 40
set area [list [expr {$x1 / $dbu - $margin}] [expr {$y1 / $dbu - $margin}] [expr {$x2 / $dbu + $margin}] \
  [expr {$y2 / $dbu + $margin}]]
puts [format "window %.1f %.1f %.1f %.1f um" {*}$area]

save_image -width 640 -area $area \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
