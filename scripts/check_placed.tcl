# Placed design rules
#
# Run by the router on a placed stage: CHECK_STAGE names the database under BUILD_DIR,
# SDC_FILE the constraints and CHECK_MODE the mode. Fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or a supply pin left unconnected.

source [file join [file dirname [info script]] .. flow common stage.tcl]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check placed: FAIL $message"
}

# Read the placed database
read_db $build/$::env(CHECK_STAGE).odb
read_slow_corner
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$tech getDbUnitsPerMicron]

# Read the constraints and keep the timer's warnings
set mode $::env(CHECK_MODE)
set ::SIGNOFF_MODE $mode
set ::scan_controls_free 0
set messages [sta::redirect_string_begin; read_sdc $::env(SDC_FILE); sta::redirect_string_end]
foreach line [split $messages "\n"] {
    if {[regexp {not found|matches nothing|no clock '} $line]} {
        fail "mode $mode: $line"
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Look for unconstrained endpoints
set report [sta::redirect_string_begin; check_setup -unconstrained_endpoints; sta::redirect_string_end]
if {[regexp {(\d+) unconstrained endpoints} $report -> count]} {
    fail "mode $mode: $count unconstrained endpoints"
} else {
    puts "check placed: mode $mode, constraints matched and every endpoint constrained"
}

# Check the macros
set core [$block getCoreArea]
set grid [expr {round([$tech getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
        fail "macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
}
puts "check placed: [llength $boxes] macros checked"

# Check every supply pin
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        } elseif {[$net getSigType] ne $type} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
        }
    }
}
puts "check placed: $supply_pins supply pins checked"

# Report the verdict
if {[llength $failures] > 0} {
    puts "check placed: FAIL, [llength $failures] problems"
    exit 1
}
puts "check placed: PASS"
