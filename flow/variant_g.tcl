# ============================================================================
# variant_g.tcl : settings and steps of revision G
# ============================================================================
# Sourced by each stage after its own settings, with FLOW_VARIANT=g. Revision
# G starts from revision F's flow: revision D's libraries, spare islands,
# SRAM clock feeds, chain restitching and fill, and F's port leaves. Each
# SRAM's clock gate takes the place of its leaf buffer at the tree stage
# (flow/cts.tcl). The hold plan is that of the physical design plan,
# section 15.5:
#
# - the move of cells with slack to RVT runs first, with a setup floor of
#   setup_margin + 10 ps (the vt stage);
# - hold is repaired from FF timing alone, in a session of its own
#   (FIX_CORNERS=fast FIX_REPAIR=hold), with an extra margin at the SRAMs;
# - setup and the limits are then checked and repaired from SS timing alone,
#   in another session (FIX_CORNERS=slow FIX_REPAIR=setup).

source [file join $::flow_dir variant_f.tcl]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Setup slack the repairs keep in the layout tool. Sign-off read revision
# G's first layout up to 15.3 ps slower than the layout tool on paths with
# long wires, where its extracted loads are a few per cent larger, so the
# stages on extracted wires (SETUP_MARGIN=20: the move to RVT and the setup
# session) keep 20 ps, about 5 ps at sign-off. The tree and routing stages
# keep revision F's 5 ps, since 12 ps on the placement's wire estimates
# added 48 um2 of repair buffers (physical design plan, section 15.5).
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
    set setup_margin $::env(SETUP_MARGIN)
}

# Hold margin everywhere, as in revisions D and F, and the extra hold margin
# at the SRAMs' pins, on top of it. Sign-off read revision F's FF hold at an
# SRAM 2.9 ps under the layout tool's and G's third layout up to 8 ps under
# it, behind a gate whose edge reaches the SRAM at 126 ps of slew, and the
# plan asks for +5 ps there.
set hold_margin      3
set sram_hold_extra  10

# The functional SDC's uncertainty within a clock, in ps
set clock_setup_uncertainty 25
set clock_hold_uncertainty  8

# ----------------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------------

# FIX_CORNERS names the corners a session loads (slow, fast or both), and
# FIX_REPAIR what the fix stage repairs (setup, hold or both). With one
# corner only that corner's libraries are read.
if {[info exists ::env(FIX_CORNERS)] && $::env(FIX_CORNERS) ne ""} {
    set fix_corners $::env(FIX_CORNERS)
    set scenes {}
    foreach mode {func shift} {
        foreach corner $fix_corners {
            lappend scenes ${mode}_$corner
        }
    }

    proc read_libraries {} {
        foreach corner $::fix_corners {
            foreach lib [set ::${corner}_libs] {
                read_liberty $lib
            }
        }
    }

    proc define_scenes {} {
        foreach mode {func shift} {
            set_mode $mode
            foreach corner $::fix_corners {
                define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
            }
        }
        set_mode func
    }
}
if {[info exists ::env(FIX_REPAIR)] && $::env(FIX_REPAIR) ne ""} {
    set repair_steps $::env(FIX_REPAIR)
}

# ----------------------------------------------------------------------------
# Hold margin at the SRAMs
# ----------------------------------------------------------------------------

# In the hold session alone, the clock's hold uncertainty at each SRAM's
# clock pin is raised by sram_hold_extra, so that the repair leaves that much
# more slack at the SRAM's inputs. A pin's uncertainty replaces its clock's
# for setup too, so the setup value is set with it. No other stage carries
# it, and the hand-off constraints never do.
if {[info commands read_constraints] ne "" && [info commands base_read_constraints] eq ""} {
    rename read_constraints base_read_constraints
}
proc read_constraints {} {
    base_read_constraints
    if {![info exists ::repair_steps] || "hold" ni $::repair_steps || "setup" in $::repair_steps} {
        return
    }
    set_mode func
    set pins [sram_pins clk]
    if {![llength $pins]} {
        error "variant g: no SRAM clock pins found"
    }
    set before [sram_hold_slack]
    set hold [expr {$::clock_hold_uncertainty + $::sram_hold_extra}]
    set_clock_uncertainty -setup $::clock_setup_uncertainty $pins
    set_clock_uncertainty -hold $hold $pins
    puts [format "variant g: hold uncertainty %.1f ps at %d SRAM clock pins; worst SRAM hold %.1f ps before, %.1f ps after" \
        $hold [llength $pins] $before [sram_hold_slack]]
}

# Pins of every SRAM macro by name
proc sram_pins {pattern} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach term [$inst getITerms] {
            set name [[$term getMTerm] getName]
            if {[string match $pattern $name]} {
                set pin [sta::find_pin "[$inst getName]/$name"]
                if {$pin ne "" && $pin ne "NULL"} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

# Worst hold slack at the SRAMs' inputs over the loaded scenes, in ps
proc sram_hold_slack {} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -to [sram_pins *_in*] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# Buffer removal in the repairs can take away the buffer behind an input
# port, and sign-off wants one at every port. A port whose net reaches
# anything but buffers and delay cells gets a buffer of its own again after
# each repair.
proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $name in {clk_pix clk_reg}} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        set buffered 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set buffered 0
            }
            lappend pins [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
        }
        if {$buffered || ![llength $pins]} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name input_restored -net_name input_restored
        puts "variant g: input buffer restored at $name"
        incr added
    }
    return $added
}

proc after_repairs {} {
    restore_port_buffers
}

rename repair_hold d_repair_hold
proc repair_hold {stage} {
    if {$stage in {cts route}} {
        restore_port_buffers
    }
    d_repair_hold $stage
}

# ----------------------------------------------------------------------------
# SRAM clock step
# ----------------------------------------------------------------------------

# Each SRAM is clocked ahead of the earliest register that writes it, not of
# the clock's mean (physical design plan, section 15.3), by 45 ps at SS,
# about the 50 ps input hold of the macro less a register's clock-to-output
# at FF. The first layout measured the gate and its wire at 50 ps and
# 0.36 ps/um from the step's estimates to the finished arrivals at SS.
proc g_sram_clocks {} {
    source $::flow_dir/sram_clocks.tcl
    set ::sram_lead_reference earliest
    set ::sram_clock_lead     45.0
    set ::sram_gate_delay     50.0
    set ::sram_wire_delay     0.36
    sram_clocks
}


proc stage_step {name} {
    switch $name {
        scan { d_spares }
        tree {
            g_sram_clocks
            d_restitch
            f_port_leaves
        }
    }
}
