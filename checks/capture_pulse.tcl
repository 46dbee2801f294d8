# Hold and setup of a stuck-at capture pulse on both levels, by class of path

source [file join [file dirname [info script]] common.tcl]

set title "capture pulse at [env_or CORNER {no corner}]"
if {[env_or CORNER {}] ni {SS FF}} {
  give_up $title "CORNER is '[env_or CORNER {}]', not SS or FF"
}
if {[env_or PARTITION {}] eq {}} {
  give_up $title "PARTITION names no partition to read under $design"
}

# A scan flop's Liberty has an unconditioned default check on D beside the ones under
# SE at 0, and the default would check D whatever SE holds. With the defaults off, each
# scan flop keeps only the checks that its SE value selects: D and not SI here.
set ::sta_cond_default_arcs_enabled 0
set copies [read_flat $title $design $::env(PARTITION)]

# Capture cycle
# Pattern generation applies one scan_clk pulse with scan_mode at 1 and scan_en at 0.
# The shift constraints hold scan_en at 1, and this replaces it.
set scan_enable [get_ports -quiet scan_en]
if {$scan_enable eq {}} {
  give_up $title "$design has no port scan_en"
}
set_case_analysis 0 $scan_enable

# PHY and link-layer inputs
# A tester normally holds its inputs steady across the capture pulse, so they keep the
# shift constraints' input delays (0 ps early against scan_clk's mean arrival). Their
# paths are classed and counted like the rest, and the worst hold is also given over
# register paths alone, with every input left out.
puts "info  assumption: the PHY and link-layer inputs are held steady across the pulse and keep their shift input delays; hold/registers excludes them"

proc note_count {item count what} {
  incr ::noted
  puts [format "info  %-36s %10d     %s" $item $count $what]
}

# Receive side
# A receive register is one whose clock pin the partition's scan_clk reaches through a
# lane's clock mux. Pair p holds lanes 2p and 2p + 1. The walk crosses the elastic
# buffer's entry clock gates to the entries behind them.
set receive {}
set registers 0
set scan_pin {}
foreach copy $copies {
  set pair [get_full_name $copy]
  if {![regexp {_(\d+)$} $pair -> index]} {
    give_up $title "cannot tell the pair of $pair"
  }
  foreach local {0 1} {
    set lane [expr {2 * $index + $local}]
    set mux [get_pins -quiet $pair/u_rx_clk_mux_$local.u_mux/Y]
    if {$mux eq {}} {
      give_up $title "no receive clock mux for lane $lane in $pair"
    }
    set count 0
    foreach pin [get_fanout -from $mux -flat -trace_arcs all] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input" ||
          ![get_property $pin is_clock]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set receive [get_full_name $cell] $lane
      if {[get_property $pin is_register_clock]} {
        incr count
        set select [get_pins -quiet -of_objects $cell -filter "name == SE"]
        if {$select ne {}} {
          set scan_pin $select
        }
      }
    }
    if {$count == 0} {
      give_up $title "the clock mux of lane $lane reaches no register"
    }
    incr registers $count
  }
}
note_count receive/registers $registers "registers behind the 16 receive clock muxes"

# The case value must reach the scan flops, or their D checks stay off.
if {$scan_pin eq {} || [sta::pin_sim_logic_value $scan_pin] ne "0"} {
  give_up $title "scan_en does not hold the receive scan flops' SE at 0"
}

# Where a path starts or ends: a port, a receive register of lane N, the core side of
# pair p, one of lane N's settings registers in the top, or another top register
proc place_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    if {[regexp {^phy_rx_(data|hdr|valid|start)_(\d+)} $name -> field lane]} {
      return [list phy_rx $lane]
    }
    if {[regexp {^(core_rst_n|rx_rst_n_\d+)$} $name]} {
      return [list reset $name]
    }
    return [list [get_property $pin direction] $name]
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::receive $cell]} {
    return [list receive [dict get $::receive $cell]]
  }
  if {[regexp {^u_pair_(\d+)/} $cell -> pair]} {
    return [list core $pair]
  }
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane_settings\.([a-z_]+)} $cell -> lane field]} {
    if {$field ni {rx_seed rx_scramble rx_enable}} {
      set field settings
    }
    return [list $field $lane]
  }
  return [list top {}]
}

# Classes
# Each class names where its paths start and end, with a lane or pair that both ends
# must share. A path that fits none is reported, and fails the report if it misses.
set classes {
  rx_seed     "rx_seed in the top's lane settings"        "the lane's receive registers"
  rx_scramble "rx_scramble in the top's lane settings"    "the lane's receive registers"
  rx_enable   "rx_enable in the top's lane settings"      "the lane's receive registers"
  settings    "other lane-setting registers of the top"   "the lane's receive registers"
  phy_rx      "phy_rx_data_N, _hdr_N, _valid_N, _start_N" "lane N's capture registers"
  inputs      "other inputs (link layer, scan, controls)" "core side and top"
  resets      "core_rst_n and rx_rst_n_N"                 "any register"
  core        "core side and top registers"               "core side and top registers"
  outputs     "any register"                              "outputs"
  core_to_rx  "core side of the pair"                     "the pair's receive registers"
  rx_within   "a lane's receive registers"                "the same lane's receive registers"
  rx_to_core  "a lane's receive registers"                "the core side of its pair"
}

proc class_of {start end} {
  lassign [place_of $start] from from_index
  lassign [place_of $end] to to_index
  if {$to eq "output"} {
    return [expr {$from in {input phy_rx} ? {} : "outputs"}]
  }
  if {$to eq "receive"} {
    switch -- $from {
      reset {
        return resets
      }
      rx_seed - rx_scramble - rx_enable - settings - phy_rx - receive {
        if {$from_index != $to_index} {
          return {}
        }
        return [expr {$from eq "receive" ? "rx_within" : $from}]
      }
      core {
        return [expr {$from_index == $to_index / 2 ? "core_to_rx" : {}}]
      }
    }
    return {}
  }
  switch -- $from {
    input {
      return inputs
    }
    reset {
      return resets
    }
    receive {
      return [expr {$to eq "core" && $to_index == $from_index / 2 ? "rx_to_core" : {}}]
    }
    phy_rx {
      return {}
    }
  }
  return core
}

# Paths
# The worst path into every endpoint is taken and classed by its two ends, so an
# endpoint that paths of several classes reach counts in the class of its worst.
set tsv [open $reports/capture_pulse_$corner.tsv w]
puts $tsv [join {check class from to endpoints failing worst_ps worst_from worst_to failing_registers} "\t"]
set endpoint_file [open $reports/capture_pulse_${corner}_endpoints.tsv w]
puts $endpoint_file [join {check class slack_ps from to} "\t"]

# A failing register's name with its pair and bit taken out, local lane as L
proc register_group {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {^u_pair_\d+/} $name {} name
  regsub -all {_[01]([.\[$])} $name {_L\1} name
  regsub -all {\[\d+\]} $name {} name
  regsub {\$.*$} $name {} name
  return $name
}

foreach side {min max} check {hold setup} {
  set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    give_up $title "no $check path"
  }
  set figures {}
  set worst_all {}
  set register_worst {}
  set unclassed {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [class_of $start $end]
    if {$class eq {}} {
      if {$slack < 0} {
        lappend unclassed "[get_full_name $start] to [get_full_name $end]"
      }
      set class unclassed
    }
    if {$worst_all eq {} || $slack < [lindex $worst_all 0]} {
      set worst_all [list $slack "[get_full_name $start] to [get_full_name $end]"]
    }
    if {![get_property $start is_port] && ($register_worst eq {} || $slack < $register_worst)} {
      set register_worst $slack
    }
    if {![dict exists $figures $class]} {
      dict set figures $class [list 0 0 $slack $start $end {}]
    }
    lassign [dict get $figures $class] endpoints failing worst worst_start worst_end groups
    incr endpoints
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $end
    }
    if {$slack < 0} {
      incr failing
      dict incr groups [register_group $end]
      puts $endpoint_file [join [list $check $class [format %.1f $slack] [get_full_name $start] \
        [get_full_name $end]] "\t"]
    }
    dict set figures $class [list $endpoints $failing $worst $worst_start $worst_end $groups]
  }

  set total_failing 0
  foreach {class from to} [concat $classes {unclassed "no class" "no class"}] {
    if {![dict exists $figures $class]} {
      if {$check eq "hold"} {
        puts [format "info  %-36s %10s     no path, from %s to %s" $check/$class none $from $to]
      }
      puts $tsv [join [list $check $class $from $to 0 0 {} {} {} {}] "\t"]
      continue
    }
    lassign [dict get $figures $class] endpoints failing worst worst_start worst_end groups
    incr total_failing $failing
    set group_list [lmap {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
      string cat $group " " $count
    }]
    puts $tsv [join [list $check $class $from $to $endpoints $failing [format %.1f $worst] \
      [get_full_name $worst_start] [get_full_name $worst_end] [join $group_list ", "]] "\t"]
    if {$check eq "hold" || $failing > 0} {
      note $check/$class $worst ps "$failing of $endpoints endpoints fail, from $from to $to; worst [get_full_name $worst_start] to [get_full_name $worst_end]"
    }
  }
  note $check/worst {*}[linsert $worst_all 1 ps]
  note_count $check/failing_endpoints $total_failing "of [llength $paths] endpoints"
  if {$register_worst ne {}} {
    note $check/registers $register_worst ps "worst over paths from registers, the inputs excluded"
  }
  if {[llength $unclassed] > 0} {
    missing $check/unclassed "[llength $unclassed] failing endpoints in no class, such as [lindex $unclassed 0]"
  }
}
close $endpoint_file

# Settings and inputs held
# With no lane setting written in the capture cycle and the PHY inputs steady, paths
# from those ends cannot race. Cutting them shows what the other paths into the same
# endpoints leave, which the worst-path classes above do not.
set settings [get_cells -quiet *u_lane_settings.rx_*]
set phy_inputs [get_ports -quiet phy_rx_*]
if {[llength $settings] == 0 || [llength $phy_inputs] == 0} {
  give_up $title "no lane-setting register or PHY input to hold"
}
set_false_path -hold -from [concat $settings $phy_inputs]
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set worst_start [get_full_name [get_property $path startpoint]]
set worst_end [get_full_name [get_property $path endpoint]]
note hold/settings_inputs_held [get_property $path slack] ps \
  "[llength $paths] endpoints fail with [llength $settings] receive settings registers and [llength $phy_inputs] PHY inputs held; worst $worst_start to $worst_end"
puts $tsv [join [list hold settings_inputs_held "any start but rx_seed, rx_scramble, rx_enable and phy_rx_*" \
  "any endpoint" {} [llength $paths] [format %.1f [get_property $path slack]] $worst_start $worst_end {}] "\t"]
close $tsv

finish $title
