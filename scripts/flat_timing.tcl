# Flat timing of the top and its four partitions, one mode and corner a session
# Usage: MODE=func|shift CORNER=slow|fast sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl

source scripts/flat_load.tcl

set name timing_${mode}_$corner
set paths_file $out_dir/${name}_paths.rpt
set digits 3
set path_delay(setup) max
set path_delay(hold) min

# Worst slack and total negative slack of the paths the options select; the
# total counts each endpoint once, at its worst path.
proc slack_figures {delay options} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $delay {*}$options -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint]} {
      dict set endpoints $endpoint $slack
    }
  }
  set total 0.0
  foreach slack [dict values $endpoints] {
    set total [expr {$total + $slack}]
  }
  return [list $worst $total [dict size $endpoints]]
}

proc judge {check group options} {
  lassign [slack_figures $::path_delay($check) $options] worst total violations
  if {$worst eq ""} {
    verdict 0 "$check $group: no paths"
    return
  }
  verdict [expr {$worst >= 0}] [format "%s %s wns_ns %.3f" $check $group $worst]
  verdict [expr {$total >= 0}] [format "%s %s tns_ns %.3f (%d endpoints)" $check $group $total $violations]
}

proc worst_path {check group options} {
  set file [open $::paths_file a]
  puts $file "\n==== $check, $group\n"
  close $file
  report_checks -path_delay $::path_delay($check) {*}$options -group_path_count 1 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout input_pin} -digits $::digits >> $::paths_file
}

# Groups of paths
set groups [list overall {}]
foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] eq "input"} {
      if {[get_property $pin name] ne "clk"} {
        lappend inputs $pin
      }
    } else {
      lappend outputs $pin
    }
  }
  set cells [get_cells $partition/*]
  set label "$partition ($placement($partition))"
  lappend groups "$label into" [list -through $inputs]
  lappend groups "$label out of" [list -through $outputs]
  lappend groups "$label inside" [list -from $cells -to $cells]
}

# Figures
foreach check {setup hold} {
  foreach {group options} $groups {
    judge $check $group $options
  }
}

# Port groups of each partition
# The worst slack through each group's pins, for the budgets table of the
# integration notes. The groups' own verdicts are those above.
set port_groups {
  {clock, reset and test inputs} {rst_n scan_en test_mode scan_in[*]}
  {scan outputs} {scan_out[*]}
  {beam bus} {beam_sample[*] beam_valid}
  {code} {code_chip[*] code_shift}
  {job control} {job_start job_bank job_dwells[*]}
  {profile read inputs} {profile_read profile_bank profile_addr[*]}
  {profile data outputs} {profile_data[*]}
}
foreach partition $partitions {
  foreach {port_group patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $partition/$pattern]
    }
    if {[llength $pins] == 0} {
      verdict 0 "port group $port_group of $partition: no pins"
      continue
    }
    set line [format "note: port group %s, %s (%s):" $port_group $partition $placement($partition)]
    foreach check {setup hold} {
      set worst [lindex [slack_figures $path_delay($check) [list -through $pins]] 0]
      append line [expr {$worst eq "" ? " $check no paths" : [format " %s wns_ns %.3f" $check $worst]}]
    }
    puts $line
    lappend verdicts $line
  }
}

# Worst paths
set file [open $paths_file w]
puts $file "Flat timing, mode $mode, corner $corner"
close $file
foreach check {setup hold} {
  set file [open $paths_file a]
  puts $file "\n==== $check, the 20 worst endpoints\n"
  close $file
  report_checks -path_delay $path_delay($check) -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits $digits >> $paths_file
  foreach {group options} $groups {
    worst_path $check $group $options
  }
}
set file [open $paths_file]
set report [read $file]
close $file
set empty [regexp -all {No paths found} $report]
verdict [expr {$empty == 0 && [regexp -all {Startpoint:} $report] >= [llength $groups]}] \
  "worst paths in $paths_file, [expr {$empty ? "$empty sections empty" : "every section filled"}]"

finish $out_dir/$name.txt "Flat timing, mode $mode, corner $corner"
