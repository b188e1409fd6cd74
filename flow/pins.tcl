# Port pins from the plan that flow/pins.py wrote

read_db $::env(BUILD_DIR)/3_floorplan.odb
source $::env(BUILD_DIR)/pin_plan.tcl

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "no place for port [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced ports have no pin"
}

write_db $::env(BUILD_DIR)/4_pins.odb
