yosys -import

set block $::env(BLOCK)
set out $::env(BUILD_DIR)
source flow/lib/platform.tcl
source flow/$block/setup.tcl

# cell views
set map_libraries [liberty_files SS L]
foreach library [liberty_files SS] {
  read_liberty -lib $library
}
if {[info exists synth_blackbox_views]} {
  foreach library $synth_blackbox_views {
    read_liberty -lib $library
  }
}

read_slang {*}$rtl_files --top $design_name --keep-hierarchy
hierarchy -check -top $design_name

# slang names every instance of a module after its parent, so match the prefix
foreach module $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# equal registers that must stay apart, as module/wire: the flops that drive each wire are kept from merging
if {[info exists synth_keep_registers] && [llength $synth_keep_registers]} {
  yosys proc
  foreach register $synth_keep_registers {
    lassign [split $register /] module wire
    set flops [list "$module\$*/w:$wire" %ci1 "$module\$*/t:\$*dff*" %i]
    select -assert-min 1 {*}$flops
    setattr -set keep 1 {*}$flops
  }
}
synth -top $design_name -flatten -noabc
opt -purge

# flops take the names of their registers, which the floorplan and the scan order look up
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops and logic, LVT only
set library_args {}
foreach library $map_libraries {
  lappend library_args -liberty $library
}
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap {*}$library_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -D $synth_delay_target_ps -constr $out/abc.constr {*}$library_args {*}$dont_use_args

splitnets
opt_clean -purge

# Every constant bit gets a tie cell of its own. With one tie cell for the module, each constant
# output of a kept module took a buffer, and the tie cell drove all of them across the tile.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean
insbuf -buf {*}$buffer_cell

tee -o $out/reports/synth_check.txt check -mapped -assert
tee -o $out/reports/synth_stat.txt stat {*}$library_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
