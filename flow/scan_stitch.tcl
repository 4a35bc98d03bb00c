# Scan chain stitching by location

set block [ord::get_db_block]
set main_chains 7
set ring_chain 7

# Follow a clock pin back to its port
# The walk passes through buffers, inverters and clock gates.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# The flip-flop whose data pin an output drives, if it is the only load
proc single_flop_load {inst} {
    set net [[$inst findITerm Q] getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        return [[lindex $loads 0] getInst]
    }
    return ""
}

# Order flip-flops as a serpentine through bands of four rows
# direction is -1 for north to south and 1 for south to north.
proc serpentine {flops direction} {
    set band_height [expr {4 * 3780}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$direction * ($y / $band_height)}]
        lappend keyed [list $band $x $inst]
    }
    set ordered {}
    set turn 0
    foreach band [lsort -unique -integer [lmap entry $keyed {lindex $entry 0}]] {
        set row [lsearch -all -inline -index 0 -integer $keyed $band]
        set row [lsort -integer -index 1 [expr {$turn ? "-decreasing" : "-increasing"}] $row]
        lappend ordered {*}[lmap entry $row {lindex $entry 2}]
        set turn [expr {!$turn}]
    }
    return $ordered
}

# Sort the scan flip-flops by clock domain
set main_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_port_of [$inst findITerm CLK]] {
        clk {lappend main_flops $inst}
        ring_clk {lappend ring_flops $inst}
        default {utl::error FLW 931 "[$inst getName] is clocked by neither clk nor ring_clk."}
    }
}
puts "Scan: [llength $main_flops] clk and [llength $ring_flops] ring_clk flip-flops"

# Split the clk flip-flops into stripes of equal count
# Each chain runs south through the west half of its stripe and back north
# through the east half, so it starts and ends near the north edge.
set by_x [lsort -integer -index 0 [lmap inst $main_flops {list [lindex [$inst getLocation] 0] $inst}]]
set chains {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $main_chains}]
    set last [expr {($chain + 1) * [llength $by_x] / $main_chains - 1}]
    set stripe [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
    set half [expr {[llength $stripe] / 2}]
    lappend chains [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] -1] [serpentine [lrange $stripe $half end] 1]]
}
set by_x [lsort -integer -index 0 [lmap inst $ring_flops {list [lindex [$inst getLocation] 0] $inst}]]
set half [expr {[llength $by_x] / 2}]
lappend chains [concat \
    [serpentine [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}] -1] \
    [serpentine [lmap entry [lrange $by_x $half end] {lindex $entry 1}] 1]]

# Keep each synchronizer's first stage just ahead of its second stage
# A first stage samples a constant or, through a few gates at most, another
# domain. Its output must reach nothing but the second stage, so no chain
# may continue from it elsewhere or end on it. The first stage joins the
# chain of its second stage.
set domain {}
foreach inst $main_flops {dict set domain $inst clk}
foreach inst $ring_flops {dict set domain $inst ring_clk}
# Collect the flip-flops that reach an input through a few gates
# Buffers and inverters do not count towards the depth.
proc cone_drivers {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
            continue
        }
        set step [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] ? 0 : 1}]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[cone_drivers $input [expr {$depth - $step}]]
            }
        }
    }
    return $found
}

set pairs {}
foreach inst [concat $main_flops $ring_flops] {
    set data [$inst findITerm D]
    set direct [lmap term [[$data getNet] getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
    set sampled [expr {[llength $direct] && [string match sg13g2_tie* [[[lindex $direct 0] getMaster] getName]]}]
    foreach driver [cone_drivers $data 6] {
        if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} {
            set sampled 1
        }
    }
    if {$sampled} {
        set second [single_flop_load $inst]
        if {$second ne ""} {
            lappend pairs $inst $second
        }
    }
}
foreach {first second} $pairs {
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        lset chains $chain [lsearch -all -inline -not -exact [lindex $chains $chain] $first]
    }
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set order [lindex $chains $chain]
        set position [lsearch -exact $order $second]
        if {$position >= 0} {
            lset chains $chain [linsert $order $position $first]
        }
    }
}
puts "Scan: [expr {[llength $pairs] / 2}] synchronizer first stages placed ahead of their second stage"

# Find the scan enable net behind the port buffer
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}
set enable_net [port_net $block scan_en]
set loads [lmap term [$enable_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set enable_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $report "$chain [$inst getName]"
    }

    # Drive scan_out through a buffer from the last flip-flop
    # The buffer replaces the tie cell that held the port low, and stands
    # at the pin so that the port sees a cell of its own.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$output getNet]
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        $output disconnect
        set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        $output connect $port_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        set pin_box [$output getBBox]
        $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 10000}]
        $buffer setPlacementStatus PLACED
    }
    set domain_name [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    puts "Scan: chain $chain has [llength $order] $domain_name flip-flops"
}
close $report

# Remove the tie cells that drove the scan outputs
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Connect the supplies of the new buffers
global_connect
