# CELL MODELS
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT
# libraries have the same cells and functions, so their models are the RVT
# ones under the flavour's suffix. Flops and latches get a 10 ps
# clock-to-output delay, because a clock tree and the clock gates are
# zero-delay here too and a flop behind more buffers would otherwise take
# its neighbour's new value.
proc cell_models {folder} {
    set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set sources [lmap group {AO INVBUF OA SEQ SIMPLE} {lindex [glob $kit/asap7sc7p5t_${group}_RVT_TT_*.v] 0}]
    lappend sources $kit/empty.v
    file mkdir $folder
    set models {}
    foreach flavour {L R SL} {
        set text ""
        foreach source $sources {
            append text [read_file $source] "\n"
        }
        set text [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
        set storage [regexp -all -line {^module (DFF|SDF|DHL|DLL)} $text]
        set delayed [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #(0.010) (\2, \3);} text]
        if {$delayed != $storage} {
            error "the output delay went into $delayed of $storage flop and latch models"
        }
        set model $folder/asap7_cells_$flavour.v
        set file [open $model w]
        puts -nonewline $file $text
        close $file
        lappend models $model
    }
    return $models
}

# Every cell of a netlist must have a model, so that a missing one is named
# here and not left to a compiler message. Physical cells without a model
# (DECAPx2b, TAPCELL_WITH_FILLER), instantiated without connections, get an
# empty module in the returned file.
proc check_models {netlists models folder} {
    set known {}
    foreach model $models {
        foreach {- name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_file $model]] {
            dict set known $name 1
        }
    }
    set missing {}
    set physical {}
    foreach netlist $netlists {
        set text [read_file $netlist]
        foreach {- name} [regexp -all -inline -line {^\s+(\w+_ASAP7_75t_\w+)\s} $text] {
            if {![dict exists $known $name] && $name ni $missing} {
                lappend missing $name
            }
        }
        foreach {- name} [regexp -all -inline -line {^\s+(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\);} $text] {
            dict set physical $name 1
        }
    }
    set empty {}
    foreach name $missing {
        if {![dict exists $physical $name] || ![regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
            error "no model for $name"
        }
        append empty "module $name;\nendmodule\n"
    }
    set file [open $folder/physical_cells.v w]
    puts -nonewline $file $empty
    close $file
    return $folder/physical_cells.v
}

# A tool run that fails, is killed by its time limit or prints an error or
# a warning stops the check. Its output goes to the log.
proc run_tool {seconds log args} {
    set status [catch {exec timeout $seconds {*}$args > $log 2>@1} message options]
    set file [open $log]
    set text [read $file]
    close $file
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        if {$code == 124} {
            error "[lindex $args 0] ran past its time limit of $seconds s (log $log)"
        }
        error "[lindex $args 0] failed, exit $code (log $log)\n[join [lrange [split $text \n] end-15 end] \n]"
    }
    # The kit's flop models have conditional edge paths that Icarus leaves
    # out; their specify blocks carry no delay, so nothing is lost.
    foreach line [split $text \n] {
        if {[regexp -nocase {error|fatal|warning|sorry|unknown module} $line]
                && ![regexp {sorry: ifnone with an edge-sensitive path is not supported} $line]} {
            error "[lindex $args 0] reported: $line (log $log)"
        }
    }
    return $text
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "missing file $path"
    }
}

proc read_file {path} {
    require_file $path
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
