# Worst setup and hold slack of one corner from a plain SDC and the level's SPEF

source scripts/handoff_libs.tcl
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts "worst hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
