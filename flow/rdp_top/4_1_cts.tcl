# Core clock tree: flops, partitions and SRAM read clocks balanced, SRAM write clocks early

source $::env(REPO_ROOT)/flow/rdp_top/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree wires are planned on M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5

# Macro clock pins leave the net
# The tree builder puts SRAMs, partitions and clock gates on one macro tree
# apart from the flops, and balances that tree only coarsely against them.
# So the SRAM and partition clock pins are taken off the net here, and each
# is hung on the built tree below at the arrival it needs.
set hung {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set pins {rclk wclk}
  } elseif {$master eq "rdp_pc"} {
    set pins {core_clk}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin is on no net"
    }
    $iterm disconnect
    lappend hung $iterm
  }
}
puts "cts: [llength $hung] SRAM and partition clock pins taken off the net"

# BUFx12 tree
# The partition's clusters of 30 sinks within 60 um gave the top's leaves
# 150 ps of slew at TT (limit 60): the read ports' registers stand in a thin
# line along the north edge, so a cluster there is a long wire. Leaves here
# take 12 sinks within 20 um.
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $tree_buffer \
  -root_buf $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Flops below a clock net, through tree buffers and clock gates
proc branch_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      lappend flops "[$inst getName]/CLK"
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend flops {*}[branch_flops $next]
      }
    }
  }
  return $flops
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

# New clock buffer in front of a pin, placed at the pin
proc buffer_pin {iterm source master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The tree starts at the clock mux's output
set root_net [$block findNet core_clock]
if {$root_net eq "NULL"} {
  error "cts: no net core_clock"
}

# Small gated branches
# Below a gate of a few flops the tree builder still puts two levels of
# buffers, which brings the gate's clock pin that much earlier and takes the
# time from its enable path (the order-queue entries' gates, whose enables come
# from the slot FIFOs across the band). A gate of up to 10 flops within
# 30 um (half perimeter) drives them directly instead. Spread wider, the
# flops came 100 ps late behind the gate's weak drive.
proc flop_span {flops} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [[$block findInst [file dirname $flop]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span / double([$block getDbUnitsPerMicron])}]
}
set flattened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set flops [branch_flops $gated_net]
  if {[llength $flops] == 0 || [llength $flops] > 10 || [flop_span $flops] > 30.0} continue
  # Tree buffers and the builder's dummy loads below the gate
  set buffers {}
  set pending [list $gated_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend buffers $load
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  if {[llength $buffers] == 0} continue
  foreach flop $flops {
    set clock_pin [[$block findInst [file dirname $flop]] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gated_net
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr flattened
}
puts "cts: $flattened small gated branches driven by their gate alone"

# A gate that drives its flops directly is an ICGx3: behind the RTL's ICGx1
# those flops' clock slew was 70 to 100 ps at TT (limit 60).
set strong_gate [$db findMaster ICGx3_ASAP7_75t_L]
set strengthened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set direct 1
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 0
    }
  }
  if {$direct && [$inst swapMaster $strong_gate]} {
    incr strengthened
  }
}
puts "cts: $strengthened gates that drive their flops directly made ICGx3"

set gate_flops {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  dict set gate_flops [$inst getName] [branch_flops [[$inst findITerm GCLK] getNet]]
}

# Gated branches
# The tree builder sets every clock gate at one arrival, however deep the
# tree below it, so the read ports' large gated branches came out 40 to 60 ps
# ahead of the other flops. A gate whose flops lie more than 12 ps ahead of
# the ungated flops gets a string of buffers in front of its clock pin, one
# for each 25 ps it lies ahead, in up to four rounds. A BUFx4f there takes 16
# to 20 ps, so the string falls short rather than overshoots.
set all_flops [branch_flops $root_net]
set gated {}
dict for {name flops} $gate_flops {
  foreach flop $flops {
    dict set gated $flop 1
  }
}
set ungated {}
foreach flop $all_flops {
  if {![dict exists $gated $flop]} {
    lappend ungated $flop
  }
}

set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
for {set round 0} {$round < 4} {incr round} {
  set target [mean_arrival $ungated]
  set added 0
  dict for {name flops} $gate_flops {
    if {[llength $flops] == 0} continue
    set ahead [expr {$target - [mean_arrival $flops]}]
    if {$ahead < 12.0} continue
    set clock_pin [[$block findInst $name] findITerm CLK]
    for {set count 0} {$count < max(1, round($ahead / 25.0))} {incr count} {
      buffer_pin $clock_pin [$clock_pin getNet] $delay_master \
        "clock_delay_${round}_${count}_[regsub -all {[^A-Za-z0-9]+} $name _]"
    }
    incr added
  }
  puts [format "cts: round %d, ungated flops at %.1f ps, %d gates delayed" $round $target $added]
  if {$added == 0} break
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set flop_mean [mean_arrival $all_flops]
puts [format "cts: %d flops, mean clock arrival %.1f ps" [llength $all_flops] $flop_mean]

# Scan order along the tree
# Chains were stitched by place before the tree existed, so neighbours in a
# chain often hang on branches 50 to 90 ps apart, and at FF thousands of
# QN to SI hops failed hold. Within each chain the flops are put in order of
# their clock net, the nets by place from south to north, so that most hops
# stay on one leaf. The first and last flop of a chain keep their places, and
# a synchronizer's second stage stays right behind its first.
proc scan_successor {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $load
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}
proc follows {first second} {
  return [expr {[[$second findITerm D] getNet] eq [[$first findITerm QN] getNet]}]
}
set reordered 0
for {set port 32} {$port < 44} {incr port} {
  set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set first ""
  foreach iterm [$in_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    }
  }
  if {$first eq ""} {
    error "cts: scan_in\[$port\] reaches no flop"
  }
  set chain [list $first]
  set next [scan_successor $first]
  while {$next ne ""} {
    lappend chain $next
    set next [scan_successor $next]
  }

  # Units: a flop, or a synchronizer's two stages. The chain's ends stay,
  # each with its partner stage if it has one.
  set last [expr {[llength $chain] - 1}]
  set head [list [lindex $chain 0]]
  if {[follows [lindex $chain 0] [lindex $chain 1]]} {
    lappend head [lindex $chain 1]
  }
  set tail [list [lindex $chain $last]]
  if {[follows [lindex $chain [expr {$last - 1}]] [lindex $chain $last]]} {
    set tail [list [lindex $chain [expr {$last - 1}]] [lindex $chain $last]]
  }
  set units {}
  for {set i [llength $head]} {$i < [llength $chain] - [llength $tail]} {incr i} {
    set inst [lindex $chain $i]
    set unit [list $inst]
    if {$i + 1 < [llength $chain] - [llength $tail] && [follows $inst [lindex $chain [expr {$i + 1}]]]} {
      incr i
      lappend unit [lindex $chain $i]
    }
    lassign [$inst getLocation] x y
    lappend units [list [[[$inst findITerm CLK] getNet] getName] $y $unit]
  }

  # Clock nets ordered by the mean height of their flops in this chain,
  # flops by height within a net (lsort keeps the order of equal keys)
  set height {}
  foreach unit $units {
    dict lappend height [lindex $unit 0] [lindex $unit 1]
  }
  set keyed {}
  foreach unit $units {
    set heights [dict get $height [lindex $unit 0]]
    set rank [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
    lappend keyed [list $rank {*}$unit]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -real -index 0 $keyed]

  # Stitch again: each unit's first SI to the QN of the unit before
  set previous [lindex $head end]
  foreach unit [concat [lmap entry $keyed {lindex $entry 3}] [list $tail]] {
    set si [[lindex $unit 0] findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    set previous [lindex $unit end]
  }
  incr reordered [llength $chain]
}
puts "cts: $reordered flops of the top's chains put in clock net order"

# Buffers left without loads by the new order go
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    if {[[$inst findITerm A] getNet] eq "NULL" || [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
    incr dead
  }
}
puts "cts: $dead buffers without loads removed"

# Tree nets to hang pins on, with the arrival at each net's driver and its
# place. Only nets with no clock gate above them serve, since an SRAM or a
# partition must never stop with some register group's enable.
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      lappend nets {*}[ungated_nets $next]
    }
  }
  return $nets
}
proc tree_taps {root_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taps {}
  foreach net [lrange [ungated_nets $root_net] 1 end] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^clock_(rclk|wclk|core_clk)_} [$driver getName]]} continue
      set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
      lassign [$driver getLocation] x y
      lappend taps [list $net $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $taps
}
set taps [tree_taps $root_net]
puts "cts: [llength $taps] ungated tree nets"

# Net whose driver's arrival plus the buffer's delay best meets the target.
# The wire from the driver adds about 0.002 ps per um squared on top of the
# buffer's own delay (M5 wire behind a BUFx12f), and each um also costs 0.1 ps,
# so that of two nets equally close in time the nearer wins. Nets up to 250 um
# away serve: the partitions need arrivals that only the trunk near the clock
# mux has, 170 um from the west partition's pin.
proc wire_delay {distance} {
  return [expr {0.002 * $distance * $distance}]
}
proc pick_tap {taps target own_delay x y} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > 250.0} continue
    set cost [expr {abs($arrival + $own_delay + [wire_delay $distance] - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# Partition clock insertion, from the view's clock tree arc at this corner
set view [open $::env(TOP_PC_LIB)]
set text [read $view]
close $view
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
  error "cts: no core_clk clock tree arc in $::env(TOP_PC_LIB)"
}
puts [format "cts: partition core_clk insertion %.1f ps" $insertion]

# Hung clock pins
# SRAM read clocks land on the flops' mean, so a read and its port register
# see one edge. Write clocks land 100 ps early, which is what the SRAM's
# 50 ps write hold needs against the partitions' burst data at FF
# (specification, Clocking): a 50 ps lead took 1,700 more hold buffers on
# the write data pins and the top to 52.2% at global route. A partition
# pin lands early by its own insertion, so that its flops meet the top's.
# A BUFx4 in front of each pin takes about 25 ps, the first guess for the
# buffer's own delay.
set hang_master [$db findMaster BUFx4f_ASAP7_75t_L]
set hung_buffers {}
foreach iterm $hung {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set offset [dict get [list rclk 0.0 wclk -100.0 core_clk [expr {-$insertion}]] $pin]
  set target [expr {$flop_mean + $offset}]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set tap [pick_tap $taps $target 25.0 $x $y]
  if {$tap eq ""} {
    error "cts: no tree net near [$inst getName]/$pin"
  }
  set name "clock_${pin}_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  buffer_pin $iterm [lindex $tap 0] $hang_master $name
  lappend hung_buffers [list $name "[$inst getName]/$pin" $offset]
}
detailed_placement
estimate_parasitics -placement

# Up to four more passes with each buffer's own delay, less its wire: a
# buffer that lands more than 8 ps off its target moves its input to a net
# that promises at least 5 ps better. The hung loads move the flops' mean and
# the nets' arrivals a little, so both are measured again each pass.
for {set pass 0} {$pass < 4} {incr pass} {
  set flop_mean [mean_arrival $all_flops]
  set taps [tree_taps $root_net]
  set moved 0
  foreach entry $hung_buffers {
    lassign $entry name pin offset
    set target [expr {$flop_mean + $offset}]
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {abs($arrival - $target) <= 8.0} continue
    set buffer [$block findInst $name]
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set source_arrival ""
    foreach tap $taps {
      if {[lindex $tap 0] eq [$input getNet]} {
        lassign $tap net source_arrival tap_x tap_y
      }
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set own_delay [expr {$arrival - $source_arrival - [wire_delay $distance]}]
    set tap [pick_tap $taps $target $own_delay $x $y]
    if {$tap eq "" || [lindex $tap 0] eq [$input getNet]} continue
    lassign $tap net source_arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set promised [expr {abs($source_arrival + $own_delay + [wire_delay $distance] - $target)}]
    if {$promised > abs($arrival - $target) - 5.0} continue
    $input disconnect
    $input connect [lindex $tap 0]
    incr moved
  }
  puts "cts: pass $pass, $moved hung clock buffers moved to another net"
  if {$moved == 0} break
  estimate_parasitics -placement
}

# Gates made late by hung pins
# A hung buffer on a net of a gate's delay string loads that string after it
# was sized: an SRAM read-clock buffer 80 um from the string in front of a
# settings gate gave the string's last BUFx4f 73.5 ps of slew and the ICGx1
# behind it 50 ps of delay, and so put the registers behind that gate 54.6 ps
# after the port registers' mean at SS (record 19; limit 47.06). Barring those
# nets as taps altogether left 352 of 1,516 and moved many other pins. So a
# gate whose flops land more than 20 ps after the ungated flops' mean sends
# the hung buffers on its string back to the tree net that feeds the string,
# and the rounds below delay them to their targets from there.
set ungated_mean [mean_arrival $ungated]
set relieved 0
dict for {name flops} $gate_flops {
  if {[llength $flops] == 0} continue
  set late [expr {[mean_arrival $flops] - $ungated_mean}]
  if {$late <= 20.0} continue
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set riders {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^clock_(rclk|wclk|core_clk)_} [[$iterm getInst] getName]]} {
        lappend riders $iterm
      }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  foreach iterm $riders {
    $iterm disconnect
    $iterm connect $net
  }
  if {[llength $riders]} {
    puts [format "cts: gate %s %.1f ps late, %d hung buffers moved to %s" $name $late [llength $riders] [$net getName]]
    incr relieved [llength $riders]
  }
}
puts "cts: $relieved hung buffers moved off late gates' delay strings"
if {$relieved} {
  estimate_parasitics -placement
}

# Late gates
# The rounds above round each string to whole buffers, and some overshoot.
# At global-route parasitics a gated branch also reads about 9 ps later
# against the flops' mean than here: the registers behind g_settings[2]'s
# control gate, with six BUFx4f in front, read +36.4 ps here and +45.7 ps
# there (trial of commit 33dee2d), and in run 19 a settings branch +51.4 ps
# at global route came out 54.6 ps after the port registers' mean at sign-off
# (limit 47.06). Trimming the strings there, on the routed estimate, broke the
# parasitic estimate (EST-0104), so it is done here: a gate whose latest flop
# lands more than 25 ps after the mean of all flops loses one BUFx4f of its
# string, nearest the gate, for each 19 ps beyond that. The latest flop
# counts, since the port-register skew is judged on each register against
# the mean of them all, gated or not. (Once the SRAM and partition pins hang
# on the tree, the ungated flops' mean lies 12 ps after that of all flops.)
# A gate whose flops spread wide keeps its string where trimming would take
# its earliest flop more than 25 ps ahead of the mean: trimmed on its latest
# flop alone, the read port's gate put 512 port registers 51.7 ps ahead at
# global route (trial of commit 4b7b501).
proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set flop_mean [mean_arrival $all_flops]
set trimmed 0
dict for {name flops} $gate_flops {
  if {[llength $flops] == 0} continue
  lassign [arrival_range $flops] earliest latest
  set late [expr {$latest - $flop_mean}]
  set early [expr {$flop_mean - $earliest}]
  if {$late <= 25.0} continue
  set gate [$block findInst $name]
  set count [expr {min(int(ceil(($late - 25.0) / 19.0)), int(floor((25.0 - $early) / 19.0)))}]
  set removed 0
  while {$removed < $count} {
    set net [[$gate findITerm CLK] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} break
    # Every load of the buffer, the gate and any hung clock buffer, moves to its input net
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  if {$removed} {
    puts [format "cts: gate %s, latest flop %.1f ps late, %d delay buffers removed" $name $late $removed]
    incr trimmed $removed
  }
}
puts [format "cts: flops' mean %.1f ps, %d delay buffers removed from late gates' strings" $flop_mean $trimmed]
if {$trimmed} {
  estimate_parasitics -placement
}

# Hung pins that land early
# The nets near an SRAM offer few arrivals, so a hung buffer on the best of
# them still landed up to 50 ps ahead of its target: write clocks came 54 to
# 127 ps ahead of the flops' mean against the 100 ps planned (record 11), and
# every ps beyond the target came out of the write-address paths from the slot
# FIFOs, which missed by 79 ps at global-route parasitics. A hung pin more than
# 10 ps ahead of its target gets a string of buffers in front of its buffer, one
# for each 18 ps it lies ahead, in up to three rounds. A BUFx4f there takes 16
# to 20 ps, so the string falls short rather than overshoots.
for {set round 0} {$round < 3} {incr round} {
  set flop_mean [mean_arrival $all_flops]
  set added 0
  foreach entry $hung_buffers {
    lassign $entry name pin offset
    set ahead [expr {$flop_mean + $offset - [get_property [get_pins $pin] arrival_max_rise]}]
    if {$ahead < 10.0} continue
    set input [[$block findInst $name] findITerm A]
    for {set count 0} {$count < max(1, int($ahead / 18.0))} {incr count} {
      buffer_pin $input [$input getNet] $delay_master "clock_early_${round}_${count}_$name"
    }
    incr added
  }
  puts [format "cts: early round %d, flops' mean %.1f ps, %d hung pins delayed" $round $flop_mean $added]
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# Tree buffers join the supplies
global_connect
check_placement -verbose

write_db $::env(TOP_OUTPUT)

# Arrivals at SS with placement parasitics
set arrivals {}
foreach flop $all_flops {
  lappend arrivals [get_property [get_pins $flop] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "cts: flops %d, clock arrival %.1f to %.1f ps, mean %.1f ps" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $all_flops]]
set flop_mean [mean_arrival $all_flops]
foreach entry $hung_buffers {
  lassign $entry name pin offset
  puts [format "cts: %s arrival less flop mean %.1f ps, target %.1f ps" $pin \
    [expr {[get_property [get_pins $pin] arrival_max_rise] - $flop_mean}] $offset]
}
report_clock_skew -setup
