# PULLED CONES
# Global placement can split a register group whose inputs also fan out to
# a distant unit, and place the shared logic between the two. Each pair of a
# start port and a list of register patterns in placement_pulls is kept
# together: the registers, and the combinational cells on paths from the
# port to their data pins or from their outputs back to them, are moved to
# the median location of the first pattern's registers before
# legalization. The buffers among those
# cells are removed, since they were placed for the old locations, and
# design repair buffers the moved nets again.
# A port's own buffer stays where it is, since sign-off wants one between
# each port and its logic. Top-17r's pull of the pass count and the pass
# counter took list_ready's input buffer among the cone's buffers, and
# sign-off's electrical check failed on list_ready.
proc on_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

proc pull_cones {} {
    global placement_pulls
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {start patterns} $placement_pulls {
        set regs {}
        foreach pattern $patterns {
            set matched [get_cells -hier $pattern]
            if {![llength $matched]} {
                error "placement pull: nothing matches $pattern"
            }
            if {![llength $regs]} {
                set anchors $matched
            }
            lappend regs {*}$matched
        }
        set port [get_ports $start]
        if {![llength $port]} {
            error "placement pull: nothing matches $start"
        }
        set data {}
        set outputs {}
        array unset group
        foreach reg $regs {
            set group([get_full_name $reg]) 1
            lappend data {*}[get_pins -of_objects $reg -filter "direction == input && name == D"]
            lappend outputs {*}[get_pins -of_objects $reg -filter "direction == output"]
        }
        if {[llength $data] != [llength $regs]} {
            error "placement pull: [llength $regs] registers in $pattern, [llength $data] data pins"
        }
        array unset reached
        foreach cell [get_fanout -from $port -flat -only_cells] {
            set reached([get_full_name $cell]) 1
        }
        foreach cell [get_fanout -from $outputs -flat -only_cells] {
            set reached([get_full_name $cell]) 1
        }
        set xs {}
        set ys {}
        foreach reg $anchors {
            lassign [[sta::sta_to_db_inst $reg] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set middle [expr {[llength $anchors] / 2}]
        set x0 [lindex [lsort -integer $xs] $middle]
        set y0 [lindex [lsort -integer $ys] $middle]
        set buffers {}
        set cells {}
        foreach cell [get_fanin -to $data -flat -only_cells] {
            set name [get_full_name $cell]
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL" || ![info exists reached($name)] || [$inst isFixed]} {
                continue
            }
            if {[[$inst getMaster] isSequential] && ![info exists group($name)]} {
                continue
            }
            if {[on_port $inst]} {
                continue
            }
            if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                lappend buffers $name
            } else {
                lappend cells $inst
            }
        }
        if {[llength $buffers]} {
            remove_buffers {*}$buffers
            foreach name $buffers {
                if {[[ord::get_db_block] findInst $name] ne "NULL"} {
                    error "placement pull: buffer $name was not removed"
                }
            }
        }
        set farthest 0.0
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set farthest [expr {max($farthest, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
            $inst setLocation $x0 $y0
        }
        puts [format "placement pull %s to %s: %d buffers removed, %d cells moved to (%.1f, %.1f), the farthest %.1f um away" \
            $start $patterns [llength $buffers] [llength $cells] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $farthest]
    }
}

# The pass count, which the end-of-pass beat carries, the pass-end logic
# that loads it from list_ready, and every register of u_regs that the same
# condition loads (the pass counter and the last pass's results) stay
# together beside the merger. The results are read only through the
# register port, whose read path has a whole clk cycle; from list_ready
# they have the port's budget less the clock's lead of the port's
# reference. Left to global placement they sat 150 um south of the
# pass-end logic, eight buffers away, and missed setup at sign-off by up to
# 5.3 ps (u_regs.cycles, list_ready's paths alone).
set placement_pulls {list_ready {u_sort.u_pass.eop_pass* u_regs.passes* u_regs.overflow* u_regs.cycles* u_regs.pairs* u_regs.wload_max*}}
pull_cones
estimate_parasitics -placement
repair_design
