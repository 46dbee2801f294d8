# Static drop of the top's own grid, after placement

# Power
# Inputs toggle in one cycle in five. Each SRAM is taken at its Liberty's power with
# both clocks running, which the enables of this estimate would not reach. The
# partitions' views carry no power, so their current is not in these figures; it enters
# straight through the vias from M7 to their M6 pins. Before the tree, the clock root
# carries the switching of the whole clock net.
set_power_activity -input -activity 0.2
report_power > $reports/place_power.rpt
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}

# Drop on each rail
# The grid is fed over its M7 pins, as a parent grid would feed it.
set summary [open $reports/place_ir.rpt w]
foreach net {VDD VSS} {
  set nominal [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $nominal
  analyze_power_grid -net $net -source_type FULL -voltage_file $reports/place_ir_$net.csv
  set worst 0.0
  set where {}
  set file [open $reports/place_ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    if {abs($voltage - $nominal) > $worst} {
      set worst [expr {abs($voltage - $nominal)}]
      set where "$inst at ($x, $y)"
    }
  }
  close $file
  puts $summary [format "%s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_voltage}] $supply_voltage $where]
}
close $summary
