# ----------------------------------------------------------------------------
# constraints/sfl_port_exceptions.sdc      Partition's functional-mode exceptions
# ----------------------------------------------------------------------------
# Sourced by sfl_port_common.sdc for the partition alone, and by the flat
# timing run for each copy under the top, so that both apply the same
# exceptions. prefix is the copy's instance path with its slash ("" for the
# partition), phy_clock the clock of the PHY registers (pclk, or its source
# while the tree is not built), and fclk the fabric clock's name.
proc sfl_port_exceptions {prefix mode phy_clock fclk} {
  # Clock mux
  # The mode fixes the mux select, so the idle side's gate stays closed and
  # only one source reaches the pclk registers. Case analysis on the OR
  # input leaves both clocks on those registers for check_setup, so the
  # gate's clock arc is disabled instead.
  if {$mode eq "link"} {
    set_disable_timing -from CLK -to GCLK [get_cells ${prefix}u_clkmux/u_fclk_gate/u_cell]
  } elseif {$mode ne "shift"} {
    set_disable_timing -from CLK -to GCLK [get_cells ${prefix}u_clkmux/u_lclk_gate/u_cell]
  }
  if {$mode eq "shift"} {
    return
  }

  # Scan lockup latches
  # A lockup latch joins two clock branches of a chain and carries only
  # shift data. With scan_en held low its path into the next scan input is
  # no functional path, and in link mode it would join fclk to lclk, so the
  # functional modes disable the latches' arcs. The flow leaves scan_en
  # free and keeps them.
  if {$mode in {fabric link}} {
    set lockups [get_cells -quiet ${prefix}scan_lockup_*]
    if {[llength $lockups]} {
      set_disable_timing $lockups
    }
  }

  # Crossings
  # lclk and fclk never share a phase, and in link mode neither do pclk and
  # fclk. Every such crossing enters a two-flop synchronizer or an
  # elastic-buffer word that a synchronized Gray pointer qualifies. Bound
  # each to one fclk period, so that pointer bits arrive within a cycle of
  # each other, and drop the hold check, which no asynchronous transfer has.
  set ends [get_pins ${prefix}u_clkmux/u_*_sync/capture*/D]
  if {$mode eq "link"} {
    set port_syncs {}
    foreach sync {u_hold_p/capture*/D u_request_p/capture*/D u_reset_p/capture*/D
                  u_link_mode_p/capture*/D u_rx_eb/g_sync*/capture*/D u_tx_eb/g_sync*/capture*/D} {
      lappend port_syncs ${prefix}$sync
    }
    set ends [concat $ends [get_pins $port_syncs]]
  }
  set_max_delay 1000 -ignore_clock_latency -to $ends
  set_false_path -hold -to $ends

  # The fclk half clears the lclk half's enable asynchronously once lclk has
  # stopped, so that clear pin is a crossing from fclk. Its lclk clear
  # synchronizer keeps its recovery and removal checks.
  set enable_clear [get_pins ${prefix}u_clkmux/lclk_enable*/RESETN]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks $fclk] -to $enable_clear
  set_false_path -hold -from [get_clocks $fclk] -to $enable_clear

  # In link mode the buffer words are written on one clock and read on the
  # other, always at least two synchronizer cycles after their pointer
  # moved. The fabric-mode bypass around each buffer also joins the two
  # clocks, but its select holds it off for as long as the port is in link
  # mode.
  if {$mode eq "link"} {
    set rx_words [get_cells [list ${prefix}u_rx_eb/entries* ${prefix}u_phy_rx/flit_*]]
    set tx_words [get_cells [list ${prefix}u_tx_eb/g_entry*.stored* ${prefix}u_tx/flit_*]]
    set_max_delay 1000 -ignore_clock_latency -from $rx_words -to [get_clocks $fclk]
    set_false_path -hold -from $rx_words -to [get_clocks $fclk]
    set_max_delay 1000 -ignore_clock_latency -from $tx_words -to [get_clocks $phy_clock]
    set_false_path -hold -from $tx_words -to [get_clocks $phy_clock]
  }
}
