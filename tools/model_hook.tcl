# laypnr settings for the block's timing models, sourced by flow/handoff/liberty.tcl before
# write_timing_model

# joint inputs off
# laypnr's timer delays a gate whose inputs on one net switch together (set_joint_inputs 1, its
# default). Flat timing puts that delay on the port edge that causes it, but write_timing_model
# puts about 12 ps of it on both edges of the AXI valid inputs at SS, even where the top's flow has
# left no such gate on their paths (run axi-valid-model-1). The models are therefore written with
# the inputs of a gate timed one by one.
set_joint_inputs 0
