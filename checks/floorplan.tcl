# TARGETS
# Figures of the specification's floorplan, clocking and scan plan. They are
# typed here on purpose, apart from the flow's settings, so that the placed
# layouts and the settings are both held to them.
set lane_master rdr_lane
# The 53% utilisation target is stated to the whole percent, so the routed lane
# must lie within half a point of it.
set lane_utilisation_min 52.5
set lane_utilisation_max 53.5
set channel_max 12.0
set keepout {136 198 166 228}
set keepout_tolerance 0.1
set lane_pin_floor 40.0
set lane_pin_order {test pix clock reset est cand}
set lane_chains 2
set top_chains {8 clk 9 axi_clk}
# The synchronizers are kept as modules, so their flops carry a hierarchy
# separator.
# Spare flip-flops stay out of the chains, with their clocks tied low.
set unscanned_prefixes {u_core_reset. u_axi_reset. u_core_reset/ u_axi_reset/ spare_}
set synchronizer_first_stages {u_core_in_reset.stage[0] u_axi_in_reset.stage[0]}
set lane_top_layer M6
set top_top_layer M7
set top_supply_layer M9
# Spare cells at each level: 1 to 3% of its logic cells, in islands that
# each hold the whole mix, every logic cell within the reach (um, Manhattan,
# centre to island centre) of an island
set spare_share_min 1.0
set spare_share_max 3.0
set spare_reach {lane 25.0 top 50.0}
set spare_kinds {INVx2 NAND2x1 NOR2x1 AND2x2 OR2x2 NAND3x1 NOR3x1 AO22x1 XNOR2x1 DFFHQNx1 TIELOx1}
set edges {
  in_      south
  out_     north
  s_axil_  north
}

# RESULTS
# Each item passes, fails, or fails with a row in the pending list, which
# names a miss that is known and still open.
set pending {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set channel [open $::env(CHECK_PENDING)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $channel
}

set passed 0
set failed 0
set open 0
proc result {key ok figure} {
  if {$ok} {
    puts [format "PASS  %-34s %s" $key $figure]
    incr ::passed
  } elseif {"floorplan_$key" in $::pending} {
    puts [format "OPEN  %-34s %s (pending)" $key $figure]
    incr ::open
  } else {
    puts [format "FAIL  %-34s %s" $key $figure]
    incr ::failed
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc clean_name {object} {
  string map {\\ ""} [$object getName]
}

# INPUTS
foreach variable {CHECK_LEF_FILES CHECK_TOP_DEF CHECK_LANE_DEF CHECK_TOP_SETTINGS CHECK_LANE_CONFIG} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
foreach file [concat $::env(CHECK_LEF_FILES) $::env(CHECK_TOP_DEF) $::env(CHECK_LANE_DEF) \
    $::env(CHECK_TOP_SETTINGS) $::env(CHECK_LANE_CONFIG)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_TOP_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# The lane is read into a database of its own.
set lane_db [odb::dbDatabase_create]
foreach lef $::env(CHECK_LEF_FILES) {
  odb::read_lef $lane_db $lef
}
odb::read_def [$lane_db getTech] $::env(CHECK_LANE_DEF)
set lane_block [[$lane_db getChip] getBlock]

# LANE UTILISATION
# Cells, taps and macros over the core, fill and decap aside.
set used 0.0
foreach inst [$lane_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$lane_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $used / $core_area}]
result lane_utilisation [expr {$utilisation >= $lane_utilisation_min && $utilisation <= $lane_utilisation_max}] \
  [format "%.2f %% of %.0f um2 (%.1f to %.1f %%)" $utilisation $core_area $lane_utilisation_min $lane_utilisation_max]

# SPARE CELLS
# Islands are the cells named spare_NNN_*. Every input of a spare gate is on
# a net that a tie cell of the spares drives, no output is connected, and
# fill, taps and the spares themselves are not logic.
proc check_spares {level block reach} {
  set islands [dict create]
  set logic_x {}
  set logic_y {}
  set mix [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
        [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [clean_name $inst]
    if {![regexp {^spare_(\d+)_} $name -> island]} {
      lappend logic_x $x
      lappend logic_y $y
      continue
    }
    set kind [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
    dict incr mix $kind
    dict lappend islands $island [list $x $y $kind]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $kind ne "TIELOx1" && $net ne "NULL"} {
        lappend faults "$name/[[$iterm getMTerm] getName] connected"
      }
      if {[$iterm isInputSignal]} {
        set tied 0
        if {$net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]] &&
                [string match spare_* [clean_name [$driver getInst]]]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          lappend faults "$name/[[$iterm getMTerm] getName] not tied"
        }
      }
    }
  }
  set spare_count [tcl::mathop::+ 0 {*}[dict values $mix]]
  set logic_count [llength $logic_x]
  set share [expr {$logic_count ? 100.0 * $spare_count / $logic_count : 0.0}]
  set incomplete 0
  set centres {}
  dict for {island cells} $islands {
    set kinds [lsort -unique [lmap cell $cells {lindex $cell 2}]]
    foreach kind $::spare_kinds {
      if {$kind ni $kinds} {
        incr incomplete
        break
      }
    }
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
      incr sum_x [lindex $cell 0]
      incr sum_y [lindex $cell 1]
    }
    lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  }
  set mix_text [join [lmap kind [lsort [dict keys $mix]] {format "%s %d" $kind [dict get $mix $kind]}] ", "]
  result ${level}_spare_count [expr {[dict size $islands] && $share >= $::spare_share_min && $share <= $::spare_share_max && !$incomplete}] \
    [format "%d spare cells in %d islands, %.2f %% of %d logic cells (%.0f to %.0f %%); islands without the whole mix: %d; mix: %s" \
      $spare_count [dict size $islands] $share $logic_count $::spare_share_min $::spare_share_max $incomplete $mix_text]

  set farthest 0
  set farthest_at {}
  foreach x $logic_x y $logic_y {
    set nearest -1
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest < 0 || $nearest > $farthest} {
      set farthest [expr {$nearest < 0 ? 1 << 40 : $nearest}]
      set farthest_at [format "%.1f %.1f" [um $x] [um $y]]
    }
  }
  result ${level}_spare_reach [expr {[llength $centres] && [um $farthest] <= $reach}] \
    [format "farthest logic cell %.1f um from an island (at most %.1f), at %s" [um $farthest] $reach \
      [expr {[llength $farthest_at] ? $farthest_at : "-"}]]
  result ${level}_spare_ties [expr {$spare_count && ![llength $faults]}] \
    "inputs tied and outputs open; faults: [llength $faults][expr {[llength $faults] ? " ([join [lrange $faults 0 2] {; }])" : ""}]"
}

check_spares lane $lane_block [dict get $spare_reach lane]
check_spares top $block [dict get $spare_reach top]

# LANE PLACEMENT
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  }
}
result lane_count [expr {[llength $lanes] == 4}] "[llength $lanes] instances of $lane_master"

# West lanes are R0 and east lanes MY, so that every port edge faces the spine.
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
foreach inst $lanes {
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle}]
  set expected [expr {$west ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result lane_orientation [expr {[llength $lanes] && ![llength $wrong]}] \
  [expr {[llength $wrong] ? $wrong : "west R0, east MY, all fixed"}]

# CHANNELS
# Facing edges of neighbouring lanes are at most the channel width apart. The
# keep-out's column on the spine line is no channel, so it is taken off the gap
# that it stands in.
lassign $keepout kx1 ky1 kx2 ky2
set widest 0.0
set gaps {}
foreach first $lanes {
  foreach second $lanes {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$y_overlap > 0} {
      set low [expr {min([$a xMax], [$b xMax])}]
      set high [expr {max([$a xMin], [$b xMin])}]
      set gap [um [expr {$high - $low}]]
      if {$kx1 >= [um $low] - 0.01 && $kx2 <= [um $high] + 0.01} {
        set gap [expr {$gap - ($kx2 - $kx1)}]
      }
    } elseif {$x_overlap > 0} {
      set gap [um [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]]
    } else {
      continue
    }
    lappend gaps [format "%s-%s %.2f" [$first getName] [$second getName] $gap]
    set widest [expr {max($widest, $gap)}]
  }
}
result channels [expr {[llength $gaps] >= 4 && $widest <= $channel_max}] \
  [format "widest %.2f um (at most %.1f): %s" $widest $channel_max [join $gaps ", "]]

# KEEP-OUT
# A hard placement blockage and routing obstructions on every signal layer of
# the top cover the process monitor's square, and nothing stands in it.
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
      abs([um [$box xMin]] - $kx1) <= $keepout_tolerance && abs([um [$box yMin]] - $ky1) <= $keepout_tolerance &&
      abs([um [$box xMax]] - $kx2) <= $keepout_tolerance && abs([um [$box yMax]] - $ky2) <= $keepout_tolerance} {
    set blocked 1
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $kx1 + $keepout_tolerance && [um [$box yMin]] <= $ky1 + $keepout_tolerance &&
      [um [$box xMax]] >= $kx2 - $keepout_tolerance && [um [$box yMax]] >= $ky2 - $keepout_tolerance} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set signal_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend signal_layers [$layer getName]
  }
  if {[$layer getName] eq $top_top_layer} {
    break
  }
}
set open_layers [lmap layer $signal_layers { expr {$layer in $obstructed ? [continue] : $layer} }]
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $kx1 && [um [$box xMin]] < $kx2 && [um [$box yMax]] > $ky1 && [um [$box yMin]] < $ky2} {
    lappend intruders [clean_name $inst]
  }
}
result keepout [expr {$blocked && ![llength $open_layers] && ![llength $intruders]}] \
  "blockage $blocked, layers left open: [expr {[llength $open_layers] ? $open_layers : "none"}], instances inside: [llength $intruders]"

# TOP PIN SIDES
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set found {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin]} { lappend found south }
    if {[$box yMax] == [$die yMax]} { lappend found north }
    if {[$box xMin] == [$die xMin]} { lappend found west }
    if {[$box xMax] == [$die xMax]} { lappend found east }
  }
  return [lsort -unique $found]
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [clean_name $bterm]
  foreach {prefix edge} $edges {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      incr counted
      if {[edge_of $bterm] ne $edge} {
        lappend misplaced "$name [edge_of $bterm]"
      }
    }
  }
}
result top_pin_sides [expr {$counted > 0 && ![llength $misplaced]}] \
  "$counted ingress, egress and AXI4-Lite pins; misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "none"}]"

# LANE PIN ORDER
# In the R0 abstract every signal pin is on the east edge, above the lowest
# 40 um, and the interfaces follow from south to north.
proc interface_of {name} {
  switch -glob -- $name {
    scan_* - test_mode { return test }
    pix_* { return pix }
    clk { return clock }
    rst_n { return reset }
    est_* { return est }
    cand_* { return cand }
  }
  return other
}
set master [[ord::get_db] findMaster $lane_master]
set pins {}
set off_edge {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMax] != [$master getWidth] || [um [$box yMin]] < $lane_pin_floor} {
    lappend off_edge [clean_name $mterm]
  }
  lappend pins [list [$box yMin] [interface_of [clean_name $mterm]]]
}
set sequence {}
foreach pin [lsort -integer -index 0 $pins] {
  set interface [lindex $pin 1]
  if {[lindex $sequence end] ne $interface} {
    lappend sequence $interface
  }
}
result lane_pin_order [expr {$sequence eq $lane_pin_order && ![llength $off_edge]}] \
  "[llength $pins] pins, south to north: $sequence; off the east edge or below $lane_pin_floor um: [llength $off_edge]"

# PIN TABLES
# The committed pin order tables must list every signal pin of each placed
# level with its direction, edge, layer and position, in edge order.
set pin_tolerance 0.001
set edge_order {south east north west}

proc read_pin_table {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines {.. csv-table::}]
  if {$start < 0} {
    error "no csv-table in $path"
  }
  set rows {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^   :} $line] || [string trim $line] eq ""} {
      if {[llength $rows]} {
        break
      }
      continue
    }
    if {![regexp {^   ([^,\s]+), (input|output|inout), (south|east|north|west), (M\d), (-?[0-9.]+), (-?[0-9.]+)$} \
        $line -> name direction edge layer x y]} {
      error "unparsed row in $path: $line"
    }
    lappend rows [list $name $direction $edge $layer $x $y]
  }
  return $rows
}

proc placed_pins {block} {
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    set boxes [expr {[llength $bpins] == 1 ? [[lindex $bpins 0] getBoxes] : {}}]
    if {[llength $boxes] != 1} {
      lappend rows [list [clean_name $bterm] - - - 0 0]
      continue
    }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    set edge [expr {[llength $edges] == 1 ? $edges : "-"}]
    lappend rows [list [clean_name $bterm] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
      [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}] [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]]
  }
  return $rows
}

# Edge order: south, east, north, west, and along each edge from west to
# east or from south to north
proc edge_order {rows} {
  set keyed [lmap row $rows {
    lassign $row name direction edge layer x y
    list [lsearch $::edge_order $edge] [expr {$edge in {south north} ? $x : $y}] $name
  }]
  set keyed [lsort -ascii -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap key $keyed {lindex $key 2}
}

proc compare_pin_table {key block path} {
  if {![file readable $path]} {
    result $key 0 "cannot read $path"
    return
  }
  if {[catch {read_pin_table $path} table]} {
    result $key 0 $table
    return
  }
  set placed [dict create]
  foreach row [placed_pins $block] {
    dict set placed [lindex $row 0] $row
  }
  set differing {}
  set listed {}
  foreach row $table {
    set name [lindex $row 0]
    lappend listed $name
    if {![dict exists $placed $name]} {
      lappend differing "$name not placed"
      continue
    }
    lassign [dict get $placed $name] - direction edge layer x y
    lassign $row - table_direction table_edge table_layer table_x table_y
    if {$direction ne $table_direction || $edge ne $table_edge || $layer ne $table_layer ||
        abs($x - $table_x) > $::pin_tolerance || abs($y - $table_y) > $::pin_tolerance} {
      lappend differing [format "%s placed %s %s %s %.3f %.3f, listed %s %s %s %s %s" $name \
        $direction $edge $layer $x $y $table_direction $table_edge $table_layer $table_x $table_y]
    }
  }
  foreach name [dict keys $placed] {
    if {$name ni $listed} {
      lappend differing "$name not listed"
    }
  }
  set sorted [edge_order $table]
  set in_order [expr {$sorted eq $listed}]
  result $key [expr {[llength $table] && ![llength $differing] && $in_order}] \
    "[llength $table] pins listed in $path, [dict size $placed] placed; differing: [llength $differing][expr {[llength $differing] ? " ([join [lrange $differing 0 2] {; }])" : ""}]; in edge order: [expr {$in_order ? "yes" : "no"}]"
}

foreach variable {CHECK_LANE_PIN_TABLE CHECK_TOP_PIN_TABLE} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
compare_pin_table lane_pin_table $lane_block $::env(CHECK_LANE_PIN_TABLE)
compare_pin_table top_pin_table $block $::env(CHECK_TOP_PIN_TABLE)

# SCAN CHAINS
# A chain runs from scan_in[k] through SI and QN of each flop to scan_out[k].
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The next stage behind a chain net: the scan_out port, or a flop's scan input,
# passing through the buffers and inverter pairs that repair put in between.
proc next_stage {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$port\]"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth >= 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_stage [$output getNet] $port [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc trace_chain {block port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set next [next_stage $net $port 0]
    if {$next eq "port"} {
      return $flops
    }
    if {$next eq "" || $next in $flops} {
      return {}
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

proc scan_flops {block} {
  lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
  }
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {ENA SE} ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set chained 0
set chain_notes {}
set chain_faults 0
foreach {port clock} $top_chains {
  set flops [trace_chain $block $port]
  set foreign [llength [lmap flop $flops { expr {[clock_of $flop] eq $clock ? [continue] : $flop} }]]
  if {![llength $flops] || $foreign} {
    incr chain_faults
  }
  foreach part $synchronizer_first_stages {
    if {[llength $flops] && [string first $part [clean_name [lindex $flops end]]] >= 0} {
      incr chain_faults
      lappend chain_notes "$port ends on [clean_name [lindex $flops end]]"
    }
  }
  incr chained [llength $flops]
  lappend chain_notes "$port: [llength $flops] on $clock ($foreign foreign)"
}
set top_scan [llength [scan_flops $block]]
set plain {}
foreach inst [$block getInsts] {
  set name [clean_name $inst]
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    set allowed 0
    foreach prefix $unscanned_prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend plain $name
    }
  }
}
result top_scan_chains [expr {!$chain_faults && $chained == $top_scan && ![llength $plain]}] \
  "[join $chain_notes ", "]; $chained of $top_scan scan flops chained; unscanned flops outside the reset synchronizers: [llength $plain]"

set lane_chained 0
set lane_notes {}
set lane_faults 0
for {set port 0} {$port < $lane_chains} {incr port} {
  set flops [trace_chain $lane_block $port]
  if {![llength $flops]} {
    incr lane_faults
  }
  incr lane_chained [llength $flops]
  lappend lane_notes "$port: [llength $flops]"
}
set lane_scan [llength [scan_flops $lane_block]]
result lane_scan_chains [expr {!$lane_faults && $lane_chained == $lane_scan}] \
  "[join $lane_notes ", "]; $lane_chained of $lane_scan scan flops chained"

# Lane k carries chains 2k and 2k+1 at the top, through port buffers and the
# repair buffers behind them.
proc reaches_port {net port visited depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth >= 12} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$buffer getName] in $visited || ![is_buffer $buffer]} {
      continue
    }
    lappend visited [$buffer getName]
    foreach other [$buffer getITerms] {
      if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        if {[reaches_port [$other getNet] $port $visited [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set wiring {}
foreach inst $lanes {
  if {![regexp {u_lane(\d)} [$inst getName] -> k]} {
    continue
  }
  foreach bit {0 1} {
    set top_bit [expr {2 * $k + $bit}]
    foreach {pin port} [list "scan_in\[$bit\]" "scan_in\[$top_bit\]" "scan_out\[$bit\]" "scan_out\[$top_bit\]"] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![reaches_port $net $port [list [$inst getName]] 0]} {
        lappend wiring "[$inst getName]/$pin"
      }
    }
  }
}
result lane_chain_ports [expr {[llength $lanes] && ![llength $wiring]}] \
  "lane chains on top ports 0 to 7; unwired: [expr {[llength $wiring] ? $wiring : "none"}]"

# ROUTING LAYERS
# The flow's settings bound the routers, the lane's abstract stops at its top
# layer, and the top's pins stay on its own layers.
set settings [interp create -safe]
$settings eval [list set source [read [set channel [open $::env(CHECK_TOP_SETTINGS)]]][close $channel]]
$settings eval {eval $source}
set top_range [$settings eval {set signal_layers}]
interp delete $settings
set lane_setting ""
set channel [open $::env(CHECK_LANE_CONFIG)]
foreach line [split [read $channel] \n] {
  regexp {^\s*TOP_SIGNAL_LAYER\s*=\s*(\S+)} $line -> lane_setting
}
close $channel

set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
proc above {layer limit} {
  expr {[lsearch $::layer_order $layer] > [lsearch $::layer_order $limit]}
}
set lane_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} { lappend lane_shapes [[$box getTechLayer] getName] }
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} { lappend lane_shapes [[$box getTechLayer] getName] }
}
set lane_high [lsort -unique [lmap layer $lane_shapes { expr {[above $layer $lane_top_layer] ? $layer : [continue]} }]]
set pin_high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above [[$box getTechLayer] getName] $top_top_layer]} {
        lappend pin_high [clean_name $bterm]
      }
    }
  }
}
set supply_high {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [above [[$box getTechLayer] getName] $top_supply_layer]} {
        lappend supply_high [[$box getTechLayer] getName]
      }
    }
  }
}
set top_setting [lindex [split $top_range -] end]
result routing_layers [expr {$lane_setting eq $lane_top_layer && $top_setting eq $top_top_layer &&
    ![llength $lane_high] && ![llength $pin_high] && ![llength $supply_high]}] \
  "lane setting $lane_setting, top setting $top_setting; lane shapes above $lane_top_layer: [llength $lane_high], top pins above $top_top_layer: [llength $pin_high], supply above $top_supply_layer: [llength $supply_high]"

# SUMMARY
if {$open} {
  puts "$open open on the pending list"
}
puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
