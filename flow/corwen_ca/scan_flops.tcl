# ==============================================================================
# scan_flops.tcl : scan flops and test controls of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The clock generator's flops run on the free clk in every mode, so they
# stay out of the chains. Every other flop takes the SDFH of its drive and
# threshold voltage, under its own name, with SE on scan_en.
set db     [ord::get_db]
set block  [ord::get_db_block]
set free   [[$block findBTerm clk] getNet]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
        continue
    }
    if {[[$inst findITerm CLK] getNet] eq $free} {
        lappend kept [$inst getName]
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_flops.tcl: no scan twin for $master"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match DFF* $master] || [string match SDFL* $master]) && [$inst getName] ni $kept} {
        error "scan_flops.tcl: [$inst getName] ($master) has no rising-edge scan twin"
    }
}
if {![llength $kept] || [llength $kept] > 16} {
    error "scan_flops.tcl: [llength $kept] flops on the free clock, expected the clock generator's few"
}
puts "Scan flops: $swapped, non-scan flops on clk: [llength $kept]"

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Left free in the flow, as in the partition, so that their nets are
# buffered and the scan paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
