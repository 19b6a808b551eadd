# ============================================================================
# corwen_bank_stats_defects.tcl : placed bank with a cut chain or SLVT
# ============================================================================

# Writes CASE_OUT from the placed bank CASE_ODB with the defect CASE_DEFECT,
# on which flow/reports/design_stats.tcl must fail:
#   open_chain  the SI pin of one mid-chain scan flop is left unconnected
#   slvt        two cells in five are swapped to their SLVT twins (40%)
foreach variable {CASE_ODB CASE_OUT CASE_DEFECT} {
    if {![info exists ::env($variable)]} {
        error "$variable is not set"
    }
}
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

if {$::env(CASE_DEFECT) eq "open_chain"} {
    # The first scan flop, by name, that takes its SI from another flop
    set cut ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
                set cut $inst
            }
        }
        if {$cut ne ""} {
            break
        }
    }
    if {$cut eq ""} {
        error "no chained scan flop in $::env(CASE_ODB)"
    }
    [$cut findITerm SI] disconnect
    puts "SI of [$cut getName] disconnected"
} elseif {$::env(CASE_DEFECT) eq "slvt"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set db      [ord::get_db]
    set index   0
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}
            || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
            continue
        }
        if {[incr index] % 5 < 2} {
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
    }
    puts "$swapped cells swapped to SLVT"
} else {
    error "unknown CASE_DEFECT '$::env(CASE_DEFECT)'"
}

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
