# M7 tracks lie at x = 0.016 + 0.064 n um from the die origin. every track
# with n divisible by 3 belongs to the top level, so each one is blocked
# over the full die height before the grid and any routing
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]

set grid [$block findTrackGrid $layer]
set pattern [$grid getGridPatternX 0]
set origin [lindex $pattern 0]
set step [lindex $pattern 2]
if {$origin != round(0.016 * $unit) || $step != round(0.064 * $unit)} {
    error "m7_reserve: M7 tracks at $origin + $step n dbu"
}

# pdngen keeps its straps off a blockage that sits at exactly the minimum
# spacing, so each blockage is 1 nm narrower on either side than the
# 0.032 um wire it stands for. it still covers the track
set half [expr {[$layer getWidth] / 2 - 1}]
set count 0
for {set n 0} {$origin + $n * $step + $half <= [$die xMax]} {incr n 3} {
    set x [expr {$origin + $n * $step}]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr count
}
puts "m7_reserve: $count M7 tracks blocked"
