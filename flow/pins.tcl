# ============================================================================
# pins.tcl : port pins from the pin-order file
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pin-order file
# ----------------------------------------------------------------------------

set pin_order {}
set listed [dict create]
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign $line edge port
    if {$edge ni {north east south west}} {
        error "pin order: bad edge '$edge' for $port"
    }
    if {[dict exists $listed $port]} {
        error "pin order: $port is listed twice"
    }
    dict set listed $port $edge
    lappend pin_order [list $edge $port]
}
close $file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $listed [$bterm getName]]} {
        error "pin order: port [$bterm getName] is not listed"
    }
}
if {[dict size $listed] != [llength [get_ports *]]} {
    error "pin order: [dict size $listed] pins listed for [llength [get_ports *]] ports"
}

# ----------------------------------------------------------------------------
# Groups along each edge
# ----------------------------------------------------------------------------

proc pin_group {port} {
    foreach {group patterns} $::pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    error "pin order: $port belongs to no pin group"
}

set runs [dict create]
foreach entry $pin_order {
    lassign $entry edge port
    dict lappend runs "$edge,[pin_group $port]" $port
}

# Track of a layer nearest to a coordinate, in um
proc on_track {layer_name position} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set dbu [$block getDbUnitsPerMicron]
    set index [expr {round(($position * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Positions run counter-clockwise, so the north and west spans are filled
# from their high end. Each pin is moved onto the die edge, which the tool
# reports for every pin, so that message is held back.
suppress_message PPL 70
dict for {key ports} $runs {
    lassign [split $key ,] edge group
    if {![info exists pin_span($key)]} {
        error "pin order: no span for group $group on the $edge edge"
    }
    lassign $pin_span($key) low high
    set count [llength $ports]
    set step  [expr {($high - $low) / double($count)}]
    set layers $pin_layers($edge)

    set index 0
    foreach port $ports {
        if {$edge in {south east}} {
            set along [expr {$low + ($index + 0.5) * $step}]
        } else {
            set along [expr {$high - ($index + 0.5) * $step}]
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [on_track $layer $along]
        switch $edge {
            south { set location [list $along 0.0] }
            north { set location [list $along $die_height] }
            west  { set location [list 0.0 $along] }
            east  { set location [list $die_width $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
unsuppress_message PPL 70
