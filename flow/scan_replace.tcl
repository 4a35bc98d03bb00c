# Scan flip-flop swap

# Replace each flip-flop by its scan twin
# The twin has the same data, clock, reset and output pins. Its scan data
# and scan enable pins stay open until the chains are stitched after the
# first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    incr swapped
}
global_connect
puts "Scan: $swapped flip-flops swapped for scan flip-flops"

# Find any register that has no scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master_name] || [string match sg13g2_dl\[hl\]* $master_name]} {
        utl::error FLW 921 "[$inst getName] ($master_name) has no scan twin."
    }
}
