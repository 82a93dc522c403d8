set top [dict get $argv top]
set pairs [dict get $argv pairs]
set out [dict get $argv out]
set netlist [dict get $argv netlist]
set sdc [dict get $argv sdc]
set files [dict get $argv files]
set blackboxes [dict get $argv blackboxes]
set_thread_count [dict get $argv threads]
file mkdir $out

# LIBRARIES
# Slow corner, three Vt flavours. The macro views come last because the first
# library sets the units.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  lappend libs $lib_dir/$macro.lib
}
read_liberty -cache [file join [file dirname $out] liberty_cache] {*}$libs

# CELL CHOICE
# Only DFFHQN flops have an SDFH scan twin, so every other flop type is barred.
# Scan flops and clock gates come in later or only by instance.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_options [list -top $top -define STC_PAIRS=$pairs]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$files
link_design $top

# Instantiated clock gates stay even where the enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $netlist
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
