# Hand-off timing views of one mode and corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $::env(THREADS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

# Read one corner only
# With both corners loaded, the fast view takes the slow clock-to-output
# delays, which would hide hold misses at the chip level.
set tag [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach sram {fakeram7_256x256 fakeram7_256x32} {
  read_liberty $lib_dir/$sram.lib
}
read_db $build_dir/final.odb

read_spef $build_dir/final.spef

# Write the delays for gate-level simulation, once a corner
# Only drivers, loads and derates are read first, so that no mode's case
# analysis or disabled arc leaves a cell out. Both clock mux sides then
# carry their delays, as the mode-switch test needs.
if {$mode eq "mode_a"} {
  read_sdc constraints/environment.sdc
  write_sdf -no_timestamp -divider . $view_dir/flexe_deskew_$corner.sdf
}

# Write the constraints as the timer holds them
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $view_dir/flexe_deskew_$mode.sdc

# Write the Liberty view without the port drivers
# The chip level drives the ports itself. Left in, the driver's delay is
# counted into every input arc.
set_drive 0 [all_inputs]
write_timing_model -library_name flexe_deskew_${mode}_$corner $view_dir/flexe_deskew_${mode}_$corner.lib
puts "views: $mode $corner written to $view_dir"
