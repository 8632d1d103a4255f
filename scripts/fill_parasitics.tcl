# A copy of a routed level's DEF with its density fill, for extraction
#
# FILL_DEF (the level's DEF), FILL_LEFS, FILL_SHAPES (from scripts/fill_shapes.py), FILL_AS and
# FILL_OUT. FILL_AS is fills, which writes the fill as the DEF's own FILLS, or ground, which
# writes every piece as a stripe of VSS. Grounded pieces couple each wire to ground in full,
# which bounds the floating fill from above.

foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]

set ground [$block findNet VSS]
if {$::env(FILL_AS) eq "ground"} {
    set wire [odb::dbSWire_create $ground ROUTED]
}

set count 0
set file [open $::env(FILL_SHAPES)]
while {[gets $file line] >= 0} {
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    if {$::env(FILL_AS) eq "ground"} {
        odb::dbSBox_create $wire $layer {*}$box STRIPE
    } else {
        odb::dbFill_create $block 0 0 $layer {*}$box
    }
    incr count
}
close $file
if {$count == 0} {
    puts "Error: no fill in $::env(FILL_SHAPES)"
    exit 1
}
puts "fill: $count pieces as $::env(FILL_AS)"
write_def $::env(FILL_OUT)
