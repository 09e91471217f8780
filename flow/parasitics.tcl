source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 mohm/um, while the tree is routed on M5.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply straps. The platform gives them no resistance,
# which stops power-grid analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TIMING THREADS
# Every stage sources this file when it loads the design. Static timing runs on one thread
# while the placer, router and the rest keep the run's thread count. This is a precaution
# against scheduling-dependent repair, not a cure that was shown: run 20's rebuild came
# apart from run 18's from the clock tree onwards, but in runs/21 the tree stage gave the
# same DEF with one timing thread and with twelve, on a quiet and on a loaded machine.
sta::set_thread_count 1
