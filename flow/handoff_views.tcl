read_db $::env(IN_DB)
set block [ord::get_db_block]
set out $::env(OUT_DIR)
file mkdir $out/verilog $out/def $out/lef

# netlists and DEF
# Physical-only cells are the masters without a signal pin, the taps and fill of this layout.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "views: physical-only cells [lsort $physical]"
write_verilog -remove_cells $physical $out/verilog/oaken_ha.v
write_verilog $out/verilog/oaken_ha_physical.v
write_def $out/def/oaken_ha.def

# LEF abstract
# M1 to M7 are closed over the whole die, implant layers too, so the top reaches the block only at its
# edge pins. M8 and M9 keep the grid's own straps at their drawn size, so the top can route and strap
# between them. The obstructions live in this session alone, after the DEF is written, and the database
# is not saved.
set die [$block getDieArea]
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "IMPLANT" || ($level >= 1 && $level <= 7)} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}
write_abstract_lef -bloat_factor 0 $out/lef/oaken_ha.lef
