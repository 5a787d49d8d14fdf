yosys -import

set build $::env(BUILD)
source flow/kit.tcl
source flow/$::env(BLOCK)/config.tcl
file mkdir $build/reports

set cell_libs [kit_cell_libs SS $vt_list]
set macro_libs {}
foreach name $macros {
    lappend macro_libs [kit_macro_lib $name]
}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

# RTL
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args -y rtl rtl/$top.sv
hierarchy -check -top $top

# The RTL files that this level was built from, for the flow's stamps
set sources {}
foreach module [tee -q -s result.string select -list-mod *] {
    regsub {\$.*} [string trimleft $module \\] {} name
    if {[file exists rtl/$name.sv] && "rtl/$name.sv" ni $sources} {
        lappend sources rtl/$name.sv
    }
}
foreach module $blackboxes {
    lappend sources rtl/$module.sv
}
set file [open $build/rtl_files w]
puts $file [join [lsort $sources] \n]
close $file

# KEPT REGISTERS
# A level may name registers (keep_registers) whose bits must stay flops of
# their own, such as one copy of a signal at each partition's edge, which
# synthesis would otherwise merge into one flop.
if {[info exists keep_registers]} {
    yosys proc
    foreach name $keep_registers {
        simplemap w:$name %ci1 c:* %i
        setattr -set keep 1 w:$name %ci1 c:* %i
    }
}

# GENERIC SYNTHESIS
# Adders are left to ABC's delay script, without the stock full-adder map or
# synth's own ABC pass, because the full-adder cells are slow at SS.
synth -top $top -flatten -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops are named after the register they hold, so that equivalence and scan
# scripts find them by their RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# MAPPING
techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/$abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $build/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# A hardened block is built with its own defaults, so its instances carry no
# parameters into the netlist.
foreach module $blackboxes {
    foreach parameter $blackbox_parameters {
        setparam -unset $parameter t:$module
    }
}

# REPORTS
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $build/1_synth.v
