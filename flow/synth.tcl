# Synthesis

yosys -import

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Collect the slow-corner libraries of every threshold voltage
set vt_list {LVT RVT SLVT}
set logic_libs {}
set sequential_libs {}
foreach vt $vt_list {
  lappend logic_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend logic_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend logic_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend logic_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend sequential_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_256x32.lib]

# Read the cells as black boxes for the instantiated kit cells
foreach lib [concat $logic_libs $sequential_libs $sram_libs] {
  read_liberty -lib $lib
}

# Read the RTL from the file list
set rtl_files {}
set list_file [open flow/rtl_files.f]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend rtl_files $line
  }
}
close $list_file
read_slang --top flexe_deskew -G STAGING_DEPTH=$::env(STAGING_DEPTH) {*}$rtl_files

# Elaborate and optimize flat, leaving out the assertions
hierarchy -check -top flexe_deskew
chformal -remove
synth -top flexe_deskew -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Name every flip-flop after the register it holds
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# Map flip-flops without DFFHQx4, which has no scan twin
dfflibmap -liberty [lindex $sequential_libs 0] -dont_use DFFHQx4* -dont_use DFFASRHQN* -dont_use DFFL* -dont_use D?Lx*
opt

# Map logic for delay
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* FAx1* HAxp5*} {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set constraint_file $build_dir/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_channel "set_load 3.898"
close $constraint_channel
# The script maps for delay, then buffers and sizes against the target.
# Plain &nf left a 48-bit ripple adder 500 ps over a mode A period.
abc -script flow/abc.script -D 800 -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write the netlist
check
set stat_args {}
foreach lib [concat $logic_libs $sequential_libs $sram_libs] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
