# scan_en to every scan flop and clock gate, on both levels together

source [file join [file dirname [info script]] common.tcl]

set title "scan enable at $corner"
read_flat $title $design $::env(PARTITION)
apply_case

# Flat shift timing drops each scan flop's D check because SE is held at 1 there, which
# holds only if every SE pin follows the scan_en port through buffers alone. The resizer
# buffers with inverter pairs too, so inverters may stand where SE takes scan_en's value
# with scan_en at 0 and at 1.
set enables {}
foreach pattern {SDFH* SDFL* ICG*} {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    set pin [get_pins -quiet [get_full_name $instance]/SE]
    if {$pin eq {}} {
      missing scan_enable/[get_full_name $instance] "[get_property $instance ref_name] has no SE pin"
      continue
    }
    lappend enables $pin
  }
}
if {[llength $enables] == 0} {
  give_up $title "no scan flop or clock gate"
}

# One trace per net, since every pin on a net shares its fanin
set by_net {}
foreach pin $enables {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq {}} {
    missing scan_enable/[get_full_name $pin] "not connected"
    continue
  }
  dict lappend by_net [get_full_name $net] $pin
}

set source [get_ports -quiet scan_en]
if {$source eq {}} {
  give_up $title "$design has no scan_en port"
}
set failing {}
set examples {}
dict for {net pins} $by_net {
  set pin [lindex $pins 0]
  set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
  set cells [get_fanin -to $pin -flat -only_cells -trace_arcs all]
  set owner [get_full_name [get_cells -of_objects $pin]]
  set others [lmap cell $cells {
    set name [get_full_name $cell]
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$name in [list {} $owner] || ($library_cell ne {} && ([get_property $library_cell is_buffer] ||
        [get_property $library_cell is_inverter]))} {
      continue
    }
    set name
  }]
  set start_names [lmap start $starts {get_full_name $start}]
  if {$start_names ne {scan_en} || [llength $others] > 0} {
    dict set failing $net [llength $pins]
    if {[llength $examples] < 3} {
      lappend examples "[get_full_name $pin] from {$start_names} through {[lrange $others 0 2]}"
    }
  }
}

# Polarity, by constant propagation from the port
foreach value {0 1} {
  set_case_analysis $value $source
  dict for {net pins} $by_net {
    set pin [lindex $pins 0]
    if {[sta::pin_sim_logic_value $pin] ne $value} {
      dict set failing $net [llength $pins]
      if {[llength $examples] < 3} {
        lappend examples "[get_full_name $pin] at [sta::pin_sim_logic_value $pin] with scan_en at $value"
      }
    }
  }
}

set wrong [tcl::mathop::+ 0 {*}[dict values $failing]]
note scan_enable/pins [llength $enables] pins "SE pins of scan flops and clock gates"
note scan_enable/nets [dict size $by_net] nets "nets that drive them"
if {$wrong > 0} {
  missing scan_enable "$wrong SE pins that do not follow scan_en through buffers and inverter pairs, such as [join $examples {; }]"
} else {
  judge scan_enable $wrong 0 pins max "SE pins that do not follow scan_en"
}

finish $title
