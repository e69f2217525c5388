# Flow gate after global placement

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(GATE_DEF)
set sdc_file $::env(GATE_SDC)
set extra_lefs [expr {[info exists ::env(GATE_LEFS)] ? $::env(GATE_LEFS) : ""}]
set extra_libs [expr {[info exists ::env(GATE_LIBS)] ? $::env(GATE_LIBS) : ""}]
set failures 0

proc verdict {passed message} {
    global failures
    if {$passed} {
        puts "  ok    $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

# Read the slow corner and the layout
set lib_dir $platform/lib/NLDM
foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach lib [concat [glob $lib_dir/fakeram*.lib] $extra_libs] {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $platform/lef/fakeram*.lef] $extra_lefs] {
    read_lef $lef
}
read_def $def_file
puts "flow-gate: [file tail $def_file] with [file tail $sdc_file]"

# Read the constraints, counting objects that match nothing
# Every get_* in the SDC must find its object, so a lookup with no result is
# counted here and fails the gate.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command gate_$command
    proc $command {args} [format {
        set found [gate_%s {*}$args]
        if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
            lappend ::unmatched "%s $args"
        }
        return $found
    } $command $command]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename gate_$command $command
}
verdict [expr {[llength $unmatched] == 0}] "constraints match objects ([llength $unmatched] lookups found nothing)"
foreach lookup [lrange $unmatched 0 9] {
    puts "        $lookup"
}

# Count unconstrained endpoints
set unclocked 0
set unconstrained {}
foreach pin [all_registers -data_pins] {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] == 0} {
        lappend unconstrained [get_full_name $pin]
    }
}
foreach port [all_outputs] {
    set paths [find_timing_paths -to $port -path_delay max]
    if {[llength $paths] == 0} {
        lappend unconstrained [get_full_name $port]
    }
}
verdict [expr {[llength $unconstrained] == 0}] "every register input and output port is timed ([llength $unconstrained] unconstrained)"
foreach name [lrange $unconstrained 0 9] {
    puts "        $name"
}

# Check every supply pin
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr floating
                if {$floating <= 10} {
                    puts "        [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}
verdict [expr {$floating == 0}] "every supply pin is on a supply net ($floating not)"

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlap 0
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            set overlap 1
        }
    }
    if {!$inside || !$fixed || $overlap} {
        incr illegal
        puts "        [$macro getName]: inside $inside, fixed $fixed, overlap $overlap"
    }
}
verdict [expr {[llength $macros] > 0 && $illegal == 0}] "[llength $macros] macros placed, fixed, inside the core and apart ($illegal not)"

if {$failures == 0} {
    puts "flow-gate: PASS"
    exit 0
}
puts "flow-gate: FAIL ($failures checks)"
exit 1
