# ============================================================================
# sram_gate_delays.tcl : delay from each SRAM clock gate to its SRAM
# ============================================================================
# INPUT, SPEF, SDC, CORNER (slow or fast) and REPORT come from the
# environment, one corner a session.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
apply_variant

set corner $::env(CORNER)
switch $corner {
    slow    { set corner_libs $slow_libs }
    fast    { set corner_libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "sram gate delays: unknown corner $corner" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Gate to SRAM
# The clock step estimates an SRAM's arrival as the arrival at the gate's
# clock pin, a gate delay and a delay per um of the Manhattan distance from
# the gate to the SRAM's clock pin. Each row gives the three measured terms.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
puts $report [format "%-40s %10s %10s %10s %10s" "SRAM ($corner)" "gate in" "SRAM clock" "delay" "distance"]
set count 0
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gate ""
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set gate [$term getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "sram gate delays: [$inst getName] has no clock gate of its own"
    }
    set gate_in [get_property [sta::find_pin "[$gate getName]/CLK"] arrival_max_rise]
    set sram_in [get_property [sta::find_pin "[$inst getName]/clk"] arrival_max_rise]
    lassign [$pin getAvgXY] found x y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {double(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]
    lappend rows [list [$inst getName] $gate_in $sram_in [expr {$sram_in - $gate_in}] $distance]
    incr count
}
foreach row [lsort -index 0 $rows] {
    puts $report [format "%-40s %10.1f %10.1f %10.1f %10.1f" {*}$row]
}

# Least-squares line through delay against distance
set n [llength $rows]
set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
foreach row $rows {
    lassign $row - - - delay distance
    set sx [expr {$sx + $distance}]
    set sy [expr {$sy + $delay}]
    set sxx [expr {$sxx + $distance * $distance}]
    set sxy [expr {$sxy + $distance * $delay}]
}
set slope [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
set offset [expr {($sy - $slope * $sx) / $n}]
puts $report [format "fit: delay = %.1f ps + %.3f ps/um x distance" $offset $slope]
close $report
if {$count != 14} {
    error "sram gate delays: $count SRAMs, 14 expected"
}
puts [read [open $::env(REPORT)]]
