# Setup and hold repair behind the tree, both modes at both corners

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/7_cts.odb

# Port budgets now count from the reference register that at_mean_arrival
# picks on the built tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Register-file input buffers
# Each macro input gets a buffer of its own ahead of repair, so that hold
# repair pads the short net behind it and never a branch that other logic
# shares. Inputs tied to a constant keep their tie cell.
if {$register_file_input_buffers} {
    set index 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "direction == input && !is_clock"] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq "" || [string match "TIE*" [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        set buffer [insert_buffer -buffer_cell $register_file_input_buffer -load_pins $pin \
            -buffer_name register_file_input_$index -net_name register_file_input_$index]
        set_dont_touch $buffer
        incr index
    }
    puts "register-file input buffers: $index"
    detailed_placement
    estimate_parasitics -placement
}

# Margins in ps. Hold keeps a little in hand for the extracted wires.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_summary.tcl

write_db $::env(BUILD_DIR)/8_repair.odb
