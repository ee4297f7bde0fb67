source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design tpr
read_constraints $::env(FUNC_SDC)
check_constrained

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# outline
# The core is sized for the weighted-balancing revision at its utilization, from the planned
# logic area until RTL freeze, so that both revisions share one outline.
set macro_area 0.0
foreach inst [macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($::env(LOGIC_AREA_UM2) * $::env(LOGIC_GROWTH) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set aspect $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
# die width w from (w - 2 margin) (aspect w - 2 margin) = core area, on an 8-site grid
set linear_term [expr {-2.0 * $margin * (1.0 + $aspect)}]
set constant_term [expr {4.0 * $margin * $margin - $core_area}]
set root [expr {sqrt($linear_term * $linear_term - 4.0 * $aspect * $constant_term)}]
set die_width [snap [expr {(-$linear_term + $root) / (2.0 * $aspect)}] 0.432]
set die_height [snap [expr {$aspect * $die_width}] 0.54]
set x0 $margin
set y0 $margin
set x1 [expr {$die_width - $margin}]
set y1 [expr {$die_height - $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, macros %.0f um2" \
  $die_width $die_height [expr {$x1 - $x0}] [expr {$y1 - $y0}] $macro_area]

# macro placement
# Origins sit on the M4 track pitch so that the macros' M4 pins land on tracks.
proc place_macro_at {inst x y orient} {
  global y0 y1
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [snap $x 0.432]
  set y [snap $y 0.048]
  if {$y < $y0} {
    set y [expr {$y + 0.048}]
  }
  if {$y + $height > $y1} {
    set y [expr {$y - 0.048}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set queues [macros_of fakeregfile_64x64]
set banks [macros_of fakeregfile_128x64]
set order_banks [macros_of fakeram_256x64]
proc master_size {insts} {
  set master [[lindex $insts 0] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size $queues] queue_width queue_height
lassign [master_size $banks] bank_width bank_height
lassign [master_size $order_banks] order_width order_height
if {[llength $queues] != 8 || [llength $banks] != 8 || [llength $order_banks] != 4} {
  fail "expected 8 queues, 8 store banks and 4 order banks"
}

# widths between macro edges; a pin-facing channel keeps 10 um of rows inside both halos
set port_band 14.0
set back_gap 1.08
set crossbar 18.0
set store_channel 16.0
set order_channel 16.0

# dispatch queues: two staggered columns, each queue centred on its cluster's eighth of the east edge
set queue_east_x [expr {$x1 - $port_band - $queue_width}]
set queue_west_x [expr {$queue_east_x - $back_gap - $queue_width}]
set eighth [expr {($y1 - $y0) / 8.0}]
foreach inst $queues {
  if {![regexp {g_cluster\\?\[([0-9]+)\\?\]} [$inst getName] -> cluster]} {
    fail "queue [$inst getName] has no cluster number"
  }
  set y [expr {$y1 - ($cluster + 0.5) * $eighth - $queue_height / 2.0}]
  set y [expr {min(max($y, $y0), $y1 - $queue_height)}]
  if {$cluster % 2 == 0} {
    place_macro_at $inst $queue_west_x $y R0
  } else {
    place_macro_at $inst $queue_east_x $y MY
  }
}

# constant store: a pair to a row, both columns facing east, with a channel between them
set store_east_x [expr {$queue_west_x - $crossbar - $bank_width}]
set store_west_x [expr {$store_east_x - $store_channel - $bank_width}]
set store_top [expr {$y1 - (($y1 - $y0) - 4 * $bank_height) / 2.0}]
set index 0
foreach inst $banks {
  set row [expr {$index / 2}]
  set x [expr {$index % 2 == 0 ? $store_west_x : $store_east_x}]
  place_macro_at $inst $x [expr {$store_top - ($row + 1) * $bank_height}] MY
  incr index
}

# order table: two facing pairs in the south centre, backed against the store
# The upper bank of a pair starts one whole row above the lower one's top edge: abutted, the upper
# bank's rd_out[0] pin, 48 nm above its edge, broke M4 spacing against the lower bank's obstruction.
set order_east_x [expr {$store_west_x - $back_gap - $order_width}]
set order_west_x [expr {$order_east_x - $order_channel - $order_width}]
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set order_pitch [expr {(ceil($order_height / $row_height) + 1) * $row_height}]
set index 0
foreach inst $order_banks {
  set row [expr {1 - $index / 2}]
  if {$index % 2 == 0} {
    place_macro_at $inst $order_west_x [expr {$y0 + $row * $order_pitch}] MY
  } else {
    place_macro_at $inst $order_east_x [expr {$y0 + $row * $order_pitch}] R0
  }
  incr index
}
check_macros

# rows, keep-outs and taps
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# placement blockages in gaps under 10 um that no macro pins face
proc pin_edge {inst} {
  set master [$inst getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
      incr west
    } elseif {[$box xMax] == [$master getWidth]} {
      incr east
    }
  }
  set edge [expr {$west >= $east ? "west" : "east"}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {$edge eq "west" ? "east" : "west"}]
  }
  return $edge
}

proc block_gap {xl yl xh yh} {
  odb::dbBlockage_create [design_block] $xl $yl $xh $yh
  puts [format "blockage: %.3f %.3f %.3f %.3f" {*}[lmap v [list $xl $yl $xh $yh] {ord::dbu_to_microns $v}]]
}

set closed [dbu 10.0]
set core [[design_block] getCoreArea]
foreach a [macros] {
  set box_a [$a getBBox]
  foreach b [macros] {
    set box_b [$b getBBox]
    set x_gap [expr {[$box_b xMin] - [$box_a xMax]}]
    set y_low [expr {max([$box_a yMin], [$box_b yMin])}]
    set y_high [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$x_gap > 0 && $x_gap < $closed && $y_high > $y_low && [pin_edge $a] ne "east" && [pin_edge $b] ne "west"} {
      block_gap [$box_a xMax] $y_low [$box_b xMin] $y_high
    }
    set y_gap [expr {[$box_b yMin] - [$box_a yMax]}]
    set x_low [expr {max([$box_a xMin], [$box_b xMin])}]
    set x_high [expr {min([$box_a xMax], [$box_b xMax])}]
    if {$y_gap > 0 && $y_gap < $closed && $x_high > $x_low} {
      block_gap $x_low [$box_a yMax] $x_high [$box_b yMin]
    }
  }
  if {[$box_a yMin] > [$core yMin] && [$box_a yMin] - [$core yMin] < $closed} {
    block_gap [$box_a xMin] [$core yMin] [$box_a xMax] [$box_a yMin]
  }
  if {[$box_a yMax] < [$core yMax] && [$core yMax] - [$box_a yMax] < $closed} {
    block_gap [$box_a xMin] [$box_a yMax] [$box_a xMax] [$core yMax]
  }
  if {[pin_edge $a] ne "west" && [$box_a xMin] > [$core xMin] && [$box_a xMin] - [$core xMin] < $closed} {
    block_gap [$core xMin] [$box_a yMin] [$box_a xMin] [$box_a yMax]
  }
  if {[pin_edge $a] ne "east" && [$box_a xMax] < [$core xMax] && [$core xMax] - [$box_a xMax] < $closed} {
    block_gap [$box_a xMax] [$box_a yMin] [$core xMax] [$box_a yMax]
  }
}

# pins
suppress_message PPL 70
# Each pin is given a place on a track, so that the revisions keep identical pins.
proc port_index {port} {
  if {[regexp {\[([0-9]+)\]$} $port -> index]} {
    return $index
  }
  return 0
}

proc ports_of {patterns} {
  set result {}
  foreach pattern $patterns {
    set named {}
    foreach port [get_ports $pattern] {
      lappend named [list [port_index [get_name $port]] [get_name $port]]
    }
    foreach pair [lsort -integer -decreasing -index 0 $named] {
      lappend result [lindex $pair 1]
    }
  }
  return $result
}

# a row of pins spread evenly from one point of an edge to another, on tracks
proc place_pin_row {ports edge from to layers} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + $index * $step}]
    switch $layer {
      M4 { set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}] ; set width 0.024 }
      M5 { set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}] ; set width 0.024 }
      M6 { set along [expr {0.016 + round(($along - 0.016) / 0.064) * 0.064}] ; set width 0.032 }
    }
    switch $edge {
      west  { set location [list 0 $along] ; set size [list 0.2 $width] }
      east  { set location [list $die_width $along] ; set size [list 0.2 $width] }
      south { set location [list $along 0] ; set size [list $width 0.2] }
      north { set location [list $along $die_height] ; set size [list $width 0.2] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# intake on the west, lane 0 in the north half and lane 1 in the south half
set middle [expr {$die_height / 2.0}]
set lane_fields {in_valid in_id in_domain in_partition in_factor in_const}
foreach lane {0 1} {
  set ports {}
  foreach field $lane_fields {
    set bus [ports_of $field]
    set half [expr {[llength $bus] / 2}]
    set lane_bits [lrange $bus [expr {(1 - $lane) * $half}] [expr {(2 - $lane) * $half - 1}]]
    lappend ports {*}[expr {$lane == 0 ? [lreverse $lane_bits] : $lane_bits}]
  }
  if {$lane == 0} {
    place_pin_row $ports west [expr {$middle + 1.0}] [expr {$die_height - 1.0}] {M4}
  } else {
    place_pin_row $ports west [expr {$middle - 1.0}] 1.0 {M4}
  }
}
place_pin_row in_ready west $middle $middle {M4}

# cluster ports and returns on the east, cluster 0 in the northern eighth
set edge_eighth [expr {$die_height / 8.0}]
for {set cluster 0} {$cluster < 8} {incr cluster} {
  set ports [list "cl_valid\[$cluster\]"]
  for {set bit 143} {$bit >= 0} {incr bit -1} {
    lappend ports "cl_data\[[expr {144 * $cluster + $bit}]\]"
  }
  lappend ports "cl_credit\[$cluster\]" "cl_done_valid\[$cluster\]"
  for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend ports "cl_done_cost\[[expr {16 * $cluster + $bit}]\]"
  }
  set top [expr {$die_height - $cluster * $edge_eighth - 0.5}]
  place_pin_row $ports east $top [expr {$top - $edge_eighth + 1.0}] {M4 M6}
}

# AXI4-Lite and order tokens on the south, under the order table
set axi_ports [ports_of {s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}]
set order_ports [ports_of {ord_valid ord_ready ord_token}]
set south_from [expr {$order_west_x + 0.5}]
set south_to [expr {$order_east_x + $order_width - 0.5}]
set south_step [expr {($south_to - $south_from) / ([llength $axi_ports] + [llength $order_ports] - 1.0)}]
set axi_to [expr {$south_from + ([llength $axi_ports] - 1) * $south_step}]
place_pin_row $axi_ports south $south_from $axi_to {M5}
place_pin_row $order_ports south [expr {$axi_to + $south_step}] $south_to {M5}

# clock at the middle of the north edge, scan pins above the chains that they serve
set centre [expr {$die_width / 2.0}]
place_pin_row clk north $centre $centre {M5}
place_pin_row axi_phase north [expr {$centre - 1.0}] [expr {$centre - 1.0}] {M5}
place_pin_row rst_n north [expr {$centre + 1.0}] [expr {$centre + 1.0}] {M5}
place_pin_row scan_en north [expr {$centre + 1.5}] [expr {$centre + 1.5}] {M5}
for {set chain 0} {$chain < 16} {incr chain} {
  set left [expr {$die_width * ($chain + 0.25) / 16.0}]
  set right [expr {$die_width * ($chain + 0.75) / 16.0}]
  place_pin_row "scan_in\[$chain\]" north $left $left {M5}
  place_pin_row "scan_out\[$chain\]" north $right $right {M5}
}

set unplaced 0
foreach bterm [[design_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pin [$bterm getName] not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced pins not placed"
}

report_design_area
write_stage
