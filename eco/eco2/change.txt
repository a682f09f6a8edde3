# Release 2.1, ERR_SAT, in spare cells of release 2.0's layout (read by flow/eco2/assign.py).
# gate NAME KIND PIN=NET ..   a spare of that kind: INV (A), NAND2 and NOR2 (A, B), AO22 (A1 A2 B1 B2,
#                             Y = A1 A2 + B1 B2; inputs not named stay tied low, so AO22 with B free is
#                             an AND and with A1 = A2, B1 = B2 an OR), SDFH (D, CLK; QN is the complement
#                             of the state; scan enable and scan input stay tied low)
# rewire INSTANCE PIN NET     an existing cell's pin moves to another net
# Nets named u_*._NNNN_, netNNN and pin: are release 2.0's, found by flow/eco2/taps.py
# (reports/taps.txt): '+' nets hold the signal, '-' nets its complement.

# ---- u_sum: a kept sample of the word saturates (word_sat), gathered over the block
# lanes 0 and 3: kept and above 127, from the complement nets that the saturation already has
gate s_o0    NAND2 A=u_sum._0207_ B=u_sum._0192_ Y=eco2_over_l0 at=sum0
gate s_o3    NAND2 A=u_sum._0285_ B=u_sum._0271_ Y=eco2_over_l3 at=td2
# lanes 0 and 3: kept and below -128 = (kept and sign) and (a clear bit of 14 to 19, or not kept)
gate s_u0    AO22  A1=u_sum._0218_ A2=u_sum._0209_ B1=u_sum._0203_ B2=u_sum._0194_ Y=eco2_under_l0 at=sum0
gate s_u3    AO22  A1=u_sum._0296_ A2=u_sum._0287_ B1=u_sum._0282_ B2=u_sum._0273_ Y=eco2_under_l3 at=td2
# lanes 1 and 2, always kept: above 127 from complement nets, below -128 as they are
gate s_o1    NAND2 A=u_sum._0235_ B=u_sum._0223_ Y=eco2_over_l1 at=sum0
gate s_o2    NAND2 A=u_sum._0259_ B=u_sum._0247_ Y=eco2_over_l2 at=sum0
# the OR of the ten: pairs by NOR2, then NAND2, NOR2, NAND2. Lane 3's pair, whose over-range net comes
# last (an AO331 with eight loads, south of the unit), enters at the last gate, beside the others
gate s_n1    NOR2  A=eco2_over_l0 B=eco2_under_l0 Y=eco2_sat_n1 at=sum0
gate s_n2    NOR2  A=eco2_over_l3 B=eco2_under_l3 Y=eco2_sat_n2 at=td2
gate s_n3    NOR2  A=eco2_over_l1 B=eco2_over_l2 Y=eco2_sat_n3 at=sum0
gate s_n4    NOR2  A=u_sum._0233_ B=u_sum._0221_ Y=eco2_sat_n4 at=sum0
gate s_n5    NOR2  A=u_sum._0257_ B=u_sum._0245_ Y=eco2_sat_n5 at=ifft2,td2
gate s_pa    NAND2 A=eco2_sat_n1 B=eco2_sat_n3 Y=eco2_sat_pa at=ifft2,td2
gate s_pb    NAND2 A=eco2_sat_n4 B=eco2_sat_n5 Y=eco2_sat_pb at=ifft2,td2
gate s_nab   NOR2  A=eco2_sat_pa B=eco2_sat_pb Y=eco2_sat_nab at=ifft2,td2
gate s_ws    NAND2 A=eco2_sat_nab B=eco2_sat_n2 Y=eco2_word_sat at=ifft2,td2,sum0
# block_sat <= word_sat | (block_sat & ~add_first); u_sum._0184_ is ~add_first
gate f_block SDFH   D=eco2_block_d CLK=@clk_core QN=eco2_block_qn register=u_sum.block_sat at=sum0
gate s_bq    INV    A=eco2_block_qn Y=eco2_block at=sum0
gate s_bd    AO22   A1=eco2_word_sat A2=eco2_word_sat B1=eco2_block B2=u_sum._0184_ Y=eco2_block_d at=ifft2
# o_block_sat = word_sat | block_sat
gate s_bo    AO22   A1=eco2_word_sat A2=eco2_word_sat B1=eco2_block B2=eco2_block Y=eco2_block_sat at=sum0

# ---- u_oro: the flag with the pending read, then with the read; the event at the last beat.
# The flag is late in the cycle (word_sat), so pend_sat sits by u_sum; the read start (pend_valid, pend_count)
# sits at the unit's west end and crosses to it early in the cycle; the event is built by out_valid, at the east end
# u_oro._0525_ is ~(sample & ~i_dropped). start = pend_valid & (pend_count == 0) is built again, since
# the nets that hold it reach M6: pin:u_oro.pend_valid$_SDFFE_PP0P_/QN and the pend_count QN nets
gate o_za    NAND2 A=pin:u_oro.pend_count[0]$_SDFFE_PP0P_/QN B=pin:u_oro.pend_count[1]$_SDFFE_PP0P_/QN Y=eco2_count_low_n
gate o_zb    NAND2 A=pin:u_oro.pend_count[2]$_SDFFE_PP0P_/QN B=pin:u_oro.pend_count[3]$_SDFFE_PP0P_/QN Y=eco2_count_high_n
gate o_zt    NOR2  A=eco2_count_low_n B=pin:u_oro.pend_valid$_SDFFE_PP0P_/QN Y=eco2_start_low
gate o_ztn   INV   A=eco2_start_low Y=eco2_start_low_n
gate o_st    NOR2  A=eco2_start_low_n B=eco2_count_high_n Y=eco2_start
gate o_en    INV    A=u_oro._0525_ Y=eco2_take_flag at=sum0,td2
gate f_pend  SDFH   D=eco2_pend_d CLK=@clk_core QN=eco2_pend_qn register=u_oro.pend_sat at=sum0
gate o_pq    INV    A=eco2_pend_qn Y=eco2_pend at=sum0
gate o_pd    AO22   A1=eco2_take_flag A2=eco2_block_sat B1=u_oro._0525_ B2=eco2_pend Y=eco2_pend_d at=sum0
gate f_read  SDFH   D=eco2_read_d CLK=@clk_core QN=eco2_read_qn register=u_oro.read_sat at=td2
gate o_rq    INV   A=eco2_read_qn Y=eco2_read at=td2
gate o_ns    INV   A=eco2_start Y=eco2_no_start at=td2
gate o_rd    AO22  A1=eco2_start A2=eco2_pend B1=eco2_no_start B2=eco2_read Y=eco2_read_d at=td2
# o_sat_event = out_valid & ~send & read_sat; send = landing_valid & ~landing_first. u_oro._0459_ is the QN
# of landing_valid, u_oro._0534_ landing_first, net3711 out_valid (the out_valid register's QN net reaches M6;
# net3711 drives the port's buffer, so the AND sits by it, which costs the port some of its output margin)
gate o_send  NOR2  A=u_oro._0459_ B=u_oro._0534_ Y=eco2_send at=ifft4
gate o_nsr   NOR2  A=eco2_send B=eco2_read_qn Y=eco2_last_read at=ifft4
gate o_ev    AO22  A1=net3711 A2=eco2_last_read Y=eco2_sat_event at=ifft6,ifft4

# ---- u_ctrl: core_err[2] <= ~rst & ((core_err[2] & ~(clear_rise & mask[2])) | event)
# u_ctrl._097_ is the synchronized clear request, u_ctrl._077_ the QN of clear_prev
gate c_ncr   NAND2 A=u_ctrl._097_ B=u_ctrl._077_ Y=eco2_no_clear_rise
gate c_clr   NOR2  A=eco2_no_clear_rise B=eco2_mask2_qn Y=eco2_clear_sat
gate f_err   SDFH  D=eco2_err_d CLK=@clk_core QN=eco2_err_qn register=u_ctrl.core_err[2]
gate c_keep  NOR2  A=eco2_err_qn B=eco2_clear_sat Y=eco2_err_keep
gate c_in    NOR2  A=eco2_err_keep B=eco2_sat_event Y=eco2_err_next_n
gate c_d     NOR2  A=near:net1658,net1661,net1663,net1665,net1679,net1681,net1683,net2028 B=eco2_err_next_n Y=eco2_err_d

# ---- u_cfg: the two-flop synchronizer with reset, STATUS bit 8
gate f_seen1 SDFH  D=eco2_seen1_d CLK=@clk_cfg QN=eco2_seen1_qn register=u_cfg.g_core_err_sync[2].u_sync.first_stage
gate g_s1d   NOR2  A=near:net479,net483 B=eco2_err_qn Y=eco2_seen1_d
gate f_seen2 SDFH  D=eco2_seen2_d CLK=@clk_cfg QN=eco2_seen2_qn register=u_cfg.g_core_err_sync[2].u_sync.q
gate g_s2d   NOR2  A=near:net479,net483 B=eco2_seen1_qn Y=eco2_seen2_d
gate g_s2    INV   A=eco2_seen2_qn Y=eco2_seen2
# reads of STATUS (0x51) and ID (0x53): u_cfg._0394_ is take & ~cfg_we, u_cfg._0297_ is cfg_addr[7:4] == 5,
# u_cfg._0295_, _0279_, _0278_ and _0277_ are cfg_addr[0] to [3] inverted (the buffered address nets reach M5 to M7)
gate g_z32n  NAND2 A=u_cfg._0277_ B=u_cfg._0278_ Y=eco2_addr_32_any
gate g_lo    NOR2  A=u_cfg._0295_ B=eco2_addr_32_any Y=eco2_addr_low
gate g_p1    NAND2 A=u_cfg._0394_ B=u_cfg._0297_ Y=eco2_read_5x_n
gate g_rth   INV   A=eco2_read_5x_n Y=eco2_read_5x
gate g_rtcn  NAND2 A=eco2_addr_low B=eco2_read_5x Y=eco2_read_51_53_n
gate g_rid   NOR2  A=eco2_read_51_53_n B=u_cfg._0279_ Y=eco2_read_id
gate g_nrid  INV   A=eco2_read_id Y=eco2_read_id_n
gate g_x1    NAND2 A=u_cfg._0279_ B=eco2_seen2 Y=eco2_not_status_seen
gate g_t     NOR2  A=eco2_read_51_53_n B=eco2_not_status_seen Y=eco2_status8
# cfg_rdata[8] gains ~rst & read of STATUS & seen; [5] gains and [4] loses ~rst & read of ID (revision 2)
gate g_r8    AO22  A1=pin:u_cfg.cfg_rdata[8]$_SDFFE_PP0P_/D A2=pin:u_cfg.cfg_rdata[8]$_SDFFE_PP0P_/D B1=near:net482,net7233,net7234,u_rst_cfg._01_ B2=eco2_status8 Y=eco2_rdata8_d
rewire u_cfg.cfg_rdata[8]$_SDFFE_PP0P_ D eco2_rdata8_d
gate g_r5    AO22  A1=pin:u_cfg.cfg_rdata[5]$_SDFFE_PP0P_/D A2=pin:u_cfg.cfg_rdata[5]$_SDFFE_PP0P_/D B1=near:net482,net7233,net7234,u_rst_cfg._01_ B2=eco2_read_id Y=eco2_rdata5_d
rewire u_cfg.cfg_rdata[5]$_SDFFE_PP0P_ D eco2_rdata5_d
gate g_r4    AO22  A1=pin:u_cfg.cfg_rdata[4]$_SDFFE_PP0P_/D A2=eco2_read_id_n Y=eco2_rdata4_d
rewire u_cfg.cfg_rdata[4]$_SDFFE_PP0P_ D eco2_rdata4_d

# ---- u_cfg: ERR_CLEAR bit 8. u_cfg._0299_ is clear_write, _0300_ and _0301_ release 2.0's clear_core
# and its complement, _0616_ the complement of clear_done. u_cfg._0383_ is ~rst & cfg_wdata[8], the next
# state of coef_word[8]: the buffered cfg_wdata[8] reaches M6, and every use of clear8 below is under ~rst
gate g_xn    NAND2 A=u_cfg._0299_ B=u_cfg._0383_ Y=eco2_clear8_n
gate g_x     INV   A=eco2_clear8_n Y=eco2_clear8
# err_clr_mask[2] <= ~rst & (clear8 | (mask[2] & ~clear_core))
gate f_mask2 SDFH  D=eco2_mask2_d CLK=@clk_cfg QN=eco2_mask2_qn register=u_cfg.err_clr_mask[2]
gate g_y     NOR2  A=eco2_mask2_qn B=u_cfg._0300_ Y=eco2_mask2_hold
gate g_mi    NOR2  A=eco2_clear8 B=eco2_mask2_hold Y=eco2_mask2_next_n
gate g_md    NOR2  A=near:net479,net483 B=eco2_mask2_next_n Y=eco2_mask2_d
# clear_pending gains ~rst & clear8
gate g_z     NOR2  A=near:net479,net483 B=eco2_clear8_n Y=eco2_clear8_run
gate g_cp    AO22  A1=pin:u_cfg.clear_pending$_SDFF_PP0_/D A2=pin:u_cfg.clear_pending$_SDFF_PP0_/D B1=eco2_clear8_run B2=eco2_clear8_run Y=eco2_pending_d
rewire u_cfg.clear_pending$_SDFF_PP0_ D eco2_pending_d
# cfg_ack is not given at the write when only bit 8 asks for a core clear, unless a clear is done
gate g_na    NAND2 A=eco2_clear8 B=u_cfg._0616_ Y=eco2_ack_keep
gate g_ack   AO22  A1=pin:u_cfg.cfg_ack$_SDFF_PP0_/D A2=eco2_ack_keep Y=eco2_ack_d
rewire u_cfg.cfg_ack$_SDFF_PP0_ D eco2_ack_d
# err_clr_mask[1:0] load 0 on a clear of bit 8 without bits 4 and 5
gate g_nx    NAND2 A=eco2_clear8 B=u_cfg._0301_ Y=eco2_mask_keep
gate g_m0    AO22  A1=pin:u_cfg.err_clr_mask[0]$_SDFFE_PP0P_/D A2=eco2_mask_keep Y=eco2_mask0_d
rewire u_cfg.err_clr_mask[0]$_SDFFE_PP0P_ D eco2_mask0_d
gate g_m1    AO22  A1=pin:u_cfg.err_clr_mask[1]$_SDFFE_PP0P_/D A2=eco2_mask_keep Y=eco2_mask1_d
rewire u_cfg.err_clr_mask[1]$_SDFFE_PP0P_ D eco2_mask1_d
