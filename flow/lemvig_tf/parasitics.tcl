# Extracted wires of the repair corners, written and read as SPEF
# Extraction is run after the stage is saved, because it drops the router's
# patches from the database.

proc write_extracted_wires {folder} {
  global design
  file mkdir $folder
  foreach {corner rc} $::CORNER_RC {
    if {[lsearch -exact $::REPAIR_CORNERS $corner] >= 0} {
      extract_parasitics -ext_model_file $::RC_RULES_DIR/rules.openrcx.sky130A.$rc.calibre
      write_spef $folder/${design}_$rc.spef
    }
  }
}

proc read_extracted_wires {folder} {
  global design
  foreach scene [sta::scenes] {
    foreach {corner rc} $::CORNER_RC {
      if {[string match *$corner [$scene name]]} {
        read_spef -corner [$scene name] $folder/${design}_$rc.spef
      }
    }
  }
}
