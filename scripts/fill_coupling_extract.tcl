proc need_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

if {[catch {
    read_db [need_file $::env(FILL_COUPLING_DB)]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    puts "fill_coupling die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

    # FILL SHAPES
    # The fill goes in as the wires of one grounded special net, which the
    # extraction takes as context of every signal wire: its coupling becomes
    # ground capacitance of the signal nets, as for the supply grid.
    set shapes $::env(FILL_COUPLING_SHAPES)
    if {$shapes ne ""} {
        if {[$block findNet FILL] ne "NULL"} {
            error "the database already has a net FILL"
        }
        set net [odb::dbNet_create $block FILL]
        $net setSpecial
        $net setSigType GROUND
        set wire [odb::dbSWire_create $net ROUTED]
        set stream [open [need_file $shapes]]
        set inserted 0
        while {[gets $stream line] >= 0} {
            if {[llength $line] != 5} {
                error "unparsed fill shape: $line"
            }
            lassign $line name x1 y1 x2 y2
            if {![info exists layers($name)]} {
                set layers($name) [$tech findLayer $name]
                if {$layers($name) eq "NULL"} {
                    error "no layer $name in the technology"
                }
            }
            odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 FILLWIRE
            incr inserted
        }
        close $stream
        puts "fill_coupling inserted $inserted"
    }

    # EXTRACTION
    # The same rules and corner as the sign-off parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [need_file $::env(RCX_RULES)]
    write_spef $::env(FILL_COUPLING_SPEF)
} message]} {
    puts "Error: $message"
    exit 1
}
puts "fill_coupling finished"
