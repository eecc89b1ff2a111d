# Top-level placement and repair
source $::env(FLOW_DIR)/common/setup.tcl

open_stage 5_scan_stitch

# Port buffers
buffer_ports -inputs -outputs

# The partitions' chain ports stand beside their scan pins, so at ff a
# chain's data reached a pin 0.005 ns sooner than the partition's budget
# allows (run 15, shift mode). Their port buffers are delay cells, which the
# 40 ns scan period and the chain inputs' 10.5 ns budget in mode func spare.
# They are kept from repair, which would size them back to buffers.
set delay_master [[ord::get_db] findMaster $SCAN_PORT_DELAY_CELL]
for {set bit 0} {$bit < $SECTORS * $SECTOR_SCAN_CHAINS} {incr bit} {
  foreach iterm [[[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] swapMaster $delay_master
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}

# Region membership
# A region keeps every cell of other groups out, and repair buffers join or
# leave groups by rules of their own. So before each legalization the groups
# are settled again: a gate or buffer stays in a group only while every load
# it drives is in it, and one that only links members of one group joins it.
# A register placed in a group stays there, since its scan output alone
# leads out of most groups. The buffers of the west pins join the west block. Left outside, they were
# pushed to the corners of the strips, up to 600 um from their pins, and a
# member buffer that fed registers at the east end held its wire 4 mm long.
set region_modules [dict create west_block $WEST_BLOCK_MODULES engine_block $ENGINE_MODULES]

proc region_of_name {name} {
  dict for {region modules} $::region_modules {
    foreach module $modules {
      if {[string match "$module.*" $name]} {
        return $region
      }
    }
  }
  return ""
}

proc group_name {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

proc cell_links {inst} {
  set loads {}
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads [group_name [$other getInst]]
      }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend sources [group_name [$other getInst]]
      }
    }
  }
  return [list $loads $sources]
}

proc settle_regions {} {
  set block [ord::get_db_block]
  set west [$block findGroup west_block]
  set die_x0 [[$block getDieArea] xMin]
  set pinned [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [[$bterm getBBox] xMin] > $die_x0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set pinned [$inst getName] 1
        if {[group_name $inst] ne "west_block"} {
          if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
          }
          $west addInst $inst
        }
      }
    }
  }
  set changed 1
  for {set round 0} {$changed && $round < 20} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [region_of_name [$inst getName]] ne ""
          || [dict exists $pinned [$inst getName]] || ([$master isSequential] && [$inst getGroup] ne "NULL")} {
        continue
      }
      lassign [cell_links $inst] loads sources
      set loads [lsort -unique $loads]
      set sources [lsort -unique $sources]
      set group [group_name $inst]
      if {$group ne "" && $loads ne [list $group] && [llength $loads] > 0} {
        [$inst getGroup] removeInst $inst
        set changed 1
      } elseif {$group eq "" && [llength $loads] == 1 && [lindex $loads 0] ne "" && $sources eq $loads
          && ![$master isSequential]} {
        [$block findGroup [lindex $loads 0]] addInst $inst
        set changed 1
      }
    }
  }
  foreach group [$block getGroups] {
    puts "[$group getName]: [llength [$group getInsts]] cells"
  }
}

settle_regions

# Electrical repair
set_placement_padding -masters $TIE_CELL_NAME -left $CELL_PAD_TIE -right $CELL_PAD_TIE
estimate_parasitics -placement
repair_design
settle_regions
detailed_placement
improve_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
settle_regions
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 6_place
write_verilog $build_dir/6_place.v
report_stage 6_place
report_timing_summary 6_place
