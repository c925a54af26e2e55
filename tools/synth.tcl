# Synthesis of xcq_engine at the SS corner (gatesyn)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT comes first, so it sets the units (ps, fF) and gives the flops and clock gates. The memories have ns and
# pF in their views and must come last.
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach memory $::env(MEMORIES) {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $::env(MEMORIES) {
  read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# Cells
# The kit's smallest cells crowd the pins. Scan flops and lockup latches come in after placement, and clock gates
# only from the RTL. DFFHQx4 and the asynchronous flop have no scan twin, and SLVT gives no sequential cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use {DFF*_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Registers keep their names and polarity, and constant or equal ones stay, so the netlist pairs with the RTL
# register by register in the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# The list names one file a line, from the project's root or from its own folder.
set listing $::env(SYNTH_FILELIST)
set files {}
set includes {}
set handle [open $listing]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    lappend includes -include $folder
    continue
  }
  if {![file exists $line]} {
    set line [file join [file dirname $listing] $line]
  }
  lappend files $line
}
close $handle
read_rtl -top $top {*}$includes {*}$files
link_design $top

# Clock gates of the RTL stay, also where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
