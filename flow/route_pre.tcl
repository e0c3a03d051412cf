# ROUTER TILES
# The detailed router keeps every worker of a batch, up to 1,024, until the batch ends, and each
# holds a grid of its box plus 2 um on every side. On the global router's 0.57 um tiles a batch
# covered almost a quarter of the die in 4 um workers, and route3 peaked at 47.7 GB. Tiles of twice
# that size keep the guides on tile edges and halve the overlap of the workers' boxes.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {2 * [lindex [$grid getGridX] 1] - 2 * [lindex [$grid getGridX] 0]}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {([$die dx] + $step - 1) / $step}] $step
$grid addGridPatternY [$die yMin] [expr {([$die dy] + $step - 1) / $step}] $step
utl::report "Router tiles: [expr {$step / double([$block getDbUnitsPerMicron])}] um"
