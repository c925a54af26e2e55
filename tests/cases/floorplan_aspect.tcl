# The core cut back to its southern four fifths, nearer 2:1 than 1.6:1
# stage: floorplan
# expect: FAIL aspect

set core [$block getCoreArea]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 4 * [$core dy] / 5}]]
