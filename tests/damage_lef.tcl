# The built abstract damaged in place by one case of tests/cases

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set handle [open $::env(CHECK_LEF)]
set lef_text [read $handle]
close $handle

puts "case $::env(CHECK_CASE)"
source $::env(CHECK_CASE)

set handle [open $::env(CHECK_LEF) w]
puts -nonewline $handle $lef_text
close $handle
