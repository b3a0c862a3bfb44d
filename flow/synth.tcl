yosys -import
source flow/platform.tcl

set top motion_estimator
set build $::env(BUILD_DIR)
file mkdir $build/reports $build/lib

# liberty, unpacked once for abc
set libs {}
foreach packed [concat [cell_libraries SS] $sram_libs] {
  set plain $build/lib/[file tail [file rootname $packed]].lib
  if {[file extension $packed] ne ".gz"} {
    set plain $build/lib/[file tail $packed]
  }
  if {![file exists $plain]} {
    exec gzip -dcf $packed > $plain
  }
  lappend libs $plain
}
set lib_args {}
set cell_lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
  if {![string match *fakeram* $lib]} {
    lappend cell_lib_args -liberty $lib
  }
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and SRAMs as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set parameter_args {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameter_args -G $setting
}
set blackbox_args {}
foreach master $sram_masters {
  lappend blackbox_args --blackboxed-module $master
}
read_slang --top $top --keep-hierarchy -D SYNTHESIS {*}$parameter_args {*}$blackbox_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# a register whose output the RTL marks keep is a deliberate copy, such as the replicated
# stall registers, so it is kept out of register merging
yosys proc
setattr -set keep 1 a:keep %ci1 t:\$*dff* %i

# register arrays become flops here, one word per element, so that each flop is named by
# element and bit as in the RTL; left to synthesis, the cadence detector's differences were
# merged into words of four elements, whose names the RTL comparison paired wrongly
memory -nowiden

# generic synthesis, one module at a time
synth -top $top -run :fine -noabc
keep_hierarchy $top %n
synth -top $top -run fine:check -noabc
tee -o $build/reports/synth_check.txt check -assert

# registers keep their names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops, with DFFHQx4 barred because it has no scan twin
dfflibmap {*}$lib_args {*}$dont_use_args
opt -purge
setundef -zero

# logic, mapped for delay at the core period
set constraint_file $build/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $out "set_load 3.898"
close $out
set abc_commands "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_commands {*}$lib_args {*}$dont_use_args -constr $constraint_file -D 1000

# netlist clean-up
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

# reports by module
tee -o $build/reports/synth_stat.txt stat {*}$lib_args -top $top
tee -o $build/reports/synth_cells.txt stat {*}$cell_lib_args -top $top

# the netlist goes out flat because OpenROAD's partial hierarchy crashed repair_design
# after the odb edits of scan; cells are named first, so that every one keeps its module
# path with . as the separator
yosys rename -enumerate t:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
