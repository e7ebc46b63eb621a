Clock gates
===========

This chapter is written by scripts/gate_chapter.py from the clock gate
report of synthesis (reports/clock_gates.txt, from flow/clock_gates.py).
Each gate is named after the largest register of its bank and drives the
registers listed, with their bit counts. A load condition is the RTL's
condition for loading the bank where synthesis found no named signal for
it. Every gate takes ``test_mode`` as its test enable.

Clock gates: 57, registers behind them: 1724.

================================ ======== ==== ================================= =========================================================================================================================================================================================================
Gate                             Clock    Bits Enable                            Registers
================================ ======== ==== ================================= =========================================================================================================================================================================================================
mbist_bm                         clk_core 137  ``bist_active``                   mbist_bm (64), mbist_din (64), mbist_addr (9)
u_result_port.entry              clk_core 90   ``u_result_port.fill``            u_result_port.entry (90)
u_picker.entry0                  clk_core 80   ``u_picker.write_slot[0]``        u_picker.entry0 (80)
u_picker.entry1                  clk_core 80   ``u_picker.write_slot[1]``        u_picker.entry1 (80)
u_picker.entry2                  clk_core 80   ``u_picker.write_slot[2]``        u_picker.entry2 (80)
u_picker.entry3                  clk_core 80   ``u_picker.write_slot[3]``        u_picker.entry3 (80)
u_tile_loader.hold_data          clk_core 66   ``u_tile_loader.take``            u_tile_loader.hold_data (64), u_tile_loader.hold_first (1), u_tile_loader.hold_last (1)
bist_dout                        clk_core 64   ``u_bist_port.read_3``            bist_dout (64)
u_tile_loader.shift_data         clk_core 64   load condition                    u_tile_loader.shift_data (57), u_tile_loader.q (7)
res_data                         clk_core 56   load condition                    res_data (56)
pick_floor                       clk_core 52   load condition                    pick_floor (32), mask_min (9), u_sequencer.work_height (5), u_sequencer.work_width (5), u_sequencer.region_counted (1)
cfg_floor                        clk_core 51   load condition                    cfg_floor (32), cfg_mask_min (9), cfg_height (5), cfg_width (5)
u_control_regs.cfg_hold_data     clk_ctrl 51   ``u_control_regs.cfg_start``      u_control_regs.cfg_hold_data (51)
tile_beat0                       clk_core 48   load condition                    tile_beat0 (18), u_picker.threshold (16), u_picker.exp_c (8), u_picker.exp_e (5), u_picker.final_tile (1)
u_normalizer.pending_word        clk_core 40   ``u_normalizer.pending_load``     u_normalizer.pending_word (32), u_normalizer.pending_addr (8)
u_normalizer.sums_s1             clk_core 40   ``u_normalizer.offset``           u_normalizer.sums_s1 (16), u_normalizer.sums_s2 (16), u_normalizer.sums_addr (8)
u_picker.denominator             clk_core 35   load condition                    u_picker.denominator (18), u_picker.numerator (16), u_picker.num_magnitude (1)
u_normalizer.square              clk_core 33   load condition                    u_normalizer.square (33)
reg_rdata                        clk_ctrl 32   load condition                    reg_rdata (32)
u_control_regs.floor_value       clk_ctrl 32   ``u_control_regs.write_floor``    u_control_regs.floor_value (32)
u_picker.best_energy             clk_core 31   load condition                    u_picker.best_energy (16), u_picker.best_c (15)
u_picker.remainder               clk_core 29   load condition                    u_picker.remainder (18), u_picker.quotient (8), u_picker.steps (3)
u_transpose.magnitude            clk_core 26   ``tr_in_valid``                   u_transpose.magnitude (15), u_transpose.write_point (5), u_transpose.write_row (5), u_transpose.write_target (1)
u_picker.best_key                clk_core 24   load condition                    u_picker.best_key (16), u_picker.best_dx (4), u_picker.best_dy (4)
u_picker.log_c                   clk_core 24   ``u_picker.key_second``           u_picker.log_c (14), u_picker.key_offset (8), u_picker.key_last (1), u_picker.key_scored (1)
u_control_regs.status_hold_tiles clk_core 20   ``u_control_regs.status_start``   u_control_regs.status_hold_tiles (11), u_control_regs.status_hold_flags (5), u_control_regs.status_hold_events (4)
u_template_loader.hold_pixels    clk_core 20   ``u_template_loader.take``        u_template_loader.hold_pixels (20)
u_template_loader.shift_pixels   clk_core 20   ``u_template_loader.move``        u_template_loader.shift_pixels (20)
status_tiles                     clk_core 16   load condition                    status_tiles (11), u_sequencer.tile_x (5)
u_control_regs.seen_tiles        clk_ctrl 16   ``u_control_regs.status_take``    u_control_regs.seen_tiles (11), u_control_regs.seen_bist (1), u_control_regs.seen_busy (1), u_control_regs.seen_config_done (1), u_control_regs.seen_region_active (1), u_control_regs.seen_tpl_valid (1)
u_picker.in_c                    clk_core 16   load condition                    u_picker.in_c (16)
u_picker.in_energy               clk_core 16   load condition                    u_picker.in_energy (16)
u_picker.key                     clk_core 16   ``u_picker.key_third``            u_picker.key (16)
u_splitter.code_or               clk_core 15   load condition                    u_splitter.code_or (15)
mask_product_shift               clk_core 13   load condition                    mask_product_shift (8), u_transpose.exp_z (5)
pick_tile_x                      clk_core 12   load condition                    pick_tile_x (5), pick_tile_y (5), pick_final (1), u_sequencer.pick_slot (1)
u_control_regs.region_height     clk_ctrl 12   ``u_control_regs.write_region``   u_control_regs.region_height (6), u_control_regs.region_width (6)
u_picker.norm_index              clk_core 12   load condition                    u_picker.norm_index (8), u_picker.log_value (4)
u_multiplier.point_count         clk_core 11   ``u_multiplier.take``             u_multiplier.point_count (10), u_multiplier.storing (1)
u_picker.list_tiles              clk_core 11   load condition                    u_picker.list_tiles (11)
u_splitter.ms0_bin               clk_core 11   load condition                    u_splitter.ms0_bin (9), u_splitter.request (2)
mask_count                       clk_core 10   load condition                    mask_count (9), tpl_refused (1)
u_multiplier.read_addr           clk_core 10   load condition                    u_multiplier.read_addr (9), u_multiplier.read_parity (1)
u_normalizer.position            clk_core 10   load condition                    u_normalizer.position (5), u_normalizer.transform (4), u_normalizer.active (1)
u_sequencer.slot_x[0]            clk_core 10   load condition                    u_sequencer.slot_x[0] (5), u_sequencer.slot_y[0] (5)
u_sequencer.slot_x[1]            clk_core 10   load condition                    u_sequencer.slot_x[1] (5), u_sequencer.slot_y[1] (5)
u_control_regs.mask_min          clk_ctrl 9    ``u_control_regs.write_mask_min`` u_control_regs.mask_min (9)
u_picker.in_offset               clk_core 9    ``pick_valid``                    u_picker.in_offset (8), u_picker.in_last (1)
u_template_loader.mask_sum       clk_core 9    load condition                    u_template_loader.mask_sum (9)
u_transpose.exp_m                clk_core 9    load condition                    u_transpose.exp_m (6), u_transpose.exp_t (3)
pick_ec                          clk_core 8    load condition                    pick_ec (8)
pick_region                      clk_core 8    load condition                    pick_region (8)
picker_read_addr                 clk_core 8    load condition                    picker_read_addr (8)
u_picker.fraction_x              clk_core 8    load condition                    u_picker.fraction_x (8)
u_picker.fraction_y              clk_core 8    load condition                    u_picker.fraction_y (8)
u_picker.list_region             clk_core 8    load condition                    u_picker.list_region (8)
u_transpose.pass_shift_next      clk_core 8    ``read_start``                    u_transpose.pass_shift_next (4), u_transpose.pass_halve (1), u_transpose.pass_inverse (1), u_transpose.read_length (1), u_transpose.read_target (1)
================================ ======== ==== ================================= =========================================================================================================================================================================================================
