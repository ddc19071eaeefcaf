# ==============================================================================
# synth_units.tcl    Synthesis with unit boundaries kept, for cell counts
# ==============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]

set out_dir   $::env(STAGE_DIR)
set rtl_files $::env(RTL_FILES)
set cell_lib  [lindex [dict get $corner_libs slow] 0]
file mkdir $out_dir

foreach lib [dict get $corner_libs slow] {
    read_liberty -lib -overwrite $lib
}
read_slang --keep-hierarchy -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# Unit boundaries kept, every other module flattened into its parent
set units {
    eval_lane lm_solver solver_fma solver_program solver_recip solver_regs solver_sums
    fit_control spectrum_loader result_port config_ring async_fifo sync_cell reset_sync
}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}
tee -o $out_dir/kept.txt select -list A:keep_hierarchy

# The steps of synth.tcl from here on
yosys proc
flatten
memory_collect
memory_map */*entry
opt_clean
opt_dff -nodffe -nosdff

set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }

techmap t:\$dff t:\$adff t:\$aldff
yosys rename -wire t:$*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use

synth -top $design -flatten -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -run fine:check \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt

splitnets
yosys rename -wire t:$*DFF* t:$*dff*
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle

setundef -zero
abc -script $abc_script -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $out_dir/check.rpt check -mapped
tee -q -o $out_dir/stat.json stat -json -liberty $cell_lib
