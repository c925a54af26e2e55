# A layout database damaged in place by one case of tests/cases

source flow/config.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

puts "case $::env(CHECK_CASE)"
source $::env(CHECK_CASE)

write_db $::env(CHECK_DB)
