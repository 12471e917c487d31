# SCHEDULER SLACK AT SYNTHESIS
# Worst setup slack into the registers of the pick loop, with no wires, for comparing the revisions
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set report [open $::env(REPORTS_DIR)/scheduler_slack.txt w]
foreach group {u_scheduler.interior_turn* u_scheduler.child_turn* u_scheduler.window_present* u_scheduler.window_picked*
               u_scheduler.tx_tree* u_scheduler.tx_destination* u_credits.live* u_credits.available* u_scheduler.*} {
  set path [lindex [find_timing_paths -to [get_cells $group] -path_delay max -sort_by_slack] 0]
  set slack [format %.1f [get_property $path slack]]
  puts "figure slack_ps $group $slack from [get_full_name [get_property $path startpoint]]"
  puts $report "$group $slack"
}
close $report
