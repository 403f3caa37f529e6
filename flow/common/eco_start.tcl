# The ECO's start: release 1.3's routed database of the level, its unused spare cells found by their
# connections, and every instance's centre for the mapping's distances.
set level $::env(FLOW_LEVEL)
set flow_build $::env(FLOW_BUILD)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
read_db $flow_build/$level/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARES
# A spare is unused while every signal input sits on a cluster's tie net and no output has a net.
set spare_masters {SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L
                   BUFx2_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L}
set spares [open $eco_dir/spares.txt w]
set found 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $spare_masters} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} { set unused 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
            set unused 0
        }
    }
    if {!$unused} continue
    set box [$inst getBBox]
    puts $spares [format "%s %s %.3f %.3f" [$inst getName] $master \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    incr found
}
close $spares
puts "eco: $found unused spare cells"
if {$found == 0} {
    error "eco: no unused spare cell found"
}

# PLACES
set places [open $eco_dir/places.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $places [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getOrient]]
}
close $places
