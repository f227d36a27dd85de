read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move_ram {bank dx dy} {
  set inst [$::block findInst "u_rf.g_bank\\\[$bank\\\].u_bank.u_ram"]
  if {$inst eq "NULL"} {
    error "make_bad: no register file macro in bank $bank"
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
  $inst setPlacementStatus FIRM
}

switch $::env(FAULT) {
  off_grid {
    # bank 2 one site east
    move_ram 2 0.054 0
  }
  overlap {
    # bank 1 down onto bank 0, still on the grid
    move_ram 1 0 -6.48
  }
  open_supply {
    # the first cell with a connected VDD pin
    foreach inst [$block getInsts] {
      set pin [$inst findITerm VDD]
      if {![[$inst getMaster] isBlock] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        $pin disconnect
        puts "make_bad: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  default {
    error "make_bad: unknown fault $::env(FAULT)"
  }
}
write_db $::env(BAD_DB)
