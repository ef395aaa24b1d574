# ==========================================================================
# views_lef.tcl  LEF abstract of tieq with its supply straps
# ==========================================================================

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Supply straps as pin shapes
# --------------------------------------------------------------------------

# pdngen makes block pins of the M9 straps alone (-pins M9), and
# write_abstract_lef gives the supplies no other shape. Every M8 and M9
# strap that is not a pin yet becomes one here, in this session's copy of
# the database, so that the parent can join the grid on either layer.
set strap_layers {M8 M9}
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "views_lef.tcl: no net or block pin $net_name"
  }

  # Shapes that are pins already
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set added 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni $strap_layers} {
        continue
      }
      set shape [list [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {$shape in $pinned} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}[lrange $shape 1 end]
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  utl::info FLW 960 "views_lef.tcl: $net_name has [llength $pinned] pin shapes from the grid, $added straps added"
}

# --------------------------------------------------------------------------
# Clock ports
# --------------------------------------------------------------------------

foreach name {clk_dsp clk_reg} {
  [$block findBTerm $name] setSigType CLOCK
}

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
