# Release 2.2.1 change list: MODE[0] held to the end of the active line
#
# Ops, one pin a line, applied in order by flow/eco_spares.tcl on release 2.2's final database:
#   spare   INSTANCE  FUNCTION  SERVES  DISTANCE_UM  REASON   a spare cell taken into use
#   net     NAME                                             a new net
#   cut     INSTANCE  PIN  TIE_NET                           a spare input taken off its tie
#   connect INSTANCE  PIN  NET                               a spare pin joined to a net
#   move    INSTANCE  PIN  FROM_NET  TO_NET                  a load moved between nets
# DISTANCE_UM is the straight line between the centres of the spare and the cell that it serves,
# which the stage measures again and fails on where the two differ by more than 1 um.

# pixel side: hold the mode until DE falls
spare	spare_c52_mux2_0	mode_applied = de ? mode_reg : cfg.cmd_mode	u_core.u_scan_out.u_output.mode_reg$_DFF_PN0_	87.3	nearest mux2 to the mode register and its compare
net	eco_mode_applied
cut	spare_c52_mux2_0	A0	spare_c52_tielo_0_net
connect	spare_c52_mux2_0	A0	u_core.u_escape.u_esc_regs.u_pix_shadow.data_reg[147]
cut	spare_c52_mux2_0	A1	spare_c52_tielo_0_net
connect	spare_c52_mux2_0	A1	u_core.u_scan_out.u_output.mode_reg
cut	spare_c52_mux2_0	S	spare_c52_tielo_0_net
connect	spare_c52_mux2_0	S	net26069
connect	spare_c52_mux2_0	X	eco_mode_applied
move	u_core.u_scan_out.u_output.mode_reg$_DFF_PN0_	D	u_core.u_escape.u_esc_regs.u_pix_shadow.data_reg[147]	eco_mode_applied
move	_22639_	B	u_core.u_escape.u_esc_regs.u_pix_shadow.data_reg[147]	eco_mode_applied
move	_22643_	A	u_core.u_escape.u_esc_regs.u_pix_shadow.data_reg[147]	eco_mode_applied
move	_37101_	B_N	u_core.u_escape.u_esc_regs.u_pix_shadow.data_reg[147]	eco_mode_applied

# pixel side: drive the crossing to the byte side
# A direct wire from the mode register met the first stage's hold in scan shift by 0.082 ns,
# under the scan floor of 0.113 ns, and loaded the register with the crossing's wire. This
# buffer alone gave 0.092 ns, so an inverter pair beside the first stage pads the rest.
spare	spare_c52_buf_0	buffer of the applied mode to the byte side	spare_c49_flop_0	623.6	buffer of the mode register's own cluster, which pads the crossing's hold in scan shift
net	eco_mode_crossing
cut	spare_c52_buf_0	A	spare_c52_tiehi_0_net
connect	spare_c52_buf_0	A	u_core.u_scan_out.u_output.mode_reg
connect	spare_c52_buf_0	X	eco_mode_crossing

# byte side: pad the crossing's hold beside the first stage
spare	spare_c49_inv_0	hold padding of the crossing, first inverter	spare_c49_flop_0	6.1	inverter pair of the synchronizer's own cluster
spare	spare_c49_inv_1	hold padding of the crossing, second inverter	spare_c49_flop_0	7.3	inverter pair of the synchronizer's own cluster
net	eco_mode_crossing_n
net	eco_mode_crossing_held
cut	spare_c49_inv_0	A	spare_c49_tiehi_0_net
connect	spare_c49_inv_0	A	eco_mode_crossing
connect	spare_c49_inv_0	Y	eco_mode_crossing_n
cut	spare_c49_inv_1	A	spare_c49_tiehi_0_net
connect	spare_c49_inv_1	A	eco_mode_crossing_n
connect	spare_c49_inv_1	Y	eco_mode_crossing_held

# byte side: synchronize the applied mode beside the packet parser
spare	spare_c49_flop_0	mode synchronizer, first stage	spare_c49_flop_1	18.7	byte cluster nearest the parser's mode gates, on the short side of the crossing (634 um straight from the pixel mode register, against 1,350 um for the reader's cluster spare_c22)
spare	spare_c49_flop_1	mode synchronizer, second stage	spare_c49_buf_0	4.2	second byte flop of the same cluster
net	eco_mode_sync
net	eco_mode_byte
cut	spare_c49_flop_0	D	spare_c49_tielo_flop_0_net
connect	spare_c49_flop_0	D	eco_mode_crossing_held
connect	spare_c49_flop_0	Q	eco_mode_sync
cut	spare_c49_flop_1	D	spare_c49_tielo_flop_1_net
connect	spare_c49_flop_1	D	eco_mode_sync
connect	spare_c49_flop_1	Q	eco_mode_byte

# byte side: refuse a VSS in command mode
# The parser's command-mode check takes is_pixel | is_vss in place of is_pixel. Where the
# check applies, the nand2 is low only for types 0x1, 0x5, 0x9, 0x21 and so on, which share
# the low nibble 0001 and are never pixel streams, so the mux gives is_vss there from the
# upper bits' zero test and is_pixel elsewhere.
spare	spare_c49_nand2_0	low-nibble test of the VSS type, 0001	_21459_	75.4	nearest free gates to the parser's mode check, in the synchronizer's cluster
spare	spare_c49_mux2_0	is_pixel | is_vss	_21459_	76.4	nearest free mux2 to the parser's mode check
net	eco_type_low_n
net	eco_pixel_or_vss
cut	spare_c49_nand2_0	A	spare_c49_tiehi_0_net
connect	spare_c49_nand2_0	A	_01220_
cut	spare_c49_nand2_0	B	spare_c49_tiehi_0_net
connect	spare_c49_nand2_0	B	_01280_
connect	spare_c49_nand2_0	Y	eco_type_low_n
cut	spare_c49_mux2_0	S	spare_c49_tielo_0_net
connect	spare_c49_mux2_0	S	eco_type_low_n
cut	spare_c49_mux2_0	A0	spare_c49_tielo_0_net
connect	spare_c49_mux2_0	A0	_01218_
cut	spare_c49_mux2_0	A1	spare_c49_tielo_0_net
connect	spare_c49_mux2_0	A1	_01270_
connect	spare_c49_mux2_0	X	eco_pixel_or_vss
move	_21459_	A2	_01270_	eco_pixel_or_vss
move	_41176_	A1	_01270_	eco_pixel_or_vss

# byte side: give the parser's check the reader's copy of the mode, one byte clock later
# A VSS that the parser accepts in the first clock of video mode then reaches the reader after
# its restart, not in the restart's own clock.
spare	spare_c22_buf_0	buffer of the reader's mode to the parser's check	u_core.u_scan_out.u_reader.mode_reg$_DFF_PN0_	84.8	buffer of the reader's own cluster, which drives the 1,000 um wire to the parser
net	eco_mode_checked
cut	spare_c22_buf_0	A	spare_c22_tiehi_0_net
connect	spare_c22_buf_0	A	u_core.u_scan_out.u_reader.mode_reg
connect	spare_c22_buf_0	X	eco_mode_checked
move	_21440_	B	net26180	eco_mode_checked
move	_21459_	A1	net26180	eco_mode_checked
move	_41176_	A2	net26180	eco_mode_checked

# byte side: drive the reader's mode loads from the synchronizer
spare	spare_c49_buf_0	buffer of the applied mode to the reader	u_core.u_scan_out.u_reader.mode_reg$_DFF_PN0_	971.2	buffer beside the synchronizer, which drives the wire to the reader as 2.2's load_slew26179 did from the byte copy over a like length
net	eco_mode_reader
cut	spare_c49_buf_0	A	spare_c49_tiehi_0_net
connect	spare_c49_buf_0	A	eco_mode_byte
connect	spare_c49_buf_0	X	eco_mode_reader
move	u_core.u_scan_out.u_reader.mode_reg$_DFF_PN0_	D	net26179	eco_mode_reader
move	_22418_	A	net26179	eco_mode_reader
move	_22767_	A	net26179	eco_mode_reader
move	_22881_	A1	net26179	eco_mode_reader
move	_34871_	B	net26179	eco_mode_reader
