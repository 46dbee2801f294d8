# Setup slack of every transmit output against its forwarded clock, through the
# partition's timing view (VIEW=hierarchical) or with both levels flat (VIEW=flat)

source [file join [file dirname [info script]] common.tcl]

set view [env_or VIEW flat]
set title "transmit outputs, $view at $corner"
if {$view eq "flat"} {
  read_flat $title $design $::env(PARTITION)
} elseif {$view eq "hierarchical"} {
  read_level $title $design
} else {
  give_up $title "VIEW is $view, not flat or hierarchical"
}
apply_case

set ports [get_ports -quiet phy_tx_*]
if {[llength $ports] == 0} {
  give_up $title "no phy_tx ports"
}
set paths [find_timing_paths -path_delay max -to $ports -group_path_count [llength $ports] \
  -endpoint_path_count 1]
if {[llength $paths] != [llength $ports]} {
  give_up $title "[llength $paths] timed paths for [llength $ports] ports"
}

set output [file join $check_dir tx_outputs_${view}_$corner.tsv]
set channel [open $output w]
puts $channel "port\tslack_ps"
foreach path $paths {
  puts $channel [format "%s\t%.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
note worst_slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]] ps \
  "over [llength $paths] ports, in $output"
finish $title
