# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Read the slow corner in three flavors
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar cells that the scan swap cannot follow
# Flops without a scan twin, latches and scan flops themselves stay out, so that every
# register maps to DFFHQN and swaps one for one; the reset synchronizers keep DFFASRHQN.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*
  SDF*_ASAP7* ICG*_ASAP7*
}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module, so that units stay findable by name
# Across kept borders a module of plain muxes, such as the crossbar, melts into its parent;
# those named keep their own borders.
set_keep_hierarchy -all -across
foreach module $::env(SYNTH_KEEP) {
  set_keep_hierarchy $module
}

# Read the design
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
foreach define $::env(SYNTH_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages

# Write results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
