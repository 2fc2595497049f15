# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of shp_top to ASAP7 LVT cells
# ----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
file mkdir $build_dir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set liberty_files {}
foreach {group date} $lib_groups {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_${date}.lib
}
set seq_liberty [lindex $liberty_files end]

foreach file [concat $liberty_files [list $macro_lib]] {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}

set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_synth {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set rtl_files [lsort [glob $rtl_dir/*.sv]]
read_slang -D SYNTHESIS --ignore-assertions --top $design_top -G LANES=$design_lanes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Mark the wires that registers drive, so that among the aliases of a flop's
# output its RTL register name wins when the flops are named below.
setattr -set register_name 1 t:\$*dff* %co1:+\[Q\] w:* %i

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# No adder map: the ripple full adders of the platform are too slow at this
# size, so ABC maps the adders from gates (Kogge-Stone carry lookahead).
synth -top $design_top -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print

# Name every flop after its register bit, so that equivalence matches them.
# This comes before the purge of alias wires: afterwards the wire that names a
# register can be a port or another module's input that it feeds.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $seq_liberty {*}$dont_use_args
opt

setundef -zero

set abc_constraints $build_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell $synth_driver"
puts $constraint_file "set_load $synth_load_ff"
close $constraint_file

# Delay-oriented mapping with sizing, as the area script of the platform does.
# The cones of the critical registers are mapped first with a tighter target,
# so that the rest keeps the area of the full-period target.
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,{D},-c;dnsize,{D},-c"
set fast_registers {}
foreach pattern $synth_fast_registers {
    lappend fast_registers c:$pattern
}
select -set fast_cone {*}$fast_registers %ci1 %cie*
tee -o $report_dir/1_synth_fast_cone.txt select -count @fast_cone t:\$_*_ %i
abc -script $abc_script -D $synth_fast_delay_ps -constr $abc_constraints \
    {*}$liberty_args {*}$dont_use_args @fast_cone
abc -script $abc_script -D $synth_delay_ps -constr $abc_constraints \
    {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $report_dir/1_synth_check.txt check
check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$liberty_args -liberty $macro_lib

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
