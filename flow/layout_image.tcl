# Layout picture

# Check that the GUI is running
# Without -gui, openroad drops the display settings, highlights and labels
# silently and draws the plain layout.
if {![gui::enabled]} {
    utl::error FLW 953 "The layout picture needs openroad -gui."
}

# Read the kit's views and the layout
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Sort the standard cells into units
# A cell named after a unit belongs to it, and a cell that drives a clock net
# belongs to the clock tree. Every other cell joins the unit that names most
# of the nets on its signal pins, its output net counting twice and a tie
# going to the unit listed first. A cell with no named net then takes the
# unit most common among the cells it shares a net with, in rounds until
# nothing changes. Nets of more than 16 pins are left out of these rounds, so
# that the reset and scan-enable trees do not pull distant cells together.
set units {u_capture u_fft u_peak u_readout u_solver u_coef_out u_regs u_ring_node}
set neighbour_limit 16

proc unit_of {name} {
    set prefix [lindex [split $name .] 0]
    if {$prefix ne $name && $prefix in $::units} {
        return $prefix
    }
    return ""
}

proc strongest {tally} {
    set best ""
    set best_count 0
    foreach unit $::units {
        if {[dict exists $tally $unit] && [dict get $tally $unit] > $best_count} {
            set best $unit
            set best_count [dict get $tally $unit]
        }
    }
    return $best
}

# Collect the standard cells
# Spare cells are drawn as one mark a group, over the units.
set cells {}
set spare_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    if {[string match $::env(SPARE_PREFIX)* $name]} {
        lappend spare_cells $inst
        continue
    }
    lappend cells $name
    set unit($name) [unit_of $name]
    set votes($name) {}
    set nets_of($name) {}
}

# Count the votes of the named nets
set small_nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set net_unit [unit_of [$net getName]]
    set members {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![info exists unit($name)]} {
            continue
        }
        lappend members $name
        set weight [expr {[$iterm isOutputSignal] ? 2 : 1}]
        if {$type eq "CLOCK"} {
            if {$weight == 2 && $unit($name) eq ""} {
                set unit($name) clock
            }
        } elseif {$net_unit ne ""} {
            dict incr votes($name) $net_unit $weight
        }
    }
    if {$type ne "CLOCK" && [llength $members] > 1 && [llength $members] <= $neighbour_limit} {
        foreach name $members {
            lappend nets_of($name) [llength $small_nets]
        }
        lappend small_nets $members
    }
}

# Give each cell its strongest vote
set by_name 0
set by_nets 0
foreach name $cells {
    if {$unit($name) in $units} {
        incr by_name
    } elseif {$unit($name) eq "" && [dict size $votes($name)]} {
        set unit($name) [strongest $votes($name)]
        incr by_nets
    }
}

# Spread the units to the cells without votes
set by_neighbours 0
set open_cells [lmap name $cells {expr {$unit($name) eq "" ? $name : [continue]}}]
while {[llength $open_cells]} {
    set found {}
    foreach name $open_cells {
        set tally {}
        foreach index $nets_of($name) {
            foreach other [lindex $small_nets $index] {
                if {$unit($other) in $units} {
                    dict incr tally $unit($other)
                }
            }
        }
        set best [strongest $tally]
        if {$best ne ""} {
            lappend found $name $best
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {name best} $found {
        set unit($name) $best
        incr by_neighbours
    }
    set open_cells [lmap name $open_cells {expr {$unit($name) eq "" ? $name : [continue]}}]
}
puts "layout_image: [llength $cells] cells, $by_name by name, $by_nets by their nets,\
    $by_neighbours by their neighbours"

# Colour the units
# Highlight groups keep their own colours, so the legend repeats them. Blue is
# the darkest of them on black and goes to the clock tree and the rest.
set unit_colours {
    u_capture   2  #00ffff
    u_fft       8  #ffa500
    u_peak      3  #ff00ff
    u_readout   0  #00ff00
    u_solver    4  #ff0000
    u_coef_out  1  #ffff00
    u_regs      12 #ffc0cb
    u_ring_node 10 #bfff00
}
set other_group 7
set other_colour #0000ff
foreach {name_of_unit group colour} $unit_colours {
    set group_of($name_of_unit) $group
}
set cell_count {}
foreach name $cells {
    if {[info exists group_of($unit($name))]} {
        gui::highlight_inst $name $group_of($unit($name))
    } else {
        gui::highlight_inst $name $other_group
    }
    dict incr cell_count $unit($name)
}
foreach name_of_unit [list {*}$units clock ""] {
    set label [expr {$name_of_unit eq "" ? "rest" : $name_of_unit}]
    set number [expr {[dict exists $cell_count $name_of_unit] ? [dict get $cell_count $name_of_unit] : 0}]
    puts [format "layout_image: %-12s %6d cells" $label $number]
}

# Hide the supply grid, the routing, the halos and the fill cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Blockages/Placement" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Scale the text with the picture
set image_width $::env(IMAGE_WIDTH)
set text_size [expr {max(7, round($image_width / 80.0))}]
set line_height [expr {1.6 * $text_size * $die_width / $image_width}]

proc add_lines {x y lines} {
    set top [expr {$y + ([llength $lines] - 1) * $::line_height / 2}]
    foreach line $lines {
        add_label -position [list $x $top] -size $::text_size -color white $line
        set top [expr {$top - $::line_height}]
    }
}

# Outline and name the SRAMs
set sram_roles {
    u_cap_ram0 capture u_cap_ram1 capture u_win_ram window
    u_stage_ram0 "stage bank" u_stage_ram1 "stage bank"
    u_stage_ram2 "stage bank" u_stage_ram3 "stage bank"
    u_acc_ram accumulator
}
foreach {sram role} $sram_roles {
    set inst [$block findInst $sram.u_macro]
    if {$inst eq "NULL"} {
        utl::error FLW 950 "No SRAM instance $sram.u_macro in the layout."
    }
    gui::selection_add_inst [$inst getName]
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box getDY] / $dbu > 2.2 * $line_height} {
        add_lines $center_x $center_y [list $sram $role]
    } else {
        add_lines $center_x $center_y [list "$sram $role"]
    }
}

# Mark the keep-out
# The keep-out is the placement blockage at the die origin. A region over it,
# made in this session only, draws it as an outlined grey rectangle.
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    utl::error FLW 951 "No keep-out blockage at the die origin."
}
set region [odb::dbRegion_create $block keepout_marker]
odb::dbBox_create $region [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]
set keepout_width [expr {[$keepout xMax] / $dbu}]
set keepout_height [expr {[$keepout yMax] / $dbu}]
add_lines [expr {$keepout_width / 2}] [expr {$keepout_height / 2}] \
    [list keep-out "fuse bank" [format "%.2f x %.2f" $keepout_width $keepout_height]]

# Mark each spare-cell group at the centre of its cells
set spare_groups [dict create]
foreach inst $spare_cells {
    regexp "^($::env(SPARE_PREFIX)g\\d+)_" [$inst getName] -> group
    set box [$inst getBBox]
    dict lappend spare_groups $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
dict for {group places} $spare_groups {
    set xs {}
    set ys {}
    foreach {x y} $places {
        lappend xs $x
        lappend ys $y
    }
    add_label -position [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] -size $text_size -color white "\u25a0"
}
puts "layout_image: [dict size $spare_groups] spare-cell groups of [llength $spare_cells] cells"

# Draw the legend below the die
set entries {}
foreach {name_of_unit group colour} $unit_colours {
    lappend entries $name_of_unit $colour
}
lappend entries "clock tree and rest" $other_colour
if {[dict size $spare_groups] > 0} {
    lappend entries "spare-cell group" white
}
set entry_width [expr {$die_width / 5}]
set swatch_width [expr {1.2 * $line_height}]
set position 0
foreach {text colour} $entries {
    set x [expr {($position % 5) * $entry_width + $line_height / 2}]
    set y [expr {-(1 + $position / 5) * $line_height}]
    add_label -position [list $x $y] -anchor "left center" -size $text_size -color $colour "\u25a0"
    add_label -position [list [expr {$x + $swatch_width}] $y] -anchor "left center" \
        -size $text_size -color white $text
    incr position
}
set legend_height [expr {3 * $line_height}]

# Save the die and the legend
# save_image without -area writes nothing when no window is shown. The
# picture is then written again with a small palette to keep it small.
set image_file $::env(IMAGE_FILE)
set full_image [file rootname $image_file].full.png
save_image -width $image_width -area [list 0 [expr {-$legend_height}] $die_width $die_height] \
    $full_image
if {![file exists $full_image]} {
    utl::error FLW 952 "No picture written to $full_image."
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set comment "Drawn by flow/layout_image.tcl from [file tail $::env(DEF_FILE)]"
puts "layout_image: writing $image_file"
puts [exec $python [file dirname [info script]]/../scripts/png_palette.py $full_image $image_file \
    --comment $comment]
file delete $full_image
