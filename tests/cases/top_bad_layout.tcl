set final $::env(BAD_FINAL_ODB)
set out $::env(BAD_DIR)
file mkdir $out
read_db $final
set block [ord::get_db_block]

if {$::env(BAD_KIND) eq "channel"} {
  # CHANNELS
  # The northmost tile of the west column moved 15 um north
  set north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ffe_tile" && [$inst getOrient] eq "R0"} {
      if {$north eq "" || [[$inst getBBox] yMin] > [[$north getBBox] yMin]} {
        set north $inst
      }
    }
  }
  lassign [$north getLocation] x y
  $north setPlacementStatus PLACED
  $north setLocation $x [expr {$y + 15 * [$block getDbUnitsPerMicron]}]
  puts "moved [$north getName] 15 um north"
  write_db $out/bad_channel.odb
}

if {$::env(BAD_KIND) eq "orient"} {
  # FLOORPLAN
  # The first east tile turned to R0, so that its pin edge faces the die edge
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ffe_tile" && [$inst getOrient] eq "MY"} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      puts "turned [$inst getName] to R0"
      break
    }
  }
  write_db $out/bad_orient.odb
}

if {$::env(BAD_KIND) eq "tail"} {
  # CHAIN TAILS
  # The first tile's scan_out[0] pin taken off its net, so that one tail flop has no
  # tile chain behind it
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ffe_tile"} {
      set pin [$inst findITerm scan_out\[0\]]
      puts "disconnected [$inst getName]/scan_out\[0\] from [[$pin getNet] getName]"
      $pin disconnect
      break
    }
  }
  write_db $out/bad_tail.odb
}

if {$::env(BAD_KIND) eq "vt"} {
  # SLVT SHARE
  # Every third standard cell swapped for its SLVT twin
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set db [ord::get_db]
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin] && [incr index] % 3 == 0} {
      set master [$db findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts "swapped $swapped cells to SLVT"
  write_db $out/bad_vt.odb
}
