# The top as the mutant check reads it: one flattened module with private names
read_verilog -sv -lib macros/fakeram_256x128.sv macros/fakeregfile_64x64.sv tb/tsf_icg_model.sv
read_slang --top parula_tsf --single-unit --ignore-timing --ignore-assertions rtl/tsf_pkg.sv rtl/parula_tsf.sv rtl/tsf_aligner.sv rtl/tsf_aligner_cal.sv rtl/tsf_aligner_control.sv rtl/tsf_aligner_counters.sv rtl/tsf_aligner_hit.sv rtl/tsf_aligner_maps.sv rtl/tsf_aligner_queue.sv rtl/tsf_clock_gate.sv rtl/tsf_ram_map.sv rtl/tsf_ram_mask.sv rtl/tsf_slice.sv rtl/tsf_slice_best_phase.sv rtl/tsf_slice_history.sv rtl/tsf_slice_mask_port.sv rtl/tsf_slice_pass.sv rtl/tsf_slice_phase_row.sv rtl/tsf_slice_unit.sv rtl/tsf_top_axi.sv rtl/tsf_top_base.sv rtl/tsf_top_capture.sv rtl/tsf_top_ghost.sv rtl/tsf_top_mask_writer.sv rtl/tsf_top_output.sv rtl/tsf_top_registers.sv rtl/tsf_top_repeater.sv rtl/tsf_top_reset.sv rtl/tsf_top_select.sv

proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
pmuxtree
bwmuxmap

# Internal names become _N_, as in the mutant build, since names can change how the simulator's
# optimiser pairs the operands of an AND.
rename -hide w:* i:* o:* %u %d
rename -hide c:*
