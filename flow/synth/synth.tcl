# Synthesis of one level to ASAP7 cells: yosys -p "tcl flow/synth/synth.tcl LEVEL [TOP]"
yosys -import
set level [lindex $argv 0]
set build build/$level

# An ECO's build folder is named after the ECO, its top module after the level
set top [lindex $argv 1]
if {$top eq ""} {
  set top $level
}
source flow/common/platform.tcl

# Cells and the level's macros as black boxes
foreach lib [concat $cell_libs(ss) [macro_libs ss]] {
  read_liberty -lib $lib
}

# RTL from the level's file list
read_slang --top $top --ignore-assertions -f $build/rtl.f
hierarchy -check -top $top

# The level is flattened. The units' outputs are mostly registered, so hierarchy would
# buy no timing and would only stop ABC at unit boundaries, such as between the
# selector's choice and the packer's wide mux. Registers keep their instance path in
# their names (u_segment_decoder.sample_sum), so timing reports still name the unit.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
renames -wire
opt -purge

# Flops
set dont_use {}
foreach pattern $dont_use_synthesis {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib(ss) {*}$dont_use
opt
setundef -zero

# Logic, mapped for delay at the core clock period over LVT, RVT and SLVT. ABC reads
# no compressed Liberty, so it gets run-time copies.
set abc_dir [file normalize $build/abc]
file mkdir $abc_dir
set abc_libs {}
foreach lib $cell_libs(ss) {
  if {[file extension $lib] ne ".gz" || [string match *SEQ* $lib]} continue
  set copy $abc_dir/[file rootname [file tail $lib]]
  exec gunzip -c $lib > $copy
  lappend abc_libs -liberty $copy
}
set constraints [open $abc_dir/abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 3.898"
close $constraints
abc -D 937.5 -constr $abc_dir/abc.constr {*}$abc_libs {*}$dont_use
file delete -force $abc_dir

# Tie cells, one for each constant pin, and buffers where a wire joins two ports
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y
opt_clean -purge

# Reports and netlist
set stat_libs {}
foreach lib [concat $cell_libs(ss) [macro_libs ss]] {
  lappend stat_libs -liberty $lib
}
tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
