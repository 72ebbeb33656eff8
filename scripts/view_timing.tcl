set design gatehouse_crx
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set form $::env(VIEW_FORM)
set out $::env(VIEW_REPORT)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# port declarations of the block, from its netlist
set ports {}
set file [open $views/$design.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $file
if {[llength $ports] == 0} {
  error "no ports in $views/$design.v"
}

# the routed netlist with its parasitics, or the timing model alone in a wrapper with the same ports
if {$form eq "flat"} {
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
} elseif {$form eq "model"} {
  set model $views/${design}_${mode}_$corner.lib
  read_liberty $model
  set library [get_name [lindex [get_libs *] 0]]
  if {$library ne [file rootname [file tail $model]]} {
    error "library $library in $model"
  }
  set wrapper $::env(VIEW_WORK)/wrapper_${mode}_$corner.v
  set file [open $wrapper w]
  puts $file "module chip ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $design block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design chip
} else {
  error "unknown form $form"
}

# constraints
# the view is read as written when the flat netlist is timed on its own. For the comparison the port
# delays count from the clock pins, as they will at the chip, the port drivers are left out as they
# were when the models were written, and the model takes only what names ports and clocks. The
# derates stay, because the model's delay arcs carry none and its checks carry the block's own.
set file [open $views/${design}_$mode.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
if {$::env(VIEW_SDC) eq "as_written"} {
  read_sdc $views/${design}_$mode.sdc
} else {
  set constraints $::env(VIEW_WORK)/${form}_${mode}_$corner.sdc
  set file [open $constraints w]
  foreach line [split $text \n] {
    if {[string match set_driving_cell* $line]} {
      continue
    }
    regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {$form eq "model" && ([string match {*get_pins*} $line] || [string match {*get_cells*} $line] ||
        [string match current_design* $line])} {
      continue
    }
    puts $file $line
  }
  close $file
  read_sdc $constraints
}

# worst slack of every port path, setup and hold
set report [open $out w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach check {max min} {
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from $port -path_delay $check -sort_by_slack] 0]
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay $check -sort_by_slack] 0]
    }
    if {$path eq ""} {
      continue
    }
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
    puts $report [format "%s %s %s %.4f" $name $check $clock [get_property $path slack]]
  }
}
close $report
puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# the model against the flat netlist, on the ports that the mode times against a clock
if {$form ne "model" || ![info exists ::env(VIEW_FLAT_REPORT)]} {
  exit 0
}
set timed {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} $line -> direction port]} {
    dict set timed $port 1
  }
}
proc read_report {file} {
  set entries [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line port check clock slack
    dict set entries "$port $check" [list $clock $slack]
  }
  close $handle
  return $entries
}
set flat [read_report $::env(VIEW_FLAT_REPORT)]
set model [read_report $out]
set tolerance $::env(VIEW_TOLERANCE)
set worst 0.0
set worst_key none
set failures {}
set compared 0
set checked 0
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
  if {![dict exists $timed [lindex $key 0]]} {
    continue
  }
  incr checked
  if {![dict exists $flat $key] || ![dict exists $model $key]} {
    lappend failures "$key only in the [expr {[dict exists $flat $key] ? "flat netlist" : "model"}]"
    continue
  }
  lassign [dict get $flat $key] flat_clock flat_slack
  lassign [dict get $model $key] model_clock model_slack
  set difference [expr {$model_slack - $flat_slack}]
  if {$flat_clock ne $model_clock || abs($difference) > $tolerance} {
    lappend failures [format "%s: flat %s %.4f, model %s %.4f" $key $flat_clock $flat_slack $model_clock $model_slack]
  }
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_key $key
  }
  incr compared
}
set untimed {}
foreach key [concat [dict keys $flat] [dict keys $model]] {
  if {![dict exists $timed [lindex $key 0]]} {
    lappend untimed [lindex $key 0]
  }
}
puts "not compared, no port delay in this mode: [join [lsort -dictionary -unique $untimed] { }]"
if {$compared == 0} {
  lappend failures "no port check to compare"
}
if {[llength $failures] > 0} {
  puts "FAIL  $mode $corner: [llength $failures] of $checked port checks differ, such as [lindex $failures 0]"
  exit 1
}
puts [format "PASS  %s %s: %d port checks, model minus flat slack at most %.4f ns (%s), against %.3f ns" \
  $mode $corner $compared $worst $worst_key $tolerance]
