# Clock insertion delay of clk and hclk at one corner, from the final database, its SPEF, the
# integration constraints of func and the port drivers. Derates are taken off, so the figures
# are nominal. Each line of CLOCK_OUT is
#   corner clock set registers mean_ps min_ps max_ps
# "all" is every register of the clock (the set whose mean the port budgets count from) and
# "port" the registers that a data port reaches or that drive an output port directly.
# The port file's BUFx2 drives the clock pin, as in sign-off, and its delay is counted: the timer
# adds a driving cell's delay to the port's net, so it cannot be taken off at the pin.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_latency: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "clock_latency: FAIL: $message"
  exit 1
}

set corner [need CLOCK_CORNER]
set odb [need CLOCK_ODB]
set spef [need CLOCK_SPEF]
set sdc [need CLOCK_SDC]
set ports [need CLOCK_PORTS]
set result [need CLOCK_OUT]
set lib_dir [need PLATFORM_DIR]/lib/NLDM
set helper /opt/signoff/sdc.tcl
foreach path [list $odb $spef $sdc $ports $helper] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
switch $corner {
  slow { set tag SS }
  typ { set tag TT }
  fast { set tag FF }
  default { fail "unknown corner $corner" }
}

set libs [concat \
  [glob $lib_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*] \
  [glob $lib_dir/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*] \
  [list $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib \
        $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib]]
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
source $helper
read_sdc $sdc
read_sdc $ports
unset_timing_derate
set_propagated_clock [all_clocks]

# PORT REGISTERS
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    return ""
  }
  return [get_pins -of_objects $cell -filter "name == CLK"]
}

proc port_register_pins {inputs outputs} {
  set found [dict create]
  foreach port [get_ports $inputs] {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set clock_pin [register_clock_pin [get_property $path_end endpoint]]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach port [get_ports $outputs] {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
      set start [get_property $path_end startpoint]
      if {[get_full_name $start] eq [get_full_name $port]} {
        continue
      }
      set clock_pin [register_clock_pin $start]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

proc summary {values} {
  if {[llength $values] == 0} {
    fail "an empty register set"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%d %.1f %.1f %.1f" [llength $values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set lines {}
foreach {clock inputs outputs} {
  clk {base_valid base_data[*] base_sid[*] base_init base_last enh_valid enh_data[*] enh_last bs_ready}
      {base_ready enh_ready bs_valid bs_data[*] bs_last}
  hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
      {hreadyout hresp hrdata[*] irq}
} {
  # Every register, as the budgets' reference measures it (seconds, midway between early and late)
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $pins] == 0} {
    fail "no register on $clock"
  }
  set all {}
  dict for {pin corners} $pins {
    dict for {scene seconds} $corners {
      lappend all [expr {$seconds * 1e12}]
    }
  }
  lappend lines "$corner $clock all [summary $all]"

  set port {}
  foreach pin [port_register_pins $inputs $outputs] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      fail "no arrival at [get_full_name $pin]"
    }
    lappend port $arrival
  }
  lappend lines "$corner $clock port [summary $port]"
}

set handle [open $result w]
puts $handle [join $lines \n]
close $handle
foreach line $lines {
  puts "CLOCK $line"
}
