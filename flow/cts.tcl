# =============================================================================
# cts.tcl  Clock tree, SRAM clock pins and repair at SS and FF
# =============================================================================

# Repair sees the slow and the fast corner together. Every later view and
# sign-off takes one corner at a time.
set corners {SS FF}
source [file dirname [info script]]/load.tcl

read_db $results/4_place.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $::env(PIN_CLOCK)] getNet]

# -----------------------------------------------------------------------------
# Root clock gate at the clock pin
# -----------------------------------------------------------------------------

# The gate and the flop that drives its enable move to the row under the
# clock pin, so that the enable path and the ungated wire stay short.
set gate NULL
foreach iterm [$clock_net getITerms] {
  if {[string match $::env(CLOCK_GATE_MASTER) [[[$iterm getInst] getMaster] getName]]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "NULL"} {
  utl::error FLW 40 "no clock gate on $::env(PIN_CLOCK)"
}

set enable_flop NULL
set driver [[$gate findITerm ENA] getNet]
for {set depth 0} {$depth < 3 && $enable_flop eq "NULL"} {incr depth} {
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      set enable_flop $inst
    } else {
      set driver [[lindex [lmap input [$inst getITerms] {
        expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
    }
  }
}

set pin_box [[lindex [[$block findBTerm $::env(PIN_CLOCK)] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]
$gate setLocation [expr {$root_x - [[$gate getMaster] getWidth]}] $root_y
if {$enable_flop ne "NULL"} {
  $enable_flop setLocation $root_x $root_y
  utl::info FLW 41 "root clock gate [$gate getName] and enable flop [$enable_flop getName] placed at the clock pin"
}
detailed_placement

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that they exchange data with. Their clock pins
# are taken off until the register tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$net ne "NULL" && [sta::is_clock $pin]} {
      lappend sram_clocks $iterm $net
      $iterm disconnect
    }
  }
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net, behind the same gate, whose driver
# lies nearest to it.
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict set leaves [$net getName] $net
  }
}
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e12
  dict for {name net} $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      # Only leaves of the tree that the pin was on before
      set root $net
      for {set step 0} {$step < 20} {incr step} {
        set input [lindex [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0]
        set root [$input getNet]
        set source NULL
        foreach other [$root getITerms] {
          if {[$other isOutputSignal]} {
            set source [$other getInst]
          }
        }
        if {$root eq $old_net || $source eq "NULL" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
          break
        }
        set inst $source
      }
      if {$root ne $old_net} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 42 "no leaf of [$old_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  utl::info FLW 43 [format "%s on leaf %s, %.1f um from its driver" \
    [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Constraints against the built tree
# -----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

report_stage 5_cts_tree

# -----------------------------------------------------------------------------
# Repair at SS and FF
# -----------------------------------------------------------------------------

# Logic and pin order stay as synthesis left them, as in placement.
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_scan_enable_tree

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_cts

save_checkpoint 5_cts
