# BMRX hand-off views

# Read the signed layout at one corner
# The router's database format can't be read here, so the layout comes in as DEF.
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
set libraries [dict get [dict create SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(SIGNED_DEF)
puts "handoff: read $::env(SIGNED_DEF) at $corner for the step $step"

switch $step {
    layout {
        # Write the database
        write_db $output/bmrx.odb

        # Write the netlists with and without physical cells
        # Fill, decap and tap cells carry only supplies, so the netlist with them also has the supply pins.
        write_verilog -include_pwr_gnd $output/bmrx_physical.v
        write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $output/bmrx.v

        # Write the abstract with every occupied layer blocked whole
        write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/bmrx_abstract.lef
        puts "handoff: wrote the database, netlists and abstract to $output"
    }
    model {
        # Constrain without the ports' driving cells
        # write_timing_model would count the driving cell into every arc at the ports.
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        read_spef $::env(HANDOFF_SPEF)
        report_parasitic_annotation
        write_timing_model -library_name bmrx_$corner -cell_name bmrx $output
        puts "handoff: wrote $output"
    }
    constraints {
        # Write the mode's constraints as timed at this corner
        # The port budgets take their reference register from this corner's clock arrivals.
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        read_spef $::env(HANDOFF_SPEF)
        write_sdc -no_timestamp $output
        puts "handoff: wrote $output"
    }
    default {
        error "handoff: unknown step $step"
    }
}
