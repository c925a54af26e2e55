# The tool's abstract with every layer in use blocked over the whole die
# expect: FAIL m7_reserved

set blocked $::env(CHECK_DIR)/blocked.lef
write_abstract_lef -bloat_occupied_layers $blocked
set handle [open $blocked]
set lef_text [read $handle]
close $handle
file delete $blocked
