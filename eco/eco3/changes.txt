# ============================================================================
# changes.txt  ECO 3 change list: IDCODE version 0x2 from spare cells
# ============================================================================
#
# Each version bit of the TAP's data register (dr_shift[31:28]) takes a spare
# multiplexer in front of its D pin. The multiplexer passes the register's own
# next state (A1) unless the IDCODE capture term selects the version bit (A0),
# which comes from one tie output of the multiplexer's own cluster. Moving
# that one A0 connection to the cluster's other tie changes the bit. The
# capture term (_16492_, low in Capture-DR with IDCODE selected) reaches the
# four selects through a spare strong buffer, so that no net passes 8 loads.
#
# spare  INSTANCE  FUNCTION
# pin    INSTANCE  PIN  MASTER  NET_BEFORE  NET_AFTER

# ---------------------------------------------------------------- spares taken
spare  spare_c04_r0_mux2_1   idcode_version_bit_28
spare  spare_c05_r0_mux2_1   idcode_version_bit_29
spare  spare_c06_r0_mux2_1   idcode_version_bit_30
spare  spare_c07_r0_mux2_1   idcode_version_bit_31
spare  spare_c06_r0_buf4_1   idcode_capture_select
spare  spare_c04_r0_tielo_5  idcode_version_bit_28_value
spare  spare_c05_r0_tiehi_1  idcode_version_bit_29_value
spare  spare_c06_r0_tielo_5  idcode_version_bit_30_value
spare  spare_c07_r0_tielo_5  idcode_version_bit_31_value

# ---------------------------------------------------------------- capture select
pin  spare_c06_r0_buf4_1  A  sg13g2_buf_4  spare_c06_r0_tielo_4_L_LO  _16492_

# ---------------------------------------------------------------- bit 28 = 0
pin  u_tap.dr_shift[28]$_DFFE_PN0P_  D   sg13g2_dfrbpq_1  _16539_                    spare_c04_r0_mux2_1_X
pin  spare_c04_r0_mux2_1             A1  sg13g2_mux2_1    spare_c04_r0_tielo_4_L_LO  _16539_
pin  spare_c04_r0_mux2_1             A0  sg13g2_mux2_1    spare_c04_r0_tielo_4_L_LO  spare_c04_r0_tielo_5_L_LO
pin  spare_c04_r0_mux2_1             S   sg13g2_mux2_1    spare_c04_r0_tielo_4_L_LO  spare_c06_r0_buf4_1_X

# ---------------------------------------------------------------- bit 29 = 1
pin  u_tap.dr_shift[29]$_DFFE_PN0P_  D   sg13g2_dfrbpq_1  _16541_                    spare_c05_r0_mux2_1_X
pin  spare_c05_r0_mux2_1             A1  sg13g2_mux2_1    spare_c05_r0_tielo_4_L_LO  _16541_
pin  spare_c05_r0_mux2_1             A0  sg13g2_mux2_1    spare_c05_r0_tielo_4_L_LO  spare_c05_r0_tiehi_1_L_HI
pin  spare_c05_r0_mux2_1             S   sg13g2_mux2_1    spare_c05_r0_tielo_4_L_LO  spare_c06_r0_buf4_1_X

# ---------------------------------------------------------------- bit 30 = 0
pin  u_tap.dr_shift[30]$_DFFE_PN0P_  D   sg13g2_dfrbpq_1  _16543_                    spare_c06_r0_mux2_1_X
pin  spare_c06_r0_mux2_1             A1  sg13g2_mux2_1    spare_c06_r0_tielo_4_L_LO  _16543_
pin  spare_c06_r0_mux2_1             A0  sg13g2_mux2_1    spare_c06_r0_tielo_4_L_LO  spare_c06_r0_tielo_5_L_LO
pin  spare_c06_r0_mux2_1             S   sg13g2_mux2_1    spare_c06_r0_tielo_4_L_LO  spare_c06_r0_buf4_1_X

# ---------------------------------------------------------------- bit 31 = 0
pin  u_tap.dr_shift[31]$_DFFE_PN0P_  D   sg13g2_dfrbpq_1  _16545_                    spare_c07_r0_mux2_1_X
pin  spare_c07_r0_mux2_1             A1  sg13g2_mux2_1    spare_c07_r0_tielo_4_L_LO  _16545_
pin  spare_c07_r0_mux2_1             A0  sg13g2_mux2_1    spare_c07_r0_tielo_4_L_LO  spare_c07_r0_tielo_5_L_LO
pin  spare_c07_r0_mux2_1             S   sg13g2_mux2_1    spare_c07_r0_tielo_4_L_LO  spare_c06_r0_buf4_1_X
