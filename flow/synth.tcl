yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir

# LIBRARIES
set liberty_files [concat [corner_libs $synth_corner] $macro_libs]
set liberty_args [concat {*}[lmap file $liberty_files { list -liberty $file }]]
set dont_use_args [concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files

# dfflibmap reads one library, so the flops come from the first threshold.
set seq_lib [file join $lib_dir asap7sc7p5t_SEQ_[lindex $vt_list 0]_${synth_corner}_nldm_220123.lib]

# RTL
set rtl_files [split [string trim [read [open $::env(FLOW_RTL_LIST)]]] "\n"]
set include_args {}
if {[info exists ::env(FLOW_RTL_INCLUDE)]} {
    foreach dir $::env(FLOW_RTL_INCLUDE) { lappend include_args -I $dir }
}
read_slang -D SYNTHESIS --keep-hierarchy --top $design_top {*}$include_args {*}$rtl_files
hierarchy -check -top $design_top
setattr -unset init

# Kit cells placed by hand in the RTL (clock gates, clock muxes, reset synchronizers) and the SRAMs stay as written,
# spare group muxes included, because the flow reconnects flops to them after placement.
setattr -set keep 1 t:*_ASAP7_75t_* t:fakeram_* t:fakeregfile_*
# Groups 1 to 3's retimed scan enables have no load until the flow moves flops to their groups.
setattr -set keep 1 lsu_test_clock*/w:scan_en_group

# CELLS BY UNIT
# A quick mapping of every module on its own gives the count of each unit, which the flat netlist loses.
design -save elaborated
synth -top $design_top -nofsm -noabc
dfflibmap -liberty $seq_lib {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -q -o [file join $build_dir cells_by_unit.txt] stat -top $design_top {*}$liberty_args
design -load elaborated

# GENERIC
# The address adders stay a module of their own until mapped (see LOGIC).
foreach module $synth_port_modules { setattr -mod -set keep_hierarchy 1 $module }
# No FSM recoding: the state registers keep their written encodings, so the sign-off RTL check can pair them.
# The coarse steps of synth are written out so that memory runs with -nowiden. Left to synth, memory_share widened
# the write ports of lsu_cross_check's entries and packed two entries into one word, so the flops of entries 2 and 3
# took the names of entry 1 and the sign-off RTL check paired the wrong registers. With every array mapped to flops
# ahead of synth instead, the layout of c1eb1ed ended its global route's repair in congestion, so the steps here are
# synth's own with only the widening left out (runs/design-faults-6310193.rst, Run of c1eb1ed).
synth -top $design_top -flatten -nofsm -noabc -extra-map $synth_adder_map -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean
synth -top $design_top -flatten -nofsm -noabc -extra-map $synth_adder_map -run fine:
# Cells take the names of the wires they drive, so registers keep their RTL names through mapping. Yosys's rename
# is renames here, since Tcl has its own.
renames -wire
opt -purge

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraint_file [file join $build_dir abc.constr]
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load_ff"
close $channel
# ABC takes every input as arriving at the clock edge, so inside the whole block the issue port's adders, which
# start 500 ps into the cycle, looked short and were mapped for area. Mapped on their own, with their carry tree
# and page candidates kept in the RTL, their paths are the longest that ABC sees.
foreach module $synth_port_modules {
    abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $synth_period_ps $module
}
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $synth_period_ps $design_top
# The RTL keeps each level of the address adders' carry tree as nets, for mapping alone. Kept after it, their
# aliases (a level that passes a bit on) took buffers from insbuf in an order that changed from run to run, and so
# did placement and every later figure (runs/closure-passes.rst, Synthesis differs from run to run).
foreach module $synth_port_modules { setattr -unset keep $module/w:* }
flatten
splitnets
opt_clean -purge

# TIES AND CHECKS
hilomap -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf BUFx2_ASAP7_75t_[dict get $vt_tag [lindex $vt_list 0]] A Y
tee -o [file join $build_dir synth_check.txt] check
tee -o [file join $build_dir synth_stat.txt] stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
