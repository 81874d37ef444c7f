# ============================================================================
# port_buffers.tcl : buffer behind every input port, restored after repairs
# ============================================================================

# Buffer removal in the repairs can take away the buffer behind an input
# port, and sign-off wants one at every port. A port whose net reaches
# anything but buffers and delay cells gets a buffer of its own again.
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
        puts "input buffer restored at $name"
        incr added
    }
    return $added
}
