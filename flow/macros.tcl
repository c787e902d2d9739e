# macro field
# Five 128x64 macros of 21.6 um stack exactly into the 108 um field. Its corner lies on a multiple
# of 2.16 um, where rows and M4 tracks meet, so the macro pins sit on tracks.
# Columns B and C stand back to back, so the two channels take the rest of the 108 um width.
# The field stands 14 um from the west edge of the die, and its middle 3.4 um north of the die's middle,
# rounded to the 2.16 um grid, so that the south strip, where ingress and control enter, is the wider one.
# On the die of the 64-list parts (148.77 um high) that puts it at y 23.76 um.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_y0 [expr {double([[$block getDieArea] yMin]) / $dbu}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
set sram_width 16.72
set sram_height 21.60
# Stacked macros stand two M4 pitches apart. A macro's VSS rail and rd_out[0] pin lie within 0.048 um
# of its lower edge, and the M4 blockage of the macro below counts as wide metal, which needs 0.072 um.
set stack_gap 0.096
set field_height [expr {5 * $sram_height + 4 * $stack_gap}]
set field_x 14.00
set field_y [format %.2f [expr {2.16 * round((($die_y0 + $die_y1) / 2 + 3.4 - $field_height / 2) / 2.16)}]]
puts "macros: field at x $field_x, y $field_y um"
set macro_halo_x 1.08
set macro_halo_y 1.08
set channel_width 20.50
set column_x [dict create \
    A $field_x \
    B [expr {$field_x + $sram_width + $channel_width}] \
    C [expr {$field_x + 2 * $sram_width + $channel_width}] \
    D [expr {$field_x + 3 * $sram_width + 2 * $channel_width}]]

# buffers, by bank and slice
# Channel 1 serves data slices 0 to 3 and header slice 0, channel 2 slices 4 to 7 and header slice 1.
# Bank 0 stands west of its channel with pins east (MY), bank 1 east of it with pins west (R0).
# Slices fill a column from the south and the header macro sits at its north end, next to egress.
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d)\\?\]\.g_slice\\?\[(\d)\\?\]\.u_data} $name -> bank slice]} {
        set channel [expr {$slice / 4}]
        set level [expr {$slice % 4}]
    } elseif {[regexp {g_bank\\?\[(\d)\\?\]\.g_hdr\\?\[(\d)\\?\]\.u_header} $name -> bank header]} {
        set channel $header
        set level 4
    } else {
        error "macros: $name is no data or header buffer"
    }
    set column [lindex {A B C D} [expr {2 * $channel + $bank}]]
    set orient [expr {$bank == 0 ? "MY" : "R0"}]
    set y [expr {$field_y + $level * ($sram_height + $stack_gap)}]
    place_macro -macro_name $name -location [list [dict get $column_x $column] $y] -orientation $orient -exact
    incr placed
}
if {$placed != 20} {
    error "macros: found $placed single-port 128x64 buffers, expected 20"
}

# next pointers
# The 1R1W macro stands at the west edge of the east core, halfway up, with its pins east toward the list table.
set next_table {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend next_table [$inst getName]
    }
}
if {[llength $next_table] != 1} {
    error "macros: found [llength $next_table] next-pointer macros, expected 1"
}
# It stands 2.12 um east of column D, within both halos, so no sliver of rows is left between them, and
# 38.88 um above the field's south edge (y 62.64 um on the die of the 64-list parts).
set next_x [format %.2f [expr {[dict get $column_x D] + $sram_width + 2.12}]]
set next_y [format %.2f [expr {$field_y + 38.88}]]
place_macro -macro_name [lindex $next_table 0] -location [list $next_x $next_y] -orientation MY -exact

# legality
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
            error "macros: [$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $inst setPlacementStatus FIRM
}
