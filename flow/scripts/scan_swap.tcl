# ----------------------------------------------------------------------------
# flow/scripts/scan_swap.tcl                Scan flop swap by odb
# ----------------------------------------------------------------------------
# The stock scan_replace does not work on asap7, so every DFFHQNx<n> becomes
# SDFHx<n> of its own Vt, keeping its name. SI stays open until the chains
# are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 901 "scan_swap: no net scan_en in [$block getName]"
}

# ============================================================================
# Flops
# ============================================================================
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    utl::error FLW 902 "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend kept "[$inst getName] ($master_name)"
  }
}
utl::info FLW 903 "scan_swap: $swapped flops swapped, [llength $kept] left unscanned"
foreach entry $kept {
  puts "  unscanned $entry"
}

# ============================================================================
# Test enables of inferred clock gates
# ============================================================================
# Yosys ties SE of the gates that it infers to a tie cell. Join them to
# scan_en, so that shift clocks every flop behind them. Inferred gates carry
# Yosys's anonymous names (_123_); the RTL's own gates are left as written.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]
      || ![regexp {(^|/)_[0-9]+_$} [$inst getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net == "NULL"} {
    $test_pin connect $scan_enable
    incr joined
    continue
  }
  set driver [$net getFirstDriverInst]
  if {$driver == "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  incr joined
}
utl::info FLW 904 "scan_swap: $joined inferred clock gates joined to scan_en"
