# The die one track group wider on the east
# stage: floorplan
# expect: FAIL outline: die

set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 192}] [$die yMax]]
