# ============================================================================
# eco_cones.tcl : fan-in cones of changed registers
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design mcif

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------

set kinds [dict create]
set file [open $::env(REGISTERS)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign $line kind name
    if {$kind ni {changed new}} {
        error "eco: $kind is neither changed nor new, in '$line'"
    }
    dict set kinds $name $kind
}
close $file

# A register's bits are its instances, named after it with an index or a
# suffix of their kind. The database escapes the brackets of bus names.
proc register_of {inst_name} {
    set inst_name [string map {\\ {}} $inst_name]
    foreach name [dict keys $::kinds] {
        if {$inst_name eq $name || [string first "$name\[" $inst_name] == 0 \
                || [string first "$name\$" $inst_name] == 0} {
            return $name
        }
    }
    return ""
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set registers {}
set found [dict create]
foreach inst [$block getInsts] {
    set name [register_of [$inst getName]]
    if {$name ne ""} {
        if {![is_sequential $inst]} {
            error "eco: [$inst getName] of $name is no register"
        }
        lappend registers $inst
        dict set found $name 1
    }
}
foreach name [dict keys $kinds] {
    if {![dict exists $found $name]} {
        error "eco: the netlist has no register $name"
    }
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Each cone runs from a register's data input back to registers, macros and
# ports. Its cells are taken whole, and what it starts from is a leaf.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return "NULL"
}

proc signal_pins {inst} {
    set pins {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$term getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

# Each register's cone is walked alone, so that every cell knows the
# registers that it feeds.
set cells  [dict create]
set owners [dict create]
set leaves [dict create]
foreach register $registers {
    set seen  [dict create]
    set queue [list [[$register findITerm D] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [$net getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            dict set leaves $name [list port $port]
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "eco: net $name in a cone has no driver"
        }
        set inst [$driver getInst]
        if {[is_sequential $inst]} {
            dict set leaves $name [list register [$inst getName] [[$driver getMTerm] getName]]
            continue
        }
        dict set leaves $name [list cell]
        dict lappend owners [$inst getName] [$register getName]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [signal_pins $inst]]
        foreach term [$inst getITerms] {
            set input [$term getNet]
            if {[$term isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                lappend queue $input
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# One line for each register, cone cell and leaf. A cone cell names the
# registers that it feeds, and a new register
# names what clocks it in this netlist and the registers that share that
# clock, so that the layout can hang it on the leaf of one of them.
set out [open $::env(PATCH) w]
set new_count 0
foreach inst $registers {
    set name [register_of [$inst getName]]
    set kind [dict get $kinds $name]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_driver [driver_of $clock_net]
    if {$clock_driver ne "NULL"} {
        set source [list gate [[$clock_driver getInst] getName]]
    } else {
        set source [list port [[lindex [$clock_net getBTerms] 0] getName]]
    }
    set siblings {}
    foreach term [$clock_net getITerms] {
        set other [$term getInst]
        if {[$term isInputSignal] && $other ne $inst && [$other findITerm D] ne "NULL"
                && [register_of [$other getName]] eq ""} {
            lappend siblings [$other getName]
        }
    }
    puts $out [list register [$inst getName] [[$inst getMaster] getName] $kind \
        [[[$inst findITerm D] getNet] getName] $source [lsort $siblings]]
    if {$kind eq "new"} {
        incr new_count
    }
}
dict for {name entry} $cells {
    puts $out [list cell $name {*}$entry [lsort -unique [dict get $owners $name]]]
}
dict for {name entry} $leaves {
    if {[lindex $entry 0] ne "cell"} {
        puts $out [list leaf $name {*}$entry]
    }
}
close $out

puts "eco: [llength $registers] register bits, $new_count of them new,\
    [dict size $cells] cone cells, [expr {[dict size $leaves] - [dict size $cells]}] leaves"
