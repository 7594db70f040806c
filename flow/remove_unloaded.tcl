# UNLOADED SCAN BUFFERS
# The buffers that the chain order left without a load (reports/scan_unloaded.txt) serve no
# function. They are removed through the timer's netlist edits in this fresh session, before any
# repair, and so is a buffer ahead of one that is left without a load in turn.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set block [ord::get_db_block]
set file [open $::env(REPORTS_DIR)/scan_unloaded.txt]
set names [regexp -all -inline {\S+} [read $file]]
close $file
set removed {}
foreach name $names {
  set inst [$block findInst $name]
  while {$inst ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set output_net [[$inst getFirstOutput] getNet]
    if {$output_net ne "NULL" && [load_count $output_net] > 0} {
      utl::error FLW 161 "[$inst getName] is listed as unloaded but drives [load_count $output_net] loads"
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    delete_instance [get_cells [$inst getName]]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      delete_net [get_nets [$output_net getName]]
    }
    set inst NULL
    if {$input_net ne "NULL" && [load_count $input_net] == 0} {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
  }
}
utl::info FLW 162 "[llength $removed] buffers without load removed: $removed"
