# The nets named in a router marker report, the supplies left out
proc marker_nets {report} {
    set names {}
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name] || $name in {VDD VSS}} continue
            if {$name ni $names} { lappend names $name }
        }
    }
    close $file
    return $names
}

proc count_markers {report} {
    set count 0
    set file [open $report r]
    while {[gets $file line] >= 0} { if {[regexp {^\s*violation type:} $line]} { incr count } }
    close $file
    return $count
}

# The report prints names without the database's escapes.
proc find_net {block name} {
    set net [$block findNet [string map {[ {\[} ] {\]}} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    return $net
}

# Routes the named nets and the nets with a non-default rule again from guides, and keeps every other net's wires.
# A named net without guides takes those of the same net in the database file given. Returns how many took their
# guides back.
proc route_again {block names source_file} {
    set tech [[ord::get_db] getTech]
    set named [dict create]
    foreach name $names {
        set net [find_net $block $name]
        if {$net eq "NULL"} { error "no net $name in the marker report" }
        dict set named $net 1
    }
    set source_db [odb::dbDatabase_create]
    odb::read_db $source_db $source_file
    set source_block [[$source_db getChip] getBlock]
    set copied 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $named $net] && [$net getNonDefaultRule] eq "NULL"} {
            if {[$net getWire] ne "NULL"} { $net clearGuides }
            continue
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[llength [$net getGuides]]} continue
        set source [$source_block findNet [$net getName]]
        if {$source eq "NULL" || ![llength [$source getGuides]]} { error "no guides for [$net getName]" }
        foreach guide [$source getGuides] {
            set box [$guide getBox]
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            set layer [$tech findLayer [[$guide getLayer] getName]]
            set via [$guide getViaLayer]
            set via [expr {$via eq "NULL" ? $layer : [$tech findLayer [$via getName]]}]
            odb::dbGuide_create $net $layer $via $rect [$guide isCongested]
        }
        incr copied
    }
    odb::dbDatabase_destroy $source_db
    return $copied
}
