# Setup and hold at each corner, from whatever parasitics the session holds
proc report_corner_timing {stage} {
    foreach corner {ss ff} {
        puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
}
