# Bad copy of a database for one fault that the flow checks must refuse
source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set case $::env(CHECK_CASE)

proc first_flop {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  error "no flop in the design"
}

switch $case {
  unconstrained {
    # an output port with no output delay, on a register's output
    set net [[[first_flop] findITerm Q] getNet]
    set port [odb::dbBTerm_create $net case_unconstrained]
    $port setIoType OUTPUT
    set sdc_file $::env(SDC_FILE)
  }
  unmatched {
    # an exception on a register that does not exist
    set sdc_file $build_dir/case_unmatched.sdc
    set sdc [open $sdc_file w]
    puts $sdc "source $::env(SDC_FILE)"
    puts $sdc "set_false_path -to \[get_pins case_no_such_register/D\]"
    close $sdc
  }
  macro {
    # a table macro left unfixed across the die edge
    set master [[ord::get_db] findMaster $ROAD_TABLE_MASTER]
    set inst [odb::dbInst_create $block $master case_macro]
    set die [$block getDieArea]
    $inst setLocation [expr {[$die xMax] - [ord::microns_to_dbu 100.0]}] [$die yMin]
    $inst setPlacementStatus PLACED
    set sdc_file $::env(SDC_FILE)
  }
  supply {
    # one cell's power pin off its net
    foreach iterm [[first_flop] getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    set sdc_file $::env(SDC_FILE)
  }
  test_pin_south {
    # a chain port of the top moved from the west edge to the south edge
    set bterm [$block findBTerm {scan_in[0]}]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set die [$block getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 4}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $height}] [expr {[$die yMin] + $width}]
    set sdc_file $::env(SDC_FILE)
  }
  default {
    error "unknown case $case"
  }
}

write_db $build_dir/case_$case.odb
set out [open $build_dir/case_$case.sdc_path w]
puts $out $sdc_file
close $out
puts "case $case: wrote [file tail $build_dir/case_$case.odb]"
