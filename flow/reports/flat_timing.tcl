# ============================================================================
# flat_timing.tcl : flat setup and hold across both levels
# ============================================================================

proc fail_run {message} {
    puts "FLAT TIMING ERROR: $message"
    exit 1
}

proc require {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        fail_run "$variable is not set"
    }
    return [string trim $::env($variable)]
}

proc require_file {path} {
    if {![file readable $path]} {
        fail_run "missing file $path"
    }
    return $path
}

# ============================================================================
# Inputs
# ============================================================================

set mode      [require SIGNOFF_MODE]
set corner    [require FLAT_CORNER]
set top       [require FLAT_TOP]
set netlists  [require FLAT_NETLISTS]
set sdc       [require_file [require FLAT_SDC]]
set report    [require FLAT_REPORT]
set lib_dir   [file join [require FLOW_HOME] platforms asap7 lib NLDM]
if {$mode ni {func shift capture}} {
    fail_run "unknown mode '$mode'"
}
# One corner is loaded in each session, as sign-off times them: with both
# in one session, a generated clock's latency mixed them, and shift mode
# read setup -199.5 ps on u_bank0's scan inputs (R41) from a slow launch
# against shift_clk_bank0's latency at the fast corner (1.20 ns at the gate
# where the slow corner gives 1.39 ns). Setup is checked at the slow
# corner and hold at the fast one.
if {$corner ni {slow fast}} {
    fail_run "unknown corner '$corner'"
}
foreach netlist $netlists {
    require_file $netlist
}

# Parasitics of each corner as [INSTANCE=]FILE, the top's own without an
# instance. The word none times without wires, for a dry run before any
# extraction, and is printed in the report.
set parasitics {}
foreach variable [list FLAT_SPEF_[string toupper $corner]] {
    set entries [require $variable]
    if {$entries eq "none"} {
        dict set parasitics $corner {}
        continue
    }
    foreach entry $entries {
        if {![regexp {^(?:([^=]+)=)?(.+)$} $entry -> instance file]} {
            fail_run "can't read the parasitics entry '$entry'"
        }
        dict lappend parasitics $corner [list $instance [require_file $file]]
    }
}

# ============================================================================
# Libraries
# ============================================================================

# Every threshold voltage is loaded, so a swapped cell is always found. The
# SRAMs have only a typical view, which both corners share.
suppress_msg 1212
set libraries {}
foreach process [dict get {slow SS fast FF} $corner] {
    foreach vt {R L SL} {
        foreach file [list \
            asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib] {
            dict lappend libraries $corner [require_file [file join $lib_dir $file]]
        }
    }
}
foreach macro {fakeram7_256x34 fakeregfile_64x64 fakeram7_64x256} {
    set file [require_file [file join $lib_dir $macro.lib]]
    dict lappend libraries $corner $file
}
set loaded {}
foreach file [concat {*}[dict values $libraries]] {
    if {$file ni $loaded} {
        read_liberty $file
        lappend loaded $file
    }
}

# ============================================================================
# Netlists
# ============================================================================

foreach netlist $netlists {
    read_verilog $netlist
}
if {![link_design $top]} {
    fail_run "can't link $top"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Each corner's files go into one named parasitics set, which its scene
# then uses. Read with -corner, every file replaces the corner's earlier
# ones, and only the last partition copy would be annotated.
dict for {corner entries} $parasitics {
    foreach entry $entries {
        lassign $entry instance file
        set path [expr {$instance eq "" ? {} : [list -path $instance]}]
        if {[catch {read_spef -name $corner {*}$path $file} result]} {
            fail_run "can't read $file: $result"
        }
        if {!$result} {
            fail_run "can't read $file"
        }
    }
}

set spef [expr {[llength [dict get $parasitics $corner]] ? [list -spef $corner] : {}}]
define_scene $corner -liberty [dict get $libraries $corner] {*}$spef

# The SDC picks its port reference registers from propagated latencies, so
# it is read on the built tree with parasitics.
set ::SIGNOFF_MODE    $mode
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    fail_run "$sdc: $message"
}
set_propagated_clock [all_clocks]

# The top's SDC derates only its own SRAMs by 10%. Flat, the partition's
# SRAMs are in the same netlist, and they also have only a typical view.
foreach macro {fakeram7_256x34 fakeregfile_64x64 fakeram7_64x256} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late  1.10 -cell_delay -cell_check $cells
    }
}

# ============================================================================
# Setup at the slow corner, hold at the fast corner
# ============================================================================

# Failing endpoints are counted once, whichever clock captures them.
proc check {corner side} {
    set worst [worst_slack -corner $corner -$side]
    if {![string is double -strict $worst] || abs($worst) >= 1e20} {
        fail_run "no $side path is timed at the $corner corner"
    }
    set failing {}
    set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        if {[$path slack] < 0} {
            dict set failing [get_full_name [$path pin]] 1
        }
    }
    set endpoint ""
    set worst_path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    if {$worst_path ne ""} {
        set endpoint [get_full_name [$worst_path pin]]
    }
    return [list $worst [total_negative_slack -corner $corner -$side] [dict size $failing] $endpoint]
}

set lines {}
set failed 0
foreach {name side} [dict get {slow {setup max} fast {hold min}} $corner] {
    lassign [check $corner $side] worst total count endpoint
    lappend lines [format "%-7s %-6s %-5s %-4s %9.1f ps %11.1f ps %7d  %s" \
        $mode $name $corner [expr {$count ? "FAIL" : "PASS"}] $worst $total $count $endpoint]
    if {$count} {
        incr failed
    }
}

# ============================================================================
# Report
# ============================================================================

# A register that no clock reaches is not timed at all, so it fails the run
# like a failing endpoint.
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![sta::is_clock $pin]} {
        incr unclocked
    }
}
if {$unclocked} {
    incr failed
}

# A driver that connects to no other pin has no wire to extract, like the
# output of a dummy clock load or an unused input port. The rest count
# against the limit, and a name that can't be found counts with them.
proc has_wire {name} {
    set pin [get_pins -quiet [list $name]]
    if {![llength $pin]} {
        set port [get_ports -quiet [list $name]]
        if {[llength $port] != 1} {
            return 1
        }
        set pin [sta::get_port_pin $port]
    }
    if {[llength $pin] != 1} {
        return 1
    }
    set iterator [$pin connected_pin_iterator]
    set connected 0
    while {[$iterator has_next] && $connected < 2} {
        $iterator next
        incr connected
    }
    $iterator finish
    return [expr {$connected > 1}]
}

# Drivers whose nets the parasitics leave out in whole or in part, which
# the reader judges. A net that crosses into a partition is split between
# two SPEF files. More than 1,000 unannotated drivers with a wire at
# either corner fail the run, because those wires are timed as ideal.
#
# The report is run in each corner's own scene. It falls back to the
# parasitics of the current scene for a driver that the named set lacks,
# so with -name alone it counts a partition copy missing at one corner as
# annotated from the other. The scene is set through sta::set_cmd_scene,
# because set_scene calls a command that this build lacks.
set annotation {}
set unannotated_limit 1000
dict for {scene entries} $parasitics {
    if {![llength $entries]} {
        continue
    }
    sta::set_cmd_scene $scene
    sta::with_output_to_variable listing [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers\.} \
            $listing -> unannotated names partial]} {
        fail_run "can't read the parasitic annotation summary at the $corner corner"
    }
    set names [lmap line [split [string trim $names] \n] {string trim $line}]
    if {[llength $names] != $unannotated} {
        fail_run "the $corner corner lists [llength $names] of $unannotated unannotated drivers"
    }

    set wired 0
    foreach name $names {
        incr wired [has_wire $name]
    }
    lappend annotation [format "%-4s %6d unannotated (%d with a wire), %d partially unannotated drivers" \
        $corner $unannotated $wired $partial]
    if {$wired > $unannotated_limit} {
        puts "FLAT TIMING ERROR: $wired drivers with a wire have no parasitics at the $corner corner (limit $unannotated_limit), so their wires are timed as ideal"
        incr failed
    }
}

set channel [open $report w]
puts $channel "# Generated by flow/reports/flat_timing.tcl"
puts $channel "top        $top"
puts $channel "mode       $mode"
puts $channel "sdc        $sdc"
foreach netlist $netlists {
    puts $channel "netlist    $netlist"
}
dict for {corner entries} $parasitics {
    if {![llength $entries]} {
        puts $channel "spef       $corner: none, wires not timed"
    }
    foreach entry $entries {
        lassign $entry instance file
        puts $channel "spef       $corner: [expr {$instance eq {} ? $top : $instance}] $file"
    }
}
foreach line $annotation {
    puts $channel "annotation $line"
}
puts $channel "unclocked  $unclocked register clock pins"
puts $channel [format "%-7s %-6s %-5s %-4s %12s %14s %7s  %s" \
    mode check corner pass "worst slack" "total negative" failing "worst endpoint"]
foreach line $lines {
    puts $channel $line
}
close $channel

foreach line $lines {
    puts $line
}
foreach line $annotation {
    puts "annotation $line"
}
puts "unclocked $unclocked register clock pins"
if {$failed} {
    puts "FLAT TIMING FAILED in mode $mode"
    exit 1
}
puts "FLAT TIMING PASSED in mode $mode"
