# Clock tree of a layout, cell by cell

set netlist $::env(TREE_NETLIST)
set spef $::env(TREE_SPEF)
set out_file $::env(TREE_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

proc require {path} {
    if {![file isfile $path]} {
        puts "clock_tree: missing input $path"
        exit 2
    }
    return $path
}

# Read the typical corner
read_liberty [require $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $sram_macros {
    read_liberty [require $sram_dir/lib/${macro}_typ_1p20V_25C.lib]
}
read_lef [require $platform/lef/sg13g2_tech.lef]
read_lef [require $platform/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
    read_lef [require $sram_dir/lef/$macro.lef]
}
read_verilog [require $netlist]
link_design tical
read_spef [require $spef]

# Read the functional constraints with the tree built
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set here [pwd]
cd $::env(PROJECT_ROOT)
source [require constraints/tical_func.sdc]
cd $here
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Find each clock cell's power, level and sinks
# The clock's own activity is propagated through the gates, so a gated
# branch reads as if its gate were always open.
set cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
        dict set cells [get_full_name [$pin instance]] $pin
    }
}
with_output_to_variable text [list report_power -instances [get_cells [dict keys $cells]] -digits 9]
set power {}
foreach line [split $text \n] {
    if {[regexp {^\s*([-+.e0-9]+)\s+([-+.e0-9]+)\s+([-+.e0-9]+)\s+([-+.e0-9]+)\s+(\S+)$} $line -> internal switching leakage sum name]} {
        dict set power [string map {\\ {}} $name] [list $internal $switching $sum]
    }
}

# Write one line for each clock cell
set channel [open $out_file w]
puts $channel "instance master level sinks internal_mw switching_mw total_mw"
dict for {name pin} $cells {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set level 0
    set driver $pin
    while {1} {
        set inputs [get_pins -of_objects [$driver instance] -filter "direction == input"]
        set next {}
        foreach input $inputs {
            if {[llength [get_property $input clocks]] && [$input net] ne "NULL"} {
                foreach candidate [get_pins -quiet -of_objects [$input net] -filter "direction == output"] {
                    set next $candidate
                }
                break
            }
        }
        if {$next eq "" || $level > 40} break
        set driver $next
        incr level
    }
    set net [$pin net]
    set sinks 0
    if {$net ne "NULL"} {
        set sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    set figures [expr {[dict exists $power [string map {\\ {}} $name]] ? [dict get $power [string map {\\ {}} $name]] : {0 0 0}}]
    lassign $figures internal switching sum
    puts $channel [format "%s %s %d %d %.6f %.6f %.6f" [string map {\\ {}} $name] $master $level \
                       $sinks \
                       [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$sum * 1e3}]]
}
close $channel
puts "clock_tree: wrote [dict size $cells] clock cells to $out_file"
