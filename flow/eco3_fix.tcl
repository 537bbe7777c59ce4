# spares that the fix takes, all in the apb_west island
set fix_spares {
  spare_apb_west_flop_1
  spare_apb_west_nand2_0
  spare_apb_west_aoi21_0
  spare_apb_west_inv_0
  spare_apb_west_nor2_0
  spare_apb_west_nor2_1
  spare_apb_west_inv_1
}

# Start gates whose loads the fix takes over. Each stays in place and drives the fix's gate that
# now serves its former loads.
set fix_start_gates {
  u_regs._379_ "start allowed: round idle and core running, now also gated by the status register"
  u_regs._641_ "round part of BUSY, now ORed with the status register before the read multiplexer"
}

# Connections of release 1.3, as instance, pin and net. A net that release 1.2 lacks is created.
# The spare flop keeps its clock, scan input and scan enable, and its output keeps the next
# spare flop's scan input.
set fix_connections {
  spare_apb_west_nand2_0 A  u_regs.status_capture
  spare_apb_west_nand2_0 B  u_regs.core_running
  spare_apb_west_nand2_0 Y  busy_fix_capture_n
  spare_apb_west_aoi21_0 A1 spare_apb_west_flop_1_scan
  spare_apb_west_aoi21_0 A2 busy_fix_capture_n
  spare_apb_west_aoi21_0 B  apb_reset_tree_leaf_0_net
  spare_apb_west_aoi21_0 Y  busy_fix_loaded_next
  spare_apb_west_flop_1  D  busy_fix_loaded_next
  spare_apb_west_inv_0   A  u_regs._81_
  spare_apb_west_inv_0   Y  busy_fix_start_free_n
  spare_apb_west_nor2_0  A  busy_fix_start_free_n
  spare_apb_west_nor2_0  B  spare_apb_west_flop_1_scan
  spare_apb_west_nor2_0  Y  busy_fix_start_free
  u_regs._380_           D  busy_fix_start_free
  u_regs._565_           A3 busy_fix_start_free
  spare_apb_west_nor2_1  A  u_regs._94_
  spare_apb_west_nor2_1  B  spare_apb_west_flop_1_scan
  spare_apb_west_nor2_1  Y  busy_fix_read_n
  spare_apb_west_inv_1   A  busy_fix_read_n
  spare_apb_west_inv_1   Y  busy_fix_read
  u_regs._642_           C2 busy_fix_read
}
