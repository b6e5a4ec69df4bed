set damage $::env(DAMAGE_CASE)
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]

# Each case adds one cell to the placed database and prints the start of
# the line that the check must give.
switch $damage {
  unit_unknown {
    odb::dbInst_create $block $buffer {u_spare_unit.extra_buffer}
    puts "EXPECT FAIL unknown cells: placed stage: 1, first u_spare_unit.extra_buffer"
  }
  other_cell {
    odb::dbInst_create $block $buffer spare_buffer_0
    puts "EXPECT placed: 1 other cells, first spare_buffer_0"
  }
  class_unknown {
    # A cover cell of a library of its own, which no row takes.
    set library [odb::dbLib_create [ord::get_db] cell_counts_damage [[ord::get_db] getTech]]
    set master [odb::dbMaster_create $library spare_cover]
    $master setType COVER
    $master setWidth [$buffer getWidth]
    $master setHeight [$buffer getHeight]
    $master setFrozen
    odb::dbInst_create $block $master spare_cover_0
    puts "EXPECT FAIL unknown cells: placed stage: 1, first spare_cover_0 (spare_cover, class COVER)"
  }
  spares_removed {
    # Every spare cluster but the first is deleted from the routed database.
    set removed 0
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([0-9]+)_} [$inst getName] - cluster] && $cluster > 0} {
        # The flow marks spares dont_touch, which odb honours on edits too.
        $inst setDoNotTouch false
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    if {$removed == 0} {
      error "no spare cells to remove"
    }
    puts "EXPECT FAIL spares: "
  }
  spare_in_use {
    # The first cluster's inverter takes its input from a register's
    # output, as an ECO connects a spare, and the count grows by one.
    set in_use {}
    set source NULL
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp {^spare_[0-9]+_} $name]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
            lappend in_use $name
            break
          }
        }
      } elseif {$source eq "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set output [$inst findITerm Q]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set source [$output getNet]
        }
      }
    }
    set spare [$block findInst spare_0_inv_0]
    if {$spare eq "NULL" || $source eq "NULL"} {
      error "no spare inverter or no register output"
    }
    if {"spare_0_inv_0" in $in_use} {
      error "spare_0_inv_0 is in use already"
    }
    $spare setDoNotTouch false
    set pin [$spare findITerm A]
    $pin disconnect
    $pin connect $source
    puts "EXPECT spare cells in use: [expr {[llength $in_use] + 1}] routed"
  }
  default {
    error "no case $damage"
  }
}
write_db $::env(DAMAGE_OUTPUT)
