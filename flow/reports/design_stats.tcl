# ============================================================================
# design_stats.tcl : SLVT share, utilization and scan chains
# ============================================================================

proc fail_run {message} {
    puts "STATS ERROR: $message"
    exit 1
}

proc report {name passed figure} {
    upvar #0 misses misses
    puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
    if {!$passed} {
        incr misses
    }
}

# The first few entries of a list of findings, for the summary line
proc first_few {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 2] {; }][expr {[llength $items] > 3 ? {; ...} : {}}]"
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ============================================================================
# Inputs
# ============================================================================

# Outline, the name pattern of the shift domain gates, and the first scan
# input that belongs to a partition, of each level
set levels {
    corwen_bank {outline {129.6 86.4}    gates {}                                  partitions_from {}}
    corwen_ca   {outline {272.16 254.88} gates {^u_cg_(top|bank[0-3])[./]u_icg$} partitions_from 16}
}

if {![info exists ::env(LEVEL)] || ![dict exists $levels $::env(LEVEL)]} {
    fail_run "LEVEL must be one of [dict keys $levels]"
}
set level           $::env(LEVEL)
set outline         [dict get $levels $level outline]
set gate_pattern    [dict get $levels $level gates]
set partitions_from [dict get $levels $level partitions_from]

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    fail_run "CHECK_ODB must name a readable database[expr {[info exists ::env(CHECK_ODB)] ? ", not '$::env(CHECK_ODB)'" : ""}]"
}
set config_file [file normalize [file join [file dirname [info script]] .. $level config.mk]]
if {![file readable $config_file]} {
    fail_run "no configuration $config_file"
}

if {[catch {read_db $::env(CHECK_ODB)} message]} {
    fail_run "can't read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail_run "$::env(CHECK_ODB) holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $level"
}

puts "Level    $level"
puts "Database $::env(CHECK_ODB)"
puts "Config   $config_file"

set misses 0

# ============================================================================
# Cells
# ============================================================================

# Fill, decap and tap cells are physical only and count toward neither the
# SLVT share nor the utilization. ASAP7 gives filler and decap the LEF class
# CORE SPACER and the tap CORE WELLTAP.
set macros    {}
set cells     {}
set physical  0
set by_vt     {R 0 L 0 SL 0 SRAM 0}
set unparsed  {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
        dict incr by_vt $flavour
    } else {
        lappend unparsed [$master getName]
    }
}
set unparsed [lsort -unique $unparsed]
if {![llength $cells]} {
    fail_run "no standard cells in $::env(CHECK_ODB)"
}
if {[llength $unparsed]} {
    fail_run "cells of no known threshold voltage: [lrange $unparsed 0 4]"
}

# ============================================================================
# SLVT share
# ============================================================================

set slvt_limit 32.0
set share [expr {100.0 * [dict get $by_vt SL] / [llength $cells]}]
report slvt-share [expr {$share <= $slvt_limit}] \
    [format "%.2f%% (%d of %d cells, limit %.0f%%; R %d, L %d, SRAM %d; %d fill, decap and tap cells left out)" \
        $share [dict get $by_vt SL] [llength $cells] $slvt_limit \
        [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SRAM] $physical]

# ============================================================================
# Outline and utilization
# ============================================================================

set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
report outline [expr {abs($width - [lindex $outline 0]) < 0.001 && abs($height - [lindex $outline 1]) < 0.001}] \
    [format "%.2f x %.2f um (planned %.2f x %.2f um)" $width $height {*}$outline]

# Halo from the level's settings, the same value that cut the rows
set halo {}
set channel [open $config_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?MACRO_ROWS_HALO_([XY])\s*[:?]?=\s*([0-9.]+)\s*$} $line -> axis value]} {
        dict set halo $axis $value
    }
}
close $channel
if {![dict exists $halo X] || ![dict exists $halo Y]} {
    fail_run "MACRO_ROWS_HALO_X/Y missing from $config_file"
}

# Area in um2 covered by boxes {x0 y0 x1 y1} in the core, counted on a grid
# of their edges because back-to-back SRAMs share a halo
proc covered_area {boxes} {
    upvar #0 core core
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, [$core xMin])}]
        set y0 [expr {max($y0, [$core yMin])}]
        set x1 [expr {min($x1, [$core xMax])}]
        set y1 [expr {min($y1, [$core yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
        }
    }
    set xs [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 1] [lindex $box 3]}]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set k 0} {$k < [llength $ys] - 1} {incr k} {
            set ya [lindex $ys $k]
            set yb [lindex $ys [expr {$k + 1}]]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
                    set area [expr {$area + [microns [expr {$xb - $xa}]] * [microns [expr {$yb - $ya}]]}]
                    break
                }
            }
        }
    }
    return $area
}

set halo_x [ord::microns_to_dbu [dict get $halo X]]
set halo_y [ord::microns_to_dbu [dict get $halo Y]]
set bodies {}
set kept   {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend bodies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend kept [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set macro_area [covered_area $bodies]
set blocked    [covered_area $kept]
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
set halo_area  [expr {$blocked - $macro_area}]
set free_area  [expr {$core_area - $blocked}]
if {$free_area <= 0} {
    fail_run "no core area left outside the macros"
}
set used [expr {100.0 * $cell_area / $free_area}]
set bare [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
report utilization [expr {$used > 0 && $used < 100}] \
    [format "%.1f%% (%.0f um2 of cells in %.0f um2 = core %.0f - macros %.0f - halos %.0f; %.1f%% with the halos counted free; %d macros, halo %s x %s um; fill, decap and taps left out)" \
        $used $cell_area $free_area $core_area $macro_area $halo_area $bare [llength $macros] \
        [dict get $halo X] [dict get $halo Y]]

# ============================================================================
# Clock domains
# ============================================================================

# A register's domain is the set of shift domain gates that its clock pin
# reaches backwards through the tree. Functional gates are crossed through
# their CLK pin, and any other cell (the ring clock mux) through all of its
# inputs. A register stops the search. Without domain gates (the partition)
# the domain is the clock ports reached.
proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]
}

proc clock_roots {net} {
    upvar #0 roots_of roots_of gate_pattern gate_pattern
    set key [$net getName]
    if {[info exists roots_of($key)]} {
        return $roots_of($key)
    }
    set roots_of($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && $gate_pattern eq ""} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$gate_pattern ne "" && [regexp $gate_pattern [$inst getName] -> domain]} {
            lappend found $domain
        } elseif {[is_register $master]} {
            continue
        } elseif {[string match ICG* $master]} {
            set input [[$inst findITerm CLK] getNet]
            if {$input ne "NULL"} {
                lappend found {*}[clock_roots $input]
            }
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[clock_roots [$input getNet]]
                }
            }
        }
    }
    set roots_of($key) [lsort -unique $found]
    return $roots_of($key)
}

set flops     {}
set domain_of {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![is_register $master]} {
        continue
    }
    dict set flops [$inst getName] $inst
    set clock [$inst findITerm CLK]
    set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
    dict set domain_of [$inst getName] [expr {$net eq "NULL" ? {} : [clock_roots $net]}]
}
if {![dict size $flops]} {
    fail_run "no registers in $::env(CHECK_ODB)"
}

# ============================================================================
# Scan chains
# ============================================================================

# What a net reaches through buffers and inverters: the SI pin of a scan
# flop, a scan output port, or the scan input pin of a partition
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                    lappend found [list partition [$inst getName] $index]
                }
            } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
                lappend found [list flop [$inst getName]]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set chains  {}
set faults  {}
set visited {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set net      [[$block findBTerm "scan_in\[$k\]"] getNet]
    set last     "scan_in\[$k\]"
    set members  {}
    set crossing {}
    while {1} {
        if {$net eq "NULL"} {
            lappend faults "chain $k is open after $last"
            break
        }
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            if {[llength $next]} {
                lappend faults "chain $k forks after $last to [llength $next] loads"
            } else {
                lappend faults "chain $k ends after $last"
            }
            break
        }
        lassign [lindex $next 0] kind name index
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$k\]"} {
                lappend faults "chain $k ends on $name"
            }
            break
        }
        if {$kind eq "partition"} {
            lappend crossing [list $name $index]
            set last "$name/scan_in\[$index\]"
            set net [[[$block findInst $name] findITerm "scan_out\[$index\]"] getNet]
            continue
        }
        if {[dict exists $visited $name]} {
            lappend faults "chain $k meets $name a second time"
            break
        }
        dict set visited $name $k
        lappend members $name
        set last $name
        set net [[[dict get $flops $name] findITerm QN] getNet]
    }
    dict set chains $k [list $members $crossing]
}
if {![dict size $chains]} {
    fail_run "no scan_in ports on $level"
}

# ----------------------------------------------------------------------------
# Own chains
# ----------------------------------------------------------------------------

set max_chains 16
set max_spread 0.10
set lengths {}
set own     {}
dict for {k chain} $chains {
    if {$partitions_from eq "" || $k < $partitions_from} {
        lappend own $k
        lappend lengths [llength [lindex $chain 0]]
    }
}
report scan-chains [expr {[llength $own] && [llength $own] <= $max_chains && ![llength $faults]}] \
    "[llength $own] own chains of [dict size $chains] scan inputs (limit $max_chains), [llength $faults] trace faults[first_few $faults]"

set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest  [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread   [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
report scan-lengths [expr {$shortest > 0 && $spread <= $max_spread}] \
    [format "%d to %d flops, %.1f%% apart (limit %.0f%%), %d flops in all" \
        $shortest $longest [expr {100 * $spread}] [expr {100 * $max_spread}] [tcl::mathop::+ 0 {*}$lengths]]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# At the top the clock generator's registers run on the free clock in every
# mode, so a register outside every domain must stay out of the chains.
set outside  {}
set free_run {}
dict for {name domain} $domain_of {
    set chained [dict exists $visited $name]
    if {![llength $domain]} {
        lappend free_run $name
        if {$chained} {
            lappend outside "$name (free clock, in chain [dict get $visited $name])"
        }
    } elseif {!$chained} {
        lappend outside $name
    }
}
report scan-coverage [expr {![llength $outside]}] \
    "[dict size $visited] of [dict size $flops] registers in chains, [llength $free_run] on the free clock, [llength $outside] left out or misplaced[first_few $outside]"

# ----------------------------------------------------------------------------
# Domains and partition chains
# ----------------------------------------------------------------------------

if {$gate_pattern ne ""} {
    set mixed {}
    foreach k $own {
        set domains {}
        foreach name [lindex [dict get $chains $k] 0] {
            set domain [dict get $domain_of $name]
            lappend domains {*}[expr {[llength $domain] ? $domain : "free"}]
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] != 1} {
            lappend mixed "chain $k: [expr {[llength $domains] ? $domains : {no domain}}]"
        }
    }
    set census {}
    dict for {name domain} $domain_of {
        dict incr census [expr {[llength $domain] ? [join $domain +] : "free"}]
    }
    report scan-domains [expr {[llength $own] && ![llength $mixed]}] \
        "[expr {[llength $own] - [llength $mixed]}] of [llength $own] own chains in one domain (registers by domain: $census)[first_few $mixed]"

    # Chain j of bank b is scan_in[16 + 16b + j], with no register of the top
    # on its way to the partition pins and back.
    set partitions {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "corwen_bank"} {
            lappend partitions [$macro getName]
        }
    }
    set links 0
    set wrong {}
    dict for {k chain} $chains {
        lassign $chain members crossing
        if {$k < $partitions_from} {
            if {[llength $crossing]} {
                lappend wrong "scan_in\[$k\] passes [lindex $crossing 0 0]"
            }
            continue
        }
        set offset   [expr {$k - $partitions_from}]
        set expected [list [list "u_bank[expr {$offset / 16}]" [expr {$offset % 16}]]]
        if {$crossing ne $expected || [llength $members]} {
            lappend wrong "scan_in\[$k\] through {$crossing}, [llength $members] top registers"
        } else {
            incr links
        }
    }
    set expected_links [expr {16 * [llength $partitions]}]
    report partition-scan [expr {$links == $expected_links && ![llength $wrong] && $expected_links}] \
        "$links of $expected_links partition chains straight to their pins ([llength $partitions] partitions)[first_few $wrong]"
}

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
    puts "DESIGN STATS FAILED: $misses figures missed on $level"
    exit 1
}
puts "DESIGN STATS PASSED on $level"
