# ============================================================================
# trial_map.txt
# Trial metal ECO: spare buffer before one flop
# ============================================================================

# instance                          pin  old_net                   new_net
spare_grid_2_3_buf_0                A    spare_grid_2_3_tie_2_net  _021888_
u_cfg.crc_errors_q\[0\]$_DFFE_PN0P_ D    _021888_                  eco_trial_buffer_x
spare_grid_2_3_buf_0                X    -                         eco_trial_buffer_x
