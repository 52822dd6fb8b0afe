source flow/common.tcl
load_stage $::env(INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# CLOCK GATES

# The RTL's own gates must already hold their test enable on scan_en, or shift would stop at a closed gate.
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
        fail "clock gate [$inst getName] has SCE on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
    incr gates
}
puts "Clock gates with SCE on $scan_enable_port: $gates"

# FLOP SWAP

# Every flop takes its sdf* twin of the same drive, keeping its name and connections. The twin has two more pins,
# so the instance is made anew rather than swapped in place.
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?d[fl]\w+)$} $master_name -> kind]} continue
    set twin [$db findMaster "sky130_fd_sc_hd__s$kind"]
    if {[string match e* $kind] || [string match dl* $kind] || $twin eq "NULL"} {
        fail "[$inst getName] is a $master_name, which has no sdf* twin"
    }
    lappend flops [list $inst $twin]
}

set swapped 0
foreach pair $flops {
    lassign $pair inst twin
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Flops swapped to scan flops: $swapped"
if {$swapped == 0} {
    fail "no flop found to swap"
}

global_connect
save_stage
