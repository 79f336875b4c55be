# ----------------------------------------------------------------------
# damage_spares.tcl   placed venc with one spare-cell fault
# ----------------------------------------------------------------------

read_db $::env(DATABASE_IN)
set block [ord::get_db_block]
set fault $::env(FAULT)

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "damage_spares: no instance $name"
  }
  return $found
}

proc tie_net {name} {
  foreach pin [[inst $name] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  error "damage_spares: tie $name drives no net"
}

# The spare gates, ties and tie nets are kept, which blocks every edit, so
# each edit lifts dont_touch and sets it again on what remains.
proc move_pin {pin net} {
  set inst [$pin getInst]
  set old [$pin getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach wire [list $old $net] {
    if {$wire ne "NULL"} {
      $wire setDoNotTouch 0
    }
  }
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $kept
  foreach wire [list $old $net] {
    if {$wire ne "NULL" && [string match spare_*_tie_* [$wire getName]]} {
      $wire setDoNotTouch 1
    }
  }
}

proc remove {item} {
  $item setDoNotTouch 0
  foreach pin [$item getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $item
}

switch $fault {
  cluster {
    # The single cluster in the south-west corner of the south row
    foreach item [$block getInsts] {
      if {[string match spare_84_* [$item getName]]} {
        remove $item
      }
    }
  }
  clock {
    set mux [[lindex [[[$block findBTerm tx_clk] getNet] getITerms] 0] getInst]
    move_pin [[inst spare_45_flop] findITerm CLK] [[$mux findITerm X] getNet]
  }
  cell {
    remove [inst spare_3_xor2]
  }
  input {
    move_pin [[inst spare_5_nand2_0] findITerm A] [tie_net spare_6_tie_3]
  }
  tie {
    set target [tie_net spare_8_tie_0]
    foreach pin [[tie_net spare_8_tie_1] getITerms] {
      if {[$pin isInputSignal]} {
        move_pin $pin $target
      }
    }
  }
  output {
    set net [odb::dbNet_create $block spare_7_used]
    set driver [inst spare_7_inv_0]
    $driver setDoNotTouch 0
    [$driver findITerm Y] connect $net
    $driver setDoNotTouch 1
    move_pin [[inst spare_7_buf] findITerm A] $net
  }
  dont_touch {
    [inst spare_9_mux2] setDoNotTouch 0
  }
  spread {
    set cell [inst spare_84_xor2]
    lassign [$cell getLocation] x y
    $cell setDoNotTouch 0
    $cell setLocation $x [expr {$y + 120 * [$block getDbUnitsPerMicron]}]
    $cell setDoNotTouch 1
  }
  default {
    error "damage_spares: unknown fault $fault"
  }
}

write_db $::env(DATABASE_OUT)
puts "damage_spares: $fault written to $::env(DATABASE_OUT)"
