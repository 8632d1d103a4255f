# Metal-only ECO round on the routed level, from its edit list (ECO_EDITS)

source flow/common.tcl

set ::clock_tree_built 1
read_stage final
set block [ord::get_db_block]

# edit list
# Lines are read as words, not as Tcl, so that names keep the backslashes that the DEF gives
# them. Every edit is checked before the first one is made.
set edits {}
set file [open $::env(ECO_EDITS)]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {![llength $words]} {
        continue
    }
    set where "$::env(ECO_EDITS):$number"
    switch -- [lindex $words 0] {
        net {
            if {[llength $words] != 2} {
                error "$where: net takes a name"
            }
        }
        connect {
            if {[llength $words] != 4} {
                error "$where: connect takes an instance, a pin and a net"
            }
        }
        disconnect {
            if {[llength $words] != 3} {
                error "$where: disconnect takes an instance and a pin"
            }
        }
        default {
            error "$where: unknown edit [lindex $words 0]"
        }
    }
    lappend edits [list $where {*}$words]
}
close $file

set new_nets {}
foreach edit $edits {
    lassign $edit where kind name pin net
    if {$kind eq "net"} {
        if {[$block findNet $name] ne "NULL" || $name in $new_nets} {
            error "$where: net $name exists"
        }
        lappend new_nets $name
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$where: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        error "$where: $name has no signal pin $pin"
    }
    if {$kind eq "connect" && $net ni $new_nets} {
        set target [$block findNet $net]
        if {$target eq "NULL"} {
            error "$where: no net $net"
        }
        if {[$target getSigType] in {POWER GROUND}} {
            error "$where: $net is a supply net"
        }
    }
}
puts "eco: [llength $edits] edits from $::env(ECO_EDITS)"

# The routing layers and adjustments are those of the global route, so that the touched nets
# get the same room.
if {![info exists clock_layers]} {
    set clock_layers $signal_layers
}
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# edits
# Spare cells and their tie nets are dont_touch, which forbids any change of connection, so
# the flag is lifted around each edit and set back after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched $old
    }
    if {$net ne ""} {
        $iterm connect $net
        lappend ::touched $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# An empty list runs the router too, which then finds nothing to do.
set touched {}
global_route -start_incremental
foreach edit $edits {
    lassign $edit where kind name pin net
    switch -- $kind {
        net {
            odb::dbNet_create $block $name
        }
        connect {
            reconnect [[$block findInst $name] findITerm $pin] [$block findNet $net]
        }
        disconnect {
            reconnect [[$block findInst $name] findITerm $pin] ""
        }
    }
    puts "eco: $kind $name $pin $net"
}

# Every touched net loses its wire, so that the router lays it anew from its new pins.
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets touched: [join [lmap net $touched {$net getName}] { }]"
global_route -end_incremental

# Cells stay as they are, so the router's own ways of adding cells are turned off in
# the layout tool's hook.
set eco_route_options {}
hook eco_route
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/eco.drc.rpt {*}$eco_route_options

check_antennas -report_file $build_dir/eco.antennas.rpt
check_placement

write_stage eco
write_sdc $build_dir/eco.sdc

# timing on the layout tool's own extraction, as the route stage reports it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
check_stage eco
report_stage eco none
