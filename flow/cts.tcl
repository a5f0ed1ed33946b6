# ============================================================================
# cts.tcl    Clock trees and timing repair behind them
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Views at the slow and fast corners
# ----------------------------------------------------------------------------

read_stage place_detail {slow fast}

# Clock wires are estimated on M5, where the upper levels run, not at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { expr {double($value) / $::dbu} }

proc centre_of {object} {
    set box [$object getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    [$::block findBTerm $name] getNet
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------

set tree_buffers   {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set root_buffer    BUFx12_ASAP7_75t_L
set lane_buffer    BUFx12_ASAP7_75t_L
set lane_inverter  INVx3_ASAP7_75t_SL
set lane_port_buf  BUFx6f_ASAP7_75t_SL
set lane_delay     BUFx2_ASAP7_75t_SL
set lane_delays    3
set axi_delay      BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# SRAM clock pins off the trees
# ----------------------------------------------------------------------------

# The builder would put the macros on a tree of their own. They are hung on
# the register trees once these stand, at a chosen lead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {core_clk axi_clk}} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# A gate that clocks only macros leaves the trees as well. An ICGx1 cannot
# drive two macro clock pins at the kit's clock slew, so it drives them
# through a buffer beside them, and gate and buffer are hung on the tree
# together.
set sram_buffer BUFx12_ASAP7_75t_L
set macro_gates {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set pins {}
            break
        }
        lappend pins $iterm
    }
    if {![llength $pins]} continue
    set input [$inst findITerm CLK]
    set clock [[$input getNet] getName]
    if {$clock ni {core_clk axi_clk}} {
        puts stderr "cts: macro clock gate [$inst getName] is clocked from $clock"
        exit 1
    }
    $input disconnect

    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [centre_of $iterm] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set index [dict size $macro_gates]
    set net [odb::dbNet_create $block macro_clock$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] macro_clock_buffer$index]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - 1.0}]]
    $inst setPlacementStatus PLACED
    dict set macro_gates $inst [list $clock $buffer [lindex $pins 0]]
}
puts "cts: [dict size $macro_gates] clock gates drive macros only"

# ----------------------------------------------------------------------------
# Egress lane clusters
# ----------------------------------------------------------------------------

# The flop behind a port, through its output buffer and inverter
proc output_flop {port} {
    set net [port_net $port]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Synthesis shares one inverter between both forwarded clocks. Each lane gets
# its own, on the leaf that clocks the lane's output flops, so that clock and
# data part only at the last stage.
set forward_cells {}
set lane_data_nets {}
set old_nets {}
foreach lane {0 1} {
    set flops {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^tx_(data|valid|frame)$lane" [$bterm getName]]} continue
        set flop [output_flop [$bterm getName]]
        if {$flop eq "NULL"} {
            puts stderr "cts: no output flop behind [$bterm getName]"
            exit 1
        }
        lappend flops $flop
    }
    if {[llength $flops] != 66} {
        puts stderr "cts: [llength $flops] output flops on lane $lane, want 66"
        exit 1
    }

    set port_buffer [[driver_of [port_net tx_clk$lane]] getInst]
    lappend old_nets [[[$port_buffer findITerm A] getNet] getName]
    lassign [centre_of $port_buffer] port_x port_y

    set x 0.0
    set y 0.0
    foreach flop $flops {
        lassign [centre_of $flop] flop_x flop_y
        set x [expr {$x + $flop_x / 66}]
        set y [expr {$y + $flop_y / 66}]
    }

    set leaf_net [odb::dbNet_create $block tx_leaf$lane]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $lane_buffer] tx_leaf_buffer$lane]
    [$leaf findITerm A] connect [port_net core_clk]
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation [ord::microns_to_dbu [expr {$x - 2.0}]] [ord::microns_to_dbu $y]
    $leaf setPlacementStatus PLACED
    foreach flop $flops {
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect $leaf_net
    }

    set inverted [odb::dbNet_create $block tx_inverted$lane]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $lane_inverter] tx_invert$lane]
    [$inverter findITerm A] connect $leaf_net
    [$inverter findITerm Y] connect $inverted
    $inverter setLocation [ord::microns_to_dbu [expr {$port_x - 3.0}]] [ord::microns_to_dbu $port_y]
    $inverter setPlacementStatus PLACED
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $inverted
    $port_buffer swapMaster [[ord::get_db] findMaster $lane_port_buf]

    lappend forward_cells $leaf $inverter $port_buffer
    foreach bterm [$block getBTerms] {
        if {![regexp "^tx_(data|valid|frame)$lane" [$bterm getName]]} continue
        set net [$bterm getNet]
        while {[set driver [driver_of $net]] ne "NULL"} {
            lappend forward_cells [$driver getInst]
            lappend lane_data_nets $net
            if {[regexp {^SDF} [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    dict set lane_nets $lane $leaf_net
}

# The shared inverter and the buffer to lane 1 now drive nothing.
proc remove_unloaded {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set inst [[driver_of $net] getInst]
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} return
    set input [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unloaded $input
}
foreach name [concat $old_nets [lreverse $old_nets]] {
    remove_unloaded $name
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The builder grows every tree from its port, and core_clk through the clock
# gates, whose branches it balances against the free ones. A root under the
# pin with a trunk towards the load centre, built ahead of the builder, cost
# 12 to 51 ps of insertion, and with the trunk's end named to the builder the
# branches behind the gates went unbalanced.
set_cts_config -skip_nets [dict values $lane_nets]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -max_skew $tree_skew -apply_ndr none

# Nets of a tree from its port, through its buffers but not its clock gates:
# trunk first, leaves last
proc tree_nets {port} {
    set nets {}
    set queue [list [port_net $port]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master] && [regexp {^(clkbuf_|axi_clk_delay)} [$inst getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# A leaf drives registers, and with gates 1 also clock gates.
proc is_leaf {net {gates 0}} {
    set pattern [expr {$gates ? {^(SDF|ICG)} : {^SDF}}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"
            && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# rx lane trees
# ----------------------------------------------------------------------------

# Each rx_clkN drives its 66 capture flops beside its pin by a tree of one or
# two levels (specification, section Clock trees). The builder can grow more
# levels over flops packed within a few um of the pin: on run P1's 2.0 it
# gave rx_clk1 six, three of them single buffers in a row, and 159 ps of
# insertion at SS against the 100 allowed. Every buffer between the root
# buffer and the leaf buffers is taken out, and the leaves hang on the root.
proc rx_root {lane} {
    foreach iterm [[port_net rx_clk$lane] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
}

foreach lane {0 1} {
    set root_net [[[rx_root $lane] findITerm Y] getNet]
    set nets [tree_nets rx_clk$lane]
    set inner {}
    foreach net [lrange $nets 1 end] {
        if {$net eq $root_net} continue
        if {[is_leaf $net]} {
            set input [[driver_of $net] getInst]
            set pin [$input findITerm A]
            if {[$pin getNet] ne $root_net} {
                $pin disconnect
                $pin connect $root_net
            }
        } else {
            lappend inner $net
        }
    }
    foreach net $inner {
        set inst [[driver_of $net] getInst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set leaves [expr {[llength [$root_net getITerms]] - 1}]
    puts "cts: rx_clk$lane tree, root and $leaves leaves, [llength $inner] inner buffers taken out"
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
foreach net [tree_nets core_clk] {
    if {[is_leaf $net 1]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
}
puts "cts: $trunk trunk nets at double width and spacing"

# ----------------------------------------------------------------------------
# Forwarded clock delay
# ----------------------------------------------------------------------------

# The forwarded clock waits after its inverter for about as long as the
# data's clock-to-output, so that the tx window keeps margin on both sides at
# both corners. The lane's data cells are kept as they are, or repair would
# undo the match.
foreach lane {0 1} {
    set port_buffer [[driver_of [port_net tx_clk$lane]] getInst]
    lassign [centre_of $port_buffer] x y
    for {set stage 0} {$stage < $lane_delays} {incr stage} {
        set delay [insert_buffer -net tx_inverted$lane -buffer_cell $lane_delay -location [list [expr {$x - 1.5 - $stage}] $y] \
                       -buffer_name tx_delay${lane}_$stage -net_name tx_delayed${lane}_$stage]
        lappend forward_cells [$block findInst [get_full_name $delay]]
    }
}
foreach inst $forward_cells {
    set_dont_touch [get_cells [$inst getName]]
}

# Hold repair pads a net between two kept cells unless the net is kept too,
# and each pad lengthens the window's data path.
foreach net $lane_data_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Timing behind the trees
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# axi_clk's tree is delayed at its root to core_clk's mean arrival, so that
# the crossings see only the skew.
set core_mean [mean_clock_arrival core_clk slow]
set axi_mean  [mean_clock_arrival axi_clk slow]
puts [format "cts: mean arrival at SS, core_clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
set axi_root [port_net axi_clk]
lassign [centre_of [lindex [$axi_root getBTerms] 0]] x y
set stage 0
while {$core_mean - $axi_mean > 10} {
    set delay [insert_buffer -net [$axi_root getName] -buffer_cell $axi_delay -location [list $x [expr {$y - 3.0 - $stage}]] \
                   -buffer_name axi_clk_delay$stage -net_name axi_clk_delayed$stage]
    incr stage
    estimate_parasitics -placement
    set axi_mean [mean_clock_arrival axi_clk slow]
    puts [format "cts: %d delay buffers on axi_clk, mean arrival %.1f ps" $stage $axi_mean]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

proc mean_arrival {pins scene clock} {
    set times {}
    foreach pin $pins {
        sta::with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

# Nets of a clock's tree that feed other tree cells, with the arrival at
# their driver at SS
proc tree_feeders {clock} {
    set feeders {}
    foreach net [tree_nets $clock] {
        if {$net in [dict values $::lane_nets]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        dict set feeders [$net getName] [list $inst [mean_arrival [list [get_pins [$inst getName]/Y]] slow $clock]]
    }
    return $feeders
}

# The feeder within reach of a point whose arrival lies closest to a target
proc nearest_feeder {feeders x y target reach} {
    set best ""
    set best_cost inf
    dict for {name item} $feeders {
        lassign $item inst arrival
        lassign [centre_of $inst] feeder_x feeder_y
        set distance [expr {abs($feeder_x - $x) + abs($feeder_y - $y)}]
        if {$distance > $reach} continue
        set cost [expr {abs($target - $arrival) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    return $best
}

# SRAM inputs need about 50 ps of hold at every corner, and the paths into
# and out of the macros have over 300 ps of setup to spare. The SRAM clock
# pins therefore lead their registers' mean arrival by sram_lead at SS (a
# setting of the variant), which saves the hold cells. Each macro gets a
# buffer of its own beside its pin, fed from the nearby tree net whose
# arrival suits it. A gated macro pair's gate takes the buffer's place, and
# its stage runs through both cells.
set sram_nets   {}
set sram_pins   {}
foreach item $macro_clocks {
    lassign $item iterm clock
    set inst [$iterm getInst]
    set key "[$inst getName] $clock"
    if {![dict exists $sram_nets $key]} {
        lassign [centre_of $iterm] pin_x pin_y
        set index [dict size $sram_nets]
        set net [odb::dbNet_create $block sram_clock$index]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer$index]
        [$buffer findITerm Y] connect $net
        $buffer setLocation [ord::microns_to_dbu [expr {$pin_x - 2.0}]] [ord::microns_to_dbu $pin_y]
        $buffer setPlacementStatus PLACED
        dict set sram_nets $key $net
        dict set sram_pins $key [list [$buffer findITerm A] $clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]] 15.0]
    }
    $iterm connect [dict get $sram_nets $key]
}
dict for {gate item} $macro_gates {
    lassign $item clock buffer iterm
    dict set sram_pins "[$gate getName] $clock" \
        [list [$gate findITerm CLK] $clock [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 40.0]
}

# The buffer's own stage, wire from the feeder included, is measured each
# round and the feeder chosen again. A gate and its buffer take about 25 ps
# more than a buffer alone, and near the die's corners no tree net within
# 80 um arrives early enough for them, so gates look further.
set gate_reach 130.0
set feeders [dict create core_clk [tree_feeders core_clk] axi_clk [tree_feeders axi_clk]]
set means   [dict create core_clk [mean_clock_arrival core_clk slow] axi_clk [mean_clock_arrival axi_clk slow]]
for {set round 0} {$round < 3} {incr round} {
    dict for {key item} $sram_pins {
        lassign $item input clock pin stage
        lassign [centre_of [$input getInst]] x y
        set target [expr {[dict get $means $clock] - $sram_lead - $stage}]
        set reach [expr {[regexp {^ICG} [[[$input getInst] getMaster] getName]] ? $gate_reach : 80.0}]
        set feeder [nearest_feeder [dict get $feeders $clock] $x $y $target $reach]
        if {$feeder eq ""} {
            puts stderr "cts: no $clock tree net within $reach um of [lindex $key 0]"
            exit 1
        }
        $input disconnect
        $input connect [$block findNet $feeder]
        dict set sram_pins $key [list $input $clock $pin $stage $feeder]
    }
    estimate_parasitics -placement
    set offsets {}
    dict for {key item} $sram_pins {
        lassign $item input clock pin stage feeder
        set arrival [mean_arrival [list $pin] slow $clock]
        set stage [expr {$arrival - [lindex [dict get $feeders $clock $feeder] 1]}]
        dict set sram_pins $key [list $input $clock $pin $stage]
        dict set pin_offsets $key [expr {$arrival - [dict get $means $clock]}]
        dict lappend offsets $clock [dict get $pin_offsets $key]
    }
}
dict for {key item} $sram_pins {
    lassign $item input clock pin stage
    puts [format "cts: %s on %s, stage %.1f ps, clock pin %+.1f ps from the registers' mean at SS" [lindex $key 0] \
              [[$input getNet] getName] $stage [dict get $pin_offsets $key]]
}
dict for {clock values} $offsets {
    puts [format "cts: %d SRAM buffers and gates on %s, clock pins %+.1f to %+.1f ps from the registers' mean at SS" [llength $values] \
              $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# rx lane roots
# ----------------------------------------------------------------------------

# Each lane's capture flops launch into core_clk registers whose clock comes
# about 250 ps after the pin at SS, and that crossing's hold takes 158 ps of
# uncertainty, so a few ps more insertion on the rx side spare hold cells
# on all 128 crossing paths. Each rx root buffer is therefore the smallest
# of rx_root_sizes whose flops' mean insertion at SS stays within
# rx_insertion_aim and whose leaf inputs' slew stays within lane_leaf_slew;
# the first size stands if none does.
# The tree keeps its two levels, and the ingress hold at FF keeps 120 ps
# less the insertion (specification, section Clock trees).
foreach lane {0 1} {
    set root [rx_root $lane]
    set root_net [[$root findITerm Y] getNet]
    set flops {}
    set leaf_inputs {}
    foreach net [tree_nets rx_clk$lane] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^SDF} [[$inst getMaster] getName]]} {
                lappend flops [get_pins [$inst getName]/CLK]
            } elseif {$net eq $root_net} {
                lappend leaf_inputs [get_pins [$inst getName]/A]
            }
        }
    }
    set port_arrival [mean_arrival [list [get_ports rx_clk$lane]] slow rx_clk$lane]
    set choice [lindex $rx_root_sizes 0]
    set chosen {}
    foreach size $rx_root_sizes {
        $root swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set insertion [expr {[mean_arrival $flops slow rx_clk$lane] - $port_arrival}]
        set slew 0.0
        foreach pin $leaf_inputs {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {[llength $chosen] && ($insertion > $rx_insertion_aim || $slew > $lane_leaf_slew)} break
        set choice $size
        set chosen [list $insertion $slew]
    }
    $root swapMaster [[ord::get_db] findMaster $choice]
    estimate_parasitics -placement
    set_dont_touch [get_cells [$root getName]]
    puts [format "cts: rx_clk%d root %s, flops %.1f ps after the pin at SS, leaf input slew %.1f ps" \
              $lane $choice {*}$chosen]
}

# ----------------------------------------------------------------------------
# Egress lane leaves
# ----------------------------------------------------------------------------

# In shift the egress outputs are held against core_clk's mean, so a lane
# whose flops are clocked early needs hold cells ahead of its output buffers,
# and those lengthen the func window's data path. Each lane's leaf is
# therefore fed from the tree net nearby whose arrival suits it best and
# sized so that its flops see core_clk's mean at SS and FF or up to
# lane_late after it. The forwarded clock comes from the same leaf, so the
# func window stays as it was. Where the variant names a lane feed, the leaf
# hangs on that chain instead of a nearby tree net.
set lane_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set lane_late  6.0

# The leaf's own stage is measured each round and the feeder chosen again.
set feeders [tree_feeders core_clk]
set core_mean [mean_clock_arrival core_clk slow]

# Feed point of B's lanes: the deepest core_clk tree net, no deeper than
# lane_feed_level, above the clock pins of nearly all registers that launch
# into the lanes' output flops, so that those paths keep their
# reconvergence credit down to it
if {[llength $lane_feed]} {
    set parents [dict create]
    foreach net [tree_nets core_clk] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^clkbuf_} [[$iterm getInst] getName]]} {
                dict set parents [[[$iterm getInst] findITerm Y] getNet] $net
            }
        }
    }
    set data_pins {}
    foreach lane {0 1} {
        foreach iterm [[dict get $lane_nets $lane] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
                lappend data_pins [get_pins [[$iterm getInst] getName]/D]
            }
        }
    }
    set cover    [dict create]
    set launches 0
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        if {![regexp {^(.*)/CLK$} [get_full_name $start] -> name]} continue
        incr launches
        set net [[[$block findInst $name] findITerm CLK] getNet]
        while {![dict exists $parents $net] && [set driver [driver_of $net]] ne "NULL"} {
            set input [expr {[regexp {^ICG} [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]
            set net [[[$driver getInst] findITerm $input] getNet]
        }
        while {[dict exists $parents $net]} {
            dict incr cover [$net getName]
            set net [dict get $parents $net]
        }
    }
    set feed_net ""
    set depth -1
    dict for {name count} $cover {
        set level 0
        for {set net [$block findNet $name]} {[dict exists $parents $net]} {set net [dict get $parents $net]} { incr level }
        if {$count >= $lane_feed_share * $launches && $level > $depth && $level <= $lane_feed_level} {
            set feed_net [$block findNet $name]
            set depth $level
        }
    }
    if {$feed_net eq ""} {
        puts stderr "cts: no core_clk tree net at level $lane_feed_level or above lies above $lane_feed_share of the $launches registers that launch into the tx lanes"
        exit 1
    }
    lassign [centre_of [[driver_of $feed_net] getInst]] feed_x feed_y
    puts [format "cts: tx lanes fed from %s, level %d, above %d of %d launching registers" \
              [$feed_net getName] $depth [dict get $cover [$feed_net getName]] $launches]
}
# Leaf sizes by drive, each tried on the leaf in turn. A size is taken
# only when its flops' clock slew at SS stays within lane_leaf_slew; among
# those, the smallest that is neither early nor late at either corner, else
# the one nearest that window. The leaf keeps that size, which comes back
# with its offsets at SS and FF, distance from the window, earliness and
# slew.
proc size_leaf {leaf flops} {
    global lane_sizes lane_late lane_leaf_slew
    set choices {}
    foreach size $lane_sizes {
        $leaf swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set slew 0.0
        foreach pin $flops {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$slew > $lane_leaf_slew} continue
        set offsets {}
        foreach scene {slow fast} {
            lappend offsets [expr {[mean_arrival $flops $scene core_clk] - [mean_clock_arrival core_clk $scene]}]
        }
        set early [expr {max(0.0, -[tcl::mathfunc::min {*}$offsets])}]
        set late  [expr {max(0.0, [tcl::mathfunc::max {*}$offsets] - $lane_late)}]
        lappend choices [list $size {*}$offsets [expr {$early + $late}] $early $slew]
        if {$early + $late == 0.0} break
    }
    if {![llength $choices]} {
        puts stderr "cts: no leaf size keeps the clock slew at [$leaf getName]'s flops within $lane_leaf_slew ps"
        exit 1
    }
    set item [lindex [lsort -real -index 3 $choices] 0]
    $leaf swapMaster [[ord::get_db] findMaster [lindex $item 0]]
    estimate_parasitics -placement
    return $item
}

foreach lane {0 1} {
    set leaf [$block findInst tx_leaf_buffer$lane]
    lassign [centre_of $leaf] leaf_x leaf_y
    unset_dont_touch [get_cells tx_leaf_buffer$lane]
    $leaf swapMaster [[ord::get_db] findMaster $lane_buffer]
    set flops {}
    foreach iterm [[dict get $lane_nets $lane] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [get_pins [[$iterm getInst] getName]/CLK]
        }
    }

    if {[llength $lane_feed]} {
        # Feed path east or west from the feed point, then north or south to the
        # leaf, the last cell beside it
        set path [list $feed_x $feed_y [expr {$leaf_x - 3.0}] $feed_y [expr {$leaf_x - 3.0}] $leaf_y]
        set length 0.0
        set legs {}
        for {set corner 0} {$corner < [llength $path] - 2} {incr corner 2} {
            lassign [lrange $path $corner [expr {$corner + 3}]] x0 y0 x1 y1
            set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            lappend legs [list $x0 $y0 $x1 $y1 $leg]
            set length [expr {$length + $leg}]
        }
        set masters [dict get $lane_feed $lane]
        set net     $feed_net
        set index   0
        foreach master $masters {
            set along [expr {$length * ($index + 1) / double([llength $masters])}]
            foreach leg $legs {
                lassign $leg x0 y0 x1 y1 leg_length
                if {$along <= $leg_length || $leg eq [lindex $legs end]} break
                set along [expr {$along - $leg_length}]
            }
            set share [expr {$leg_length > 0 ? min(1.0, $along / $leg_length) : 1.0}]
            set x [expr {$x0 + ($x1 - $x0) * $share}]
            set y [expr {$y0 + ($y1 - $y0) * $share}]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] tx_feed_buffer${lane}_$index]
            set next [odb::dbNet_create $block tx_feed${lane}_$index]
            $next setSigType CLOCK
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $next
            $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $cell setPlacementStatus PLACED
            assign_ndr -ndr clock_trunk -net [$next getName]
            set_dont_touch [get_cells [$cell getName]]
            set net $next
            incr index
        }
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $net
        set best $net
        set item [size_leaf $leaf $flops]
    } else {
        set leaf_stage 25.0
        set tried {}
        for {set round 0} {$round < 4} {incr round} {
            set best [nearest_feeder $feeders $leaf_x $leaf_y [expr {$core_mean + $lane_late / 2 - $leaf_stage}] 80.0]
            if {$best eq ""} {
                puts stderr "cts: no core_clk tree net within 80 um of tx lane $lane's leaf"
                exit 1
            }
            if {$best in $tried} break
            lappend tried $best
            set input [$leaf findITerm A]
            $input disconnect
            $input connect [$block findNet $best]
            estimate_parasitics -placement
            set leaf_stage [expr {[mean_arrival $flops slow core_clk] - [lindex [dict get $feeders $best] 1]}]
        }
        set best [$block findNet $best]
        set item [size_leaf $leaf $flops]
    }
    set choice [lindex $item 0]

    set_dont_touch [get_cells tx_leaf_buffer$lane]
    puts [format "cts: tx lane %d leaf %s on %s, flops %+.1f ps at SS and %+.1f ps at FF from core_clk's mean, clock slew %.1f ps at SS" \
              $lane $choice [$best getName] [lindex $item 1] [lindex $item 2] [lindex $item 5]]
    foreach scene {slow fast} {
        sta::with_output_to_variable text {
            report_arrival -scene $scene -digits 3 tx_leaf_buffer$lane/Y
        }
        if {[regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text -> rise]
            && [regexp {\(core_clk v\) r ---:--- f [-\d.]+:([-\d.]+)} $text -> fall]} {
            set fall [expr {$fall - [sta::time_sta_ui [lindex [[lindex [get_clocks core_clk] 0] waveform] 1]]}]
            puts [format "cts: tx lane %d leaf output at %s, rise %.1f ps, fall %.1f ps, fall after rise %+.1f ps" \
                      $lane $scene $rise $fall [expr {$fall - $rise}]]
        }
    }
}

source [file join [file dirname [info script]] scan_order.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The SDC is read again, so that the port delays follow the balanced trees.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup
# A margin covers what extraction and a corner alone move hold by.
repair_timing -hold -hold_margin 10

# Shift has its own hold checks, since every clock is created at its pin
# with aligned edges. Func stays loaded beside it, so that padding is held to
# func setup as well.
add_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement

if {[catch {check_placement -verbose -report_file_name $build/reports/cts.placement.txt}]} {
    puts stderr "cts: illegal placement, see $build/reports/cts.placement.txt"
    exit 1
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr fast }
}
set share [expr {100.0 * $fast / $cells}]
puts [format "cts: %d cells, %.1f%% SLVT" $cells $share]
if {$share > 32.0} {
    puts stderr [format "cts: %.1f%% of cells are SLVT, over 32%%" $share]
    exit 1
}

report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
write_stage cts 1
