source flow/corners.tcl
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
read_spef $::env(SPEF)

# clock arrival at every flip-flop in shift, with its group, place and the cell that drives its clock
set group_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set out [open $::env(ARRIVALS) w]
puts $out "group,instance,x_um,y_um,late_ns,early_ns,driver,root"
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set group [lsearch $group_clocks [get_name [lindex [get_property $pin clocks] 0]]]
  set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  set root $driver
  while {[string match clkbuf* [$root getName]] || [string match clock_pad* [$root getName]]} {
    set root [[[[$root findITerm A] getNet] getFirstOutput] getInst]
  }
  lassign [$inst getLocation] x y
  puts $out [format "%d,%s,%.1f,%.1f,%.4f,%.4f,%s,%s" $group [$inst getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [$driver getName] [$root getName]]
}
close $out
