# Scan flops in place of the plain ones, each with its enable on the scan enable port
#
# This runs ahead of the power grid, since the stock scan replacement crashes on this kit
# once a grid is built. A scan flop keeps the name, nets and place of the flop it replaces.
# Its scan data pin stays open until the chains are stitched after global placement.

source flow/common.tcl

read_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "$name.plain"
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $plain]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}
puts "scan: $swapped flops swapped"

write_stage scan
