read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_faults: no cell $name in $::env(SPARE_ODB)"
  }
  return $inst
}

switch $fault {
  input_moved {
    set inst [spare spare_g00_nand2_0]
    set pin [$inst findITerm A]
    set tie [$pin getNet]
    if {$tie eq "NULL" || [$tie getName] ne "spare_g00_lo"} {
      error "spare_faults: spare_g00_nand2_0/A is not on spare_g00_lo"
    }

    # First NAND2 output outside the spares
    set logic "NULL"
    foreach candidate [$block getInsts] {
      if {[string match NAND2* [[$candidate getMaster] getName]] && ![string match spare_* [$candidate getName]]
          && [[$candidate findITerm Y] getNet] ne "NULL"} {
        set logic [[$candidate findITerm Y] getNet]
        break
      }
    }
    if {$logic eq "NULL"} {
      error "spare_faults: no logic net found"
    }

    # odb refuses to disconnect a pin of a dont_touch cell or net (ODB-0372), so the flags are
    # cleared for the change and set again after it.
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $pin disconnect
    $pin connect $logic
    $inst setDoNotTouch 1
    $tie setDoNotTouch 1
    set reason "FAIL tie: spare_g00_nand2_0/A is on [$logic getName], not on the tie net spare_g00_lo"
  }
  cluster_deleted {
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match spare_g34_* [$inst getName]]} {
        lappend cells $inst
      }
    }
    if {[llength $cells] != 27} {
      error "spare_faults: cluster g34 has [llength $cells] cells, expected 27"
    }
    set tie [$block findNet spare_g34_lo]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
    }
    foreach inst $cells {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    if {$tie ne "NULL"} {
      odb::dbNet_destroy $tie
    }
    set reason "FAIL clusters: cluster g34 is missing"
  }
  clock_open {
    set inst [spare spare_g00_sdff_0]
    set pin [$inst findITerm CLK]
    set clock [$pin getNet]
    if {$clock eq "NULL"} {
      error "spare_faults: spare_g00_sdff_0/CLK is already unconnected"
    }
    set held [$clock isDoNotTouch]
    $clock setDoNotTouch 0
    $pin disconnect
    $clock setDoNotTouch $held
    set reason "FAIL clock: spare_g00_sdff_0/CLK is unconnected"
  }
  default {
    error "spare_faults: unknown fault $fault"
  }
}

write_db $::env(SPARE_BAD_ODB)
set file [open $::env(SPARE_BAD_ODB).reason w]
puts $file $reason
close $file
puts "spare_faults: $fault written to $::env(SPARE_BAD_ODB)"
