# ==============================================================================
# synth.tcl    Synthesis of bsf_chip to kit cells
# ==============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]

set out_dir   $::env(STAGE_DIR)
set rtl_files $::env(RTL_FILES)
set cell_lib  [lindex [dict get $corner_libs slow] 0]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Kit cells, pads and SRAMs are black boxes from their Liberty views
foreach lib [dict get $corner_libs slow] {
    read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# The sum arrays become flops before the memory passes, which would otherwise
# merge their words into wide rows and number the bits across words
yosys proc
flatten
memory_collect
memory_map */*entry
opt_clean

# The reader models asynchronous resets as loads of a constant, which
# opt_dff turns back into resets. It also drops flops that never leave their
# reset value.
opt_dff -nodffe -nosdff

set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }

# Every register becomes a kit flop here, before the passes that merge equal
# flops, trim constant bits and recode state machines, so the netlist holds
# the RTL's registers under their own names for reports, crossings and
# proofs. The flops are named from their output bits without splitnets,
# because splitting every net this early leaves the ABC result different
# from run to run.
techmap t:\$dff t:\$adff t:\$aldff
yosys rename -wire t:$*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Kogge-Stone carry lookahead keeps the 40-bit accumulators within a cycle
synth -top $design -flatten -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -run fine:check \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# The FIFO words come out of memory mapping in synth, and are named and
# mapped the same way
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

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $out_dir/check.rpt check -assert -mapped
tee -q -o $out_dir/stat.json stat -json -liberty $cell_lib
tee -o $out_dir/stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
