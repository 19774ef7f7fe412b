# Synthesis of prach with gatesyn

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first so that flops and clock buffers are LVT
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# Keep scan twins for every flop
# DFFHQx4 and DFFLQx4 have no scan version, and the scan flops themselves
# come in after the floorplan. ICGx1 in LVT is the one clock gate, for the
# instantiated gates and those that synthesis infers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*_R ICG*_SL ICGx*DC*_L ICGx2_* ICGx3_* ICGx4_* ICGx5_* ICGx6* ICGx8* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# Keep every flop LVT
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DH*_ASAP7_75t_R DH*_ASAP7_75t_SL DL*_ASAP7_75t_R DL*_ASAP7_75t_SL}

# Keep registers as written
# Equivalence and the sign-off RTL check pair registers by name, so no
# register may be dropped, joined or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $name=$value
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical *u_icg]

# Gate the clocks of register groups that share an enable
# A gate serves at most 64 bits, so that it can stand beside its registers
# with a short tree. Its test enable is tied low here, and the scan swap
# after the floorplan connects it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 64

# Synthesize
# SYNTH_LIKE names the choices file of an earlier build. An ECO's reference
# netlist is built with the release's choices, so that the operators that the
# change leaves alone come out as the release's layout has them.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out_dir/stages {*}$like
write_hints $out_dir/hints
report_results
report_choices > $out_dir/choices.txt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
write_netlist $out_dir/prach.v
